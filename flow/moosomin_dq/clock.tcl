# tile clock pins
# The tiles take their clock from the trunk, which is built after the tree. Their clock pins
# leave the clock net for now, so that the tree builder balances only the top's registers.
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dq_tile"} continue
  set pin [$inst findITerm clk]
  set ::tile_clock_net [$pin getNet]
  lappend ::tile_clock_pins $pin
  $pin disconnect
}

# block gate
# Placement holds the block gate at the spine's mouth, and in top run 9 it drove the first buffer
# of its tree over a long wire from there (24.9 fF, 318 ps of slew at the global route), so that
# the gated registers launched over 110 ps after the others. The gate moves to the centre of its
# loads' bounding box, where its tree starts, and the wire from the register tree to its clock
# pin is buffered by the tree builder like any other.
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $gates] != 1} {
  error "the top has [llength $gates] clock gates, expected the block gate alone"
}
set gate [lindex $gates 0]
set xs {}
set ys {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    lappend xs $x
    lappend ys $y
  }
}
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
lassign [$gate getLocation] old_x old_y
$gate setPlacementStatus PLACED
$gate setLocation $x $y
detailed_placement
$gate setPlacementStatus FIRM
lassign [$gate getLocation] new_x new_y
puts [format "block gate: %d loads, moved from (%.1f %.1f) to (%.1f %.1f) um" [llength $xs] \
  [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
  [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
