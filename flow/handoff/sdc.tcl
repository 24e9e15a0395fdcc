source $::env(DQ_COMMON)/load.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "resolve the constraints in one session a corner"
}

set ::clock_tree_built 1
dq_parasitics

# case analysis held back in shift mode
# In shift mode test_mode holds every clock gate's SE pin high, and OpenSTA passes no clock edge
# through such a gate. The mode's case analysis is therefore applied only once the reference
# registers have been chosen and measured, so that the mean clock arrival counts the registers
# behind the gates too, as at sign-off.
set held {}
if {$::env(DQ_MODE) eq "shift"} {
  rename set_case_analysis dq_set_case_analysis
  proc set_case_analysis {args} {
    lappend ::held $args
  }
}
read_sdc $::env(DQ_SDC)

# the constraints as read, with the port delays still on their reference registers
set target $::env(DQ_HANDOFF_SDC)
set as_read $::env(OBJECTS_DIR)/[file rootname [file tail $target]].read.sdc
proc written {} {
  write_sdc -no_timestamp -digits 4 $::as_read
  set file [open $::as_read]
  set lines [split [string trimright [read $file]] \n]
  close $file
  return $lines
}

# clock arrival at a reference register
# The delay of a port on a reference register counts from that register's clock arrival, the
# late one for -max and the early one for -min. The arrival is added to input delays and taken
# from output delays, so that they count from the clock's edge at its source port.
set references {}
proc reference {clock name} {
  global references
  if {[dict exists $references $clock $name]} {
    return [dict get $references $clock $name]
  }
  set pin [get_pins $name]
  set reaching {}
  foreach other [get_property $pin clocks] {
    lappend reaching [get_name $other]
  }
  if {$reaching ne [list $clock]} {
    error "reference register $name is reached by {$reaching}, not by $clock alone"
  }
  set arrival [dict create \
    min [get_property $pin arrival_min_rise] \
    max [get_property $pin arrival_max_rise]]
  dict set references $clock $name $arrival
  return $arrival
}

set reference_pattern {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
foreach line [written] {
  if {[regexp $reference_pattern $line -> clock name]} {
    reference $clock $name
  }
}
if {$::env(DQ_MODE) eq "shift"} {
  rename set_case_analysis {}
  rename dq_set_case_analysis set_case_analysis
  foreach arguments $held {
    set_case_analysis {*}$arguments
  }
}

set resolved {}
set count 0
foreach line [written] {
  # current_design is left out, so that a parent can read the file on a wrapper of the model
  if {[regexp {^#} $line] || [regexp {^current_design } $line]} {
    continue
  }
  if {![string match {*-reference_pin*} $line]} {
    lappend resolved $line
    continue
  }
  set pattern {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $line -> direction value options name objects]} {
    error "unexpected delay: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "delay without a clock: $line"
  }
  if {[string match {*-clock_fall*} $options]} {
    error "delay on a falling clock edge: $line"
  }
  if {![dict exists $references $clock $name]} {
    error "reference register $name was not measured"
  }

  # a delay without -min or -max stands for both, which take different arrivals
  set sides [regexp -all -inline -- {-min|-max} $options]
  set split 0
  if {![llength $sides]} {
    set sides {-min -max}
    set split 1
  }
  foreach side $sides {
    set arrival [dict get $references $clock $name [string trimleft $side -]]
    if {$direction eq "input"} {
      set resolved_value [expr {$value + $arrival}]
    } else {
      set resolved_value [expr {$value - $arrival}]
    }
    set resolved_options [expr {$split ? "$options $side" : $options}]
    lappend resolved [format "set_%s_delay %.4f %s %s" $direction $resolved_value $resolved_options $objects]
    incr count
  }
}

set file [open $target w]
puts $file "# $::env(DESIGN_NAME) $::env(DQ_MODE) constraints at the $corner corner, in ps and fF, resolved on the routed layout"
puts $file "# Port delays count from the clock edge at the clock port. Each includes its clock's arrival"
puts $file "# at a reference register, the early arrival in -min delays and the late one in -max delays:"
dict for {clock pins} $references {
  dict for {name arrival} $pins {
    puts $file [format "#   %s at %s: early %.4f, late %.4f" $clock $name [dict get $arrival min] [dict get $arrival max]]
  }
}
puts $file [join $resolved \n]
close $file
puts "handoff: $target, $count port delays resolved on [dict size $references] clocks"
