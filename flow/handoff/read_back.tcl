# sta -exit flow/handoff/read_back.tcl with DQ_CORNER, DQ_MODE, DQ_DESIGN, DQ_NETLIST, DQ_LIBERTY and
# DQ_SDC set, and DQ_SPEF for the netlist or DQ_WRAPPER for the Liberty model of the level
set corner $::env(DQ_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set design $::env(DQ_DESIGN)

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# cell libraries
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
# The kit's SIMPLE libraries give some cells a timing group from an output port (STA-1212), which
# is no fault of the hand-off, so the message is suppressed for the kit's files only.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
unsuppress_msg 1212

# hand-off views
foreach library $::env(DQ_LIBERTY) {
  read_liberty $library
}

if {[info exists ::env(DQ_WRAPPER)]} {
  # The Liberty model stands in a wrapper with the ports of the netlist's module, as in a parent.
  set file [open $::env(DQ_NETLIST)]
  set text [read $file]
  close $file
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text]
  set names {}
  set lines {}
  set connections {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {![llength $names]} {
    error "no ports in $::env(DQ_NETLIST)"
  }
  set file [open $::env(DQ_WRAPPER) w]
  puts $file "module ${design}_model ([join $names {, }]);"
  puts $file [join $lines \n]
  puts $file "  $design model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $::env(DQ_WRAPPER)
  link_design ${design}_model
  if {[get_full_name [get_lib_cells -quiet -of_objects [get_cells model]]] ne "$design/$design"} {
    error "the wrapper's instance is not the Liberty cell $design"
  }
} else {
  read_verilog $::env(DQ_NETLIST)
  link_design $design
  read_spef $::env(DQ_SPEF)
  # Only drivers without a load may be left unannotated: the clock tree's dummy loads, spare tie
  # cells and the inputs that the block does not read.
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$::env(DQ_SPEF) annotates some drivers in part"
  }
  set unannotated {}
  foreach {match name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set loads [expr {[$pin net] eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects [$pin net]]] - 1}]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    } else {
      error "no pin or port $name"
    }
    if {$loads} {
      error "$::env(DQ_SPEF) leaves the net of $name unannotated"
    }
    lappend unannotated $name
  }
  puts "$::env(DQ_SPEF): every net annotated, [llength $unannotated] drivers without a load"
}
puts "$design: [sta::network_leaf_instance_count] instances, [llength [get_ports *]] ports"

read_sdc $::env(DQ_SDC)

# In shift mode test_mode holds the clock gates' SE high, and OpenSTA passes no clock edge
# through such a gate, so it leaves the registers behind them unclocked and their paths
# unconstrained. Those two checks are kept to the functional mode.
set checks {-no_input_delay -no_output_delay -loops -generated_clocks}
if {$::env(DQ_MODE) eq "func"} {
  lappend checks -no_clock -unconstrained_endpoints
}
set unchecked [captured {check_setup -verbose {*}$checks}]
if {[string trim $unchecked] ne ""} {
  puts [join [lrange [split $unchecked \n] 0 20] \n]
  error "check_setup is not clean"
}

# check_setup -multiple_clock finds both clocks behind the top's fabric clock mux, whose select
# is held by case analysis, so each register's clocks are counted from its timed arrivals instead.
set multiple {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 1} {
    lappend multiple [get_full_name $pin]
  }
}
if {[llength $multiple]} {
  error "[llength $multiple] register clock pins have several clocks: [lrange $multiple 0 4]"
}

set paths [captured {report_checks -path_delay min_max -format full_clock_expanded}]
puts $paths
if {![regexp {Path Type: max} $paths] || ![regexp {Path Type: min} $paths]} {
  error "report_checks found no setup or no hold path"
}
puts [format "read back %s %s: setup %.1f ps, hold %.1f ps" [file tail $::env(DQ_SDC)] \
  [expr {[info exists ::env(DQ_WRAPPER)] ? "model" : "netlist"}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
