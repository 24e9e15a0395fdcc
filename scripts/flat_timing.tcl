# sta -exit scripts/flat_timing.tcl with DQ_CORNER (slow or fast), DQ_TILE_NETLIST, DQ_TILE_SPEF,
# DQ_TOP_NETLIST, DQ_TOP_SPEF, DQ_SDC and DQ_REPORT set
set corner $::env(DQ_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
set tiles 8

# libraries
set libraries {}
# The releases that the platform reads, since a later SIMPLE release lies beside them for FF.
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
  }
}
if {[llength $libraries] != 15} {
  error "found [llength $libraries] of the 15 cell libraries of the $corner corner"
}
foreach library $libraries {
  read_liberty $library
}

# netlists and parasitics
foreach name {DQ_TILE_NETLIST DQ_TILE_SPEF DQ_TOP_NETLIST DQ_TOP_SPEF DQ_SDC} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
read_verilog $::env(DQ_TILE_NETLIST)
read_verilog $::env(DQ_TOP_NETLIST)
link_design moosomin_dq

# The port budgets count from the mean clock arrival at the port registers once the tree is built.
# The SDC measures that mean as it is read, so the parasitics are read before it (read after it
# alone, they put the fast corner's reference at 280.4 ps instead of 288.0 ps on top run 21b's
# second ECO round). They are read again after it, because the SDC's port loads change the
# annotated nets.
proc read_parasitics {tiles} {
  read_spef $::env(DQ_TOP_SPEF)
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path "g_tile\[$tile\].u_tile" $::env(DQ_TILE_SPEF)
  }
}
read_parasitics $tiles
set ::clock_tree_built 1
read_sdc $::env(DQ_SDC)
set_propagated_clock [all_clocks]
read_parasitics $tiles

set report [open $::env(DQ_REPORT) w]
proc out {channel text} {
  puts $channel $text
  puts $text
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
out $report [format "flat %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui $hold] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
out $report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"

# parasitics read, in the log
report_parasitic_annotation

# clock insertion and skew at the registers, by level
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend values $arrival
    }
  }
  return $values
}
set groups [dict create top {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^g_tile\[([0-9]+)\]\.u_tile/} $name -> tile]} {
    dict lappend groups tile$tile $pin
  } else {
    dict lappend groups top $pin
  }
}
set everything {}
dict for {group pins} $groups {
  set values [arrivals $pins]
  if {![llength $values]} {
    error "no clock arrival at the registers of $group"
  }
  lappend everything {*}$values
  out $report [format "clock %-6s %5d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
out $report [format "clock all    %5d registers, spread %.1f ps" [llength $everything] \
  [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]

# port registers
# The registers next to the block's ports, their clock arrival and the worst path there.
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend port_cells [get_cells -quiet -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  lappend port_cells [get_cells -quiet -of_objects [get_property $path startpoint]]
}
set unique [dict create]
foreach cell $port_cells {
  if {$cell ne ""} {
    dict set unique [get_full_name $cell] $cell
  }
}
set port_pins {}
dict for {name cell} $unique {
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {[llength $pin]} {
    lappend port_pins {*}$pin
  }
}
set values [arrivals $port_pins]
if {[llength $values]} {
  out $report [format "clock port registers %d, insertion %.1f to %.1f ps, skew %.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
} else {
  error "no port register has a clock arrival"
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > [file rootname $::env(DQ_REPORT)]_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > [file rootname $::env(DQ_REPORT)]_hold.txt

if {$setup < 0 || $hold < 0} {
  puts "FLAT TIMING FAIL $corner"
  exit 1
}
puts "FLAT TIMING PASS $corner"
