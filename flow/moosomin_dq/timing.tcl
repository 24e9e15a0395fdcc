source $::env(DQ_COMMON)/load.tcl

# The stage's own SDC holds the port delays against the registers' mean clock arrival.
read_sdc $::env(RESULTS_DIR)/$::env(DQ_STAGE).sdc
set_propagated_clock [all_clocks]
dq_parasitics

set report [open $::env(REPORTS_DIR)/moosomin_dq_$::env(DQ_STAGE)_timing.txt w]

proc out {channel text} {
  puts $channel $text
  puts $text
}

# slack by corner
out $report "stage $::env(DQ_STAGE), propagated clocks"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  out $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
out $report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"

# failing endpoints by register group
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {} group
  regsub {(\$.*)?/[A-Z]+$} $group {} group
  set slack [get_property $path slack]
  dict incr counts $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}
dict for {group count} $counts {
  out $report [format "  %-40s %5d endpoints, worst %7.1f ps" $group $count [dict get $worst $group]]
}

# clock arrival at the slow corner
# Mean arrival of the top's core registers beside the arrival at each tile's clock pin.
set tiles [get_cells -filter "ref_name == dq_tile" *]
set fabric [lmap pin [all_registers -clock fabric_clk -clock_pins] {get_full_name $pin}]
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dq_tile"} continue
  if {[get_full_name $pin] in $fabric} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
out $report [format "core registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
foreach inst $tiles {
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  out $report [format "%s: clock arrival %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
# clock-pin slew
# Sign-off bounds the slew at every register clock pin at the typical corner. The flow loads the
# slow and fast corners only, so the worst slew over those stands in for it, with the pins.
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 4] {
  out $report [format "clock pin slew %.1f ps at %s" {*}$entry]
}
close $report

# worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $::env(REPORTS_DIR)/moosomin_dq_$::env(DQ_STAGE)_paths.txt
