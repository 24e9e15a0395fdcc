set build $::env(POWER_BUILD)
set run $::env(POWER_RUN)
set lib_dir $::env(POWER_LIB_DIR)

# typical corner of every threshold flavour in the netlists
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}

read_verilog $build/netlist/dq_tile.v
read_verilog $build/netlist/moosomin_dq.v
link_design moosomin_dq

create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# parasitics of the routed netlists where they are given, else ideal clocks and no wires
if {$::env(POWER_TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_TOP_SPEF)
  for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path "g_tile\[$tile\].u_tile" $::env(POWER_TILE_SPEF)
  }
}

read_saif -scope moosomin_dq_tb/dut $build/$run/window.saif
report_activity_annotation > $build/$run/annotation.rpt
report_power -digits 6 > $build/$run/power.rpt
report_power -digits 6 -instances [get_cells -filter "is_hierarchical" *] > $build/$run/tiles.rpt

# power by part and cell class
proc part_of {name} {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/} $name match index]} {
    return tile$index
  }
  return top
}

set parts top
for {set index 0} {$index < 8} {incr index} {
  lappend parts tile$index
}
foreach part $parts {
  set leak($part) 0.0
  foreach class {clock register combinational} {
    set dynamic($part,$class) 0.0
  }
}

set scene [sta::cmd_scene]
set instances [open $build/$run/instances.txt w]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    set class clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set class register
  } else {
    set class combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $instances "$name $cell $internal $switching $leakage"
  set part [part_of $name]
  set dynamic($part,$class) [expr {$dynamic($part,$class) + $internal + $switching}]
  set leak($part) [expr {$leak($part) + $leakage}]

  if {$class == "combinational"} {
    set cell_power($name) [expr {$internal + $switching}]
    continue
  }

  # registers and clock gates grouped by name, bit indices dropped
  regsub {^g_tile\\?\[\d+\\?\]\.u_tile/} $name {} group
  regsub -all {\[\d+\]} $group {[]} group
  regsub {\$.*$} $group {} group
  set key "$part $class $group"
  if {![info exists group_power($key)]} {
    set group_power($key) 0.0
    set group_inputs($key) {}
  }
  set group_power($key) [expr {$group_power($key) + $internal + $switching}]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] == "input" && ![get_property $pin is_clock]} {
      lappend group_inputs($key) $pin
    }
  }
}

close $instances

set rows {}
foreach key [array names group_power] {
  lappend rows [list $key $group_power($key)]
}
set out [open $build/$run/groups.txt w]
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row key value
  puts $out [format "%s %.1f" $key [expr {$value * 1e6}]]
}
close $out

# logic in the fan-in of each register group of the top and the first tile, a cell
# shared by several groups going to the first in name order
set out [open $build/$run/cones.txt w]
foreach part {top tile0} {
  set rows {}
  set claimed 0.0
  foreach key [lsort [array names group_inputs "$part register *"]] {
    set cone 0.0
    foreach inst [get_fanin -to $group_inputs($key) -flat -only_cells] {
      set name [get_full_name $inst]
      if {[info exists cell_power($name)] && [part_of $name] == $part} {
        set cone [expr {$cone + $cell_power($name)}]
        unset cell_power($name)
      }
    }
    set claimed [expr {$claimed + $cone}]
    lappend rows [list [lindex $key 2] $cone]
  }
  lappend rows [list "(outputs and other)" [expr {$dynamic($part,combinational) - $claimed}]]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row group value
    if {$value >= 1e-6} {
      puts $out [format "%s %s %.1f" $part $group [expr {$value * 1e6}]]
    }
  }
}
close $out

# the clock ports drive their loads with no cell in between, so the tools
# charge that net to nobody; it is added here from the pin capacitance
proc leaf_pins {net} {
  set leaves {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      set inside [string map {[ \\[ ] \\]} [get_full_name $pin]]
      lappend leaves {*}[leaf_pins [get_nets $inside]]
    } elseif {[get_property $pin direction] == "input"} {
      lappend leaves $pin
    }
  }
  return $leaves
}

set supply 0.7
foreach part $parts {
  set root($part) 0.0
}
foreach {port period} {clk 1250e-12 hclk 2500e-12} {
  foreach pin [leaf_pins [get_nets $port]] {
    set part [part_of [get_full_name $pin]]
    set capacitance [expr {[get_property [$pin liberty_port] capacitance] * 1e-15}]
    set root($part) [expr {$root($part) + $capacitance}]
    set dynamic($part,clock) [expr {$dynamic($part,clock) + $capacitance * $supply * $supply / $period}]
  }
}

set out [open $build/$run/parts.txt w]
puts $out "part clock register combinational leakage root_clock_fF"
foreach part $parts {
  set row $part
  foreach class {clock register combinational} {
    lappend row [format %.6e $dynamic($part,$class)]
  }
  lappend row [format %.6e $leak($part)] [format %.2f [expr {$root($part) * 1e15}]]
  puts $out [join $row " "]
}
close $out
