set block [ord::get_db_block]

# tile clock pins by column
# North tile k and south tile k+4 share a column, and their clock pins face each other across the spine.
set columns [dict create]
set tile_rows {}
foreach pin $::tile_clock_pins {
  $pin connect $::tile_clock_net
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x [sta::find_pin [$inst getName]/clk]
  lappend tile_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
# Pins reconnected through odb leave the estimator stale (EST-0104) until it runs again.
estimate_parasitics -placement
set tile_rows [lsort -integer -unique $tile_rows]
set spine_y [expr {([lindex $tile_rows 1] + [lindex $tile_rows 2]) / 2}]
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "the tile clock pins stand in [llength $column_x] columns, not 4"
}

source $::env(DQ_TOP)/port_clocks.tcl
set ::clock_estimate -placement
set_propagated_clock [all_clocks]

# fabric clock driver
# The fabric clock mux stands beside the AHB-Lite pins and drove the fabric tree's root over
# 72 um with an AO21x1, 537.8 ps of slew at the slow corner on the global routes of top run 11.
# A strong buffer beside the mux takes that wire.
set fabric_net [$block findNet fabric_clk]
set fabric_mux [[$fabric_net getFirstOutput] getInst]
set fabric_loads [lmap iterm [$fabric_net getITerms] {
  expr {[$iterm isInputSignal] ? [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
}]
set fabric_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net fabric_clk -load_pins $fabric_loads \
  -location [lmap value [$fabric_mux getLocation] {ord::dbu_to_microns $value}] \
  -buffer_name fabric_clk_drive -net_name fabric_clk_drive_net]
estimate_parasitics -placement

# clock drivers
# The global routes of the tree's nets run longer than their estimates here, so the limit on
# the estimates is 45 ps.
puts "clock drivers made stronger: [strengthen_clock_drivers 45]"

proc trunk_buffer {name loads x y} {
  set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk [sta::sta_to_db_inst $buffer]
  return [sta::find_pin [[lindex $::trunk end] getName]/A]
}

# trunk
# A balanced binary tree along the spine. The spine's mouth drives a relay halfway to the centre,
# the relay drives the centre buffer, and the centre drives one buffer between each pair of
# columns. Each of those drives a buffer in front of each of its two columns, which drives the
# clock pins of the north and the south tile there.
set ::trunk [list [sta::sta_to_db_inst $fabric_buffer]]
set sides {}
foreach {first second} $column_x side {west east} {
  set columns_here {}
  foreach x [list $first $second] {
    lappend columns_here [trunk_buffer clk_trunk_column [dict get $columns $x] $x $spine_y]
  }
  lappend sides [trunk_buffer clk_trunk_$side $columns_here [expr {($first + $second) / 2}] $spine_y]
}
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set centre [trunk_buffer clk_trunk_centre $sides $centre_x $spine_y]
set mouth_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu [expr {$::env(TOP_WEST_CHANNEL) / 2.0}]]}]
set relay [trunk_buffer clk_trunk_relay [list $centre] [expr {($mouth_x + $centre_x) / 2}] $spine_y]
set mouth [trunk_buffer clk_trunk_mouth [list $relay] $mouth_x $spine_y]

# trunk delay
# The tile ports are budgeted from the top registers' mean clock arrival, which the tree builder
# has just set. Buffers ahead of the mouth bring the tile clock pins to that arrival at the slow
# corner, less the tile's own insertion delay, so that the drain ports keep their hold time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[register_mean] - $::env(TOP_TILE_INSERTION)}]
set tile_pins [lsort -unique [concat {*}[dict values $columns]]]
proc tile_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}
set delays 0
while {[tile_arrival $tile_pins] < $target - 10} {
  if {[incr delays] > 30} {
    error "the trunk stays [expr {$target - [tile_arrival $tile_pins]}] ps early after 30 delay buffers"
  }
  set mouth [trunk_buffer clk_trunk_delay [list $mouth] $mouth_x $spine_y]
  estimate_parasitics -placement
}

