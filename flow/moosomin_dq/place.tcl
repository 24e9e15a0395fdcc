set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

proc fix_near {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at [$inst getName]"
}

# spine centre
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dq_tile"} {
    lappend tile_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set tile_rows [lsort -integer -unique $tile_rows]
set spine_y [expr {([lindex $tile_rows 1] + [lindex $tile_rows 2]) / 2}]

# block gate
# The gate stands at the spine's mouth, beside the clock pin, so that its branch starts where the
# steering, lane and counter registers fan out along the spine and strips.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected the block gate alone at the top, found [llength $gates] clock gates"
}
set west [expr {round($::env(TOP_WEST_CHANNEL) * $dbu)}]
fix_near [lindex $gates 0] [expr {[$core xMin] + $west - round(2 * $dbu)}] $spine_y

# fabric clock mux
# The mux that hclk enters stands at the north end of the west edge, beside the AHB-Lite pins.
set hclk_loads [[[$block findBTerm hclk] getNet] getITerms]
if {[llength $hclk_loads] != 1} {
  error "hclk should drive the fabric clock mux alone, it drives [llength $hclk_loads] pins"
}
fix_near [[lindex $hclk_loads 0] getInst] [expr {[$core xMin] + round(3 * $dbu)}] \
  [expr {[$core yMax] - round(10 * $dbu)}]

# west channel beside the tile rows
# The west edge pins reach the strips and the spine through the west channel's vertical tracks,
# which top run 12 filled (134 overflow, most of it on wires pushed out over tile 0). The channel
# keeps its cells only at the strips' and the spine's mouths, so that beside the tile rows it
# carries wires alone. The blockages are soft, so that repair buffers may still stand there.
foreach {low high} $tile_rows {
  create_blockage -soft -region [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $low] \
    [ord::dbu_to_microns [expr {[$core xMin] + $west}]] [ord::dbu_to_microns $high]]
}

# ready bits
# S1's and S2's ready bits end the scoreboard's look-ups, whose inputs leave the top 750 ps. With
# the west channel closed, placement carried them 130 um east of the scoreboard's pins (top run 14,
# setup -99.9 ps on the global routes), so they are fixed in the spine, in two rows of eight,
# TOP_READY_X um east of the west channel.
set ready {}
foreach inst [$block getInsts] {
  if {[string match u_steering.s1_ready* [$inst getName]] || [string match u_crossbar.s2_ready* [$inst getName]]} {
    lappend ready $inst
  }
}
if {[llength $ready] != 16} {
  error "expected 16 ready registers, found [llength $ready]"
}
set step [expr {round(2.16 * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ready] {
  set x [expr {[$core xMin] + $west + round($::env(TOP_READY_X) * $dbu) + ($index % 8) * $step}]
  set y [expr {$spine_y + ($index < 8 ? -round(1.5 * $dbu) : round(1.5 * $dbu))}]
  fix_near $inst $x $y
  incr index
}