# top tree delay
# Where the tile's own insertion is longer than the trunk leaves of the registers' mean, the top's
# own trees start later instead. The delay buffers form one chain on the clock port's net, ahead
# of every top tree root and of the block gate, so that the chain is common to the gated and the
# free registers. In top run 10 each root had a chain of its own (11 buffers, about 190 ps), and
# the 5% derates on both chains cost the paths between the gated and free registers about 20 ps
# that clock reconvergence pessimism removal gives back on a common chain.
set block_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$block_gate ne ""} {
      error "the top has more than one clock gate"
    }
    set block_gate $inst
  }
}
# The block gate drives the gated tree's root buffer, which can stand far from it. As ICGx1 it
# gave 318 ps of slew on that wire at the global route of top run 9, and the gated registers
# launched 113 ps after the others.
$block_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
estimate_parasitics -placement

set loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $::trunk} continue
  lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set root_groups [list $loads]
puts "top tree roots: [lmap group $root_groups {llength $group}] pins"
set root_delays 0
while {[tile_arrival $tile_pins] > $target + 10} {
  if {[incr root_delays] > 20} {
    error "the tile clock pins stay [expr {[tile_arrival $tile_pins] - $target}] ps late after 20 root delays"
  }
  set delayed {}
  foreach loads $root_groups {
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    # the delay stands beside the net's driver, so that the long wire hangs on a strong buffer
    set driver [[sta::sta_to_db_net [get_nets $net]] getFirstOutput]
    if {$driver ne "NULL"} {
      set location [[$driver getInst] getLocation]
    } else {
      set location [list $mouth_x $spine_y]
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $loads \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name clk_root_delay -net_name clk_root_delay_net]
    lappend ::trunk [sta::sta_to_db_inst $buffer]
    lappend delayed [list [get_pins [get_full_name $buffer]/A]]
  }
  set root_groups $delayed
  estimate_parasitics -placement
  set target [expr {[register_mean] - $::env(TOP_TILE_INSERTION)}]
  puts [format "root delay %d: registers' mean %.1f ps, tile clock pins at %.1f ps" $root_delays \
    [register_mean] [tile_arrival $tile_pins]]
}
puts [format "trunk: %d delay buffers, %d root delays on %d roots, tile clock pins at %.1f ps, registers' mean %.1f ps" \
  $delays $root_delays [llength $root_groups] [tile_arrival $tile_pins] [register_mean]]

# fabric clock in test mode
# The tree builder takes the fabric clock mux's core clock input as one more sink and balanced it
# behind a chain of delay buffers, so that in test mode the fabric registers were clocked about
# 490 ps after the core registers (shift hold -366 ps at the AHB inputs in top ECO 2). The input
# moves to the point on its path from the clock port where the fabric registers' mean arrival in
# test mode comes nearest the core registers' mean, and the buffers left without a load go.
proc buffer_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend nets {*}[buffer_tree_nets $out]
    }
  }
  return $nets
}
set test_clock_pins {}
foreach net [buffer_tree_nets [[$block findBTerm clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(AND|OR|AO|OA|NAND|NOR|MUX)} [[[$iterm getInst] getMaster] getName]]} {
      lappend test_clock_pins $iterm
    }
  }
}
if {[llength $test_clock_pins] != 1} {
  error "found [llength $test_clock_pins] logic pins on the core clock's buffer tree, expected the fabric clock mux alone"
}
set test_clock_pin [lindex $test_clock_pins 0]
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# taps from the mux back to the clock port, each with the pin through which the clock reaches the mux
set taps [list [list [$test_clock_pin getNet] [sta_pin $test_clock_pin]]]
while 1 {
  set driver [[lindex $taps end 0] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set input [[$driver getInst] findITerm A]
  lappend taps [list [$input getNet] [sta_pin $input]]
}

set core_mean [register_mean]
set_case_analysis 1 [get_ports test_mode]
proc fabric_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match u_control.* [$inst getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set offset [expr {[fabric_mean] - [get_property [lindex $taps 0 1] arrival_max_rise]}]
set best 0
set best_error inf
for {set index 0} {$index < [llength $taps]} {incr index} {
  set error [expr {abs([get_property [lindex $taps $index 1] arrival_max_rise] + $offset - $core_mean)}]
  if {$error < $best_error} {
    set best $index
    set best_error $error
  }
}
puts [format "fabric clock in test mode: registers' mean %.1f ps against the core's %.1f ps, %d taps, moved back %d" \
  [fabric_mean] $core_mean [llength $taps] $best]
if {$best > 0} {
  set old_net [$test_clock_pin getNet]
  $test_clock_pin disconnect
  $test_clock_pin connect [lindex $taps $best 0]
  set net $old_net
  while {$net ne [lindex $taps $best 0]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![string match INV* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
        error "[$net getName] still drives [$inst getName] after the fabric clock mux moved"
      }
      odb::dbInst_destroy $inst
    }
    set driver [[$net getFirstOutput] getInst]
    set next [[$driver findITerm A] getNet]
    set ::trunk [lsearch -all -inline -not -exact $::trunk $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  estimate_parasitics -placement
}
puts [format "fabric clock in test mode: registers' mean %.1f ps" [fabric_mean]]
set_case_analysis 0 [get_ports test_mode]

# port registers
# Port budgets count from the registers' mean clock arrival, and the registers on port paths must
# be clocked near it. The tree leaves some of them well early, so those get a delay buffer ahead
# of their clock pins, one leaf net at a time, until they lie within 25 ps of the mean.
# The scan ports reach every flop, and are left out.
set port_clock_pins [port_clock_pins]
set port_delays 0
for {set round 0} {$round < 8} {incr round} {
  set added [delay_early_port_registers $port_clock_pins]
  if {!$added} break
  incr port_delays $added
  estimate_parasitics -placement
}
set arrivals [lmap pin $port_clock_pins {get_property $pin arrival_max_rise}]
set mean [register_mean]
set late [llength [lmap arrival $arrivals {expr {$arrival > $mean + 25 ? $arrival : [continue]}}]]
puts [format "port registers: %d, %d delay buffers, clock arrival %.1f to %.1f ps, registers' mean %.1f ps, %d late by over 25 ps" \
  [llength $port_clock_pins] $port_delays [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] $mean $late]

# The repair steps must leave the trunk as it was balanced. global_connect passes over dont_touch
# cells, so the trunk is tied to its supplies first.
global_connect
foreach inst $::trunk {
  $inst setDoNotTouch true
}

# port budgets against the built tree
# The port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DQ_SDC)
set_propagated_clock [all_clocks]

# The shift paths into SI get hold repair only while scan_en is free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Setup repair stopped gaining after about 470 moves in top run 6 (-25.2 ps), and ran on for
# half an hour trading endpoints, so it is cut at 500. The limit counts every endpoint that
# repair visits, hold endpoints too, so hold repair runs on its own without it. A second setup
# pass with a 15 ps margin leaves room for legalization.
repair_timing_helper -setup -max_iterations 500
repair_timing_helper -setup -setup_margin 15 -max_iterations 500
repair_timing_helper -hold

# shift mode
# With test_mode high every domain runs on the core clock, so the scan hops between domains get
# their hold repair here. An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so the
# gates' SE pins are held at 0 for this pass. The AHB inputs keep their functional constraints,
# since an input delay from a reference pin can be neither replaced nor unset here, and their
# hold in shift mode rests on the fabric clock's test tap above.
set_case_analysis 1 [get_ports test_mode]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_enables
report_worst_slack -min
repair_timing_helper -hold
report_worst_slack -min
unset_case_analysis $gate_enables
set_case_analysis 0 [get_ports test_mode]

detailed_placement
estimate_parasitics -placement
global_connect
