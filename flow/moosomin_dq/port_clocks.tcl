# registers' mean clock arrival
# all_registers takes no account of case analysis, so the fabric registers, which core_clk reaches
# through the test clock mux, are counted under it too. Their functional arrival on hclk (about
# 230 ps) pulled the mean 11 ps early in top run 10, and they are left out.
proc register_mean {} {
  set fabric [lmap pin [all_registers -clock fabric_clk -clock_pins] {get_full_name $pin}]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dq_tile"} continue
    if {[get_full_name $pin] in $fabric} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# clock sinks below a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks $out]
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

# clock pins of the top's registers on port paths
# The scan ports reach every flop, and are left out. The fabric registers reach core_clk only
# through the test clock mux, and run on hclk here.
proc port_clock_pins {} {
  set block [ord::get_db_block]
  set core_registers [all_registers -clock core_clk]
  set scan_ports [get_ports {scan_en test_mode scan_in* scan_out*}]
  set inputs [lmap port [all_inputs -no_clocks] {if {$port in $scan_ports} continue; set port}]
  set outputs [lmap port [all_outputs] {if {$port in $scan_ports} continue; set port}]
  set port_cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} {
      lappend port_cells [get_cells -of_objects $start]
    }
  }
  set fabric_registers [clock_sinks [$block findNet fabric_clk]]
  if {[llength $fabric_registers] < 32} {
    error "found [llength $fabric_registers] fabric registers below fabric_clk"
  }
  set pins {}
  foreach cell [lsort -unique $port_cells] {
    if {[sta::sta_to_db_inst $cell] in $fabric_registers} continue
    if {[get_property $cell ref_name] ne "dq_tile" && $cell in $core_registers} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

# port registers clocked early
# Port budgets count from the registers' mean clock arrival. Registers on port paths that the
# tree leaves more than 25 ps early get a delay buffer ahead of their clock pins, one leaf net at
# a time, and the caller repeats the round on the new arrivals.
proc delay_early_port_registers {pins} {
  set mean [register_mean]
  set early [dict create]
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] < $mean - 25} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net loads} $early {
    set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name clk_port_delay -net_name clk_port_delay_net]
    lappend ::trunk [sta::sta_to_db_inst $buffer]
  }
  return [dict size $early]
}

# clock drivers of slow register clock pins
# The tree builder sometimes hangs registers on a BUFx8 of its upper levels, and the global route
# of such a net runs far longer than its estimate (96.5 ps of slew at
# u_crossbar.s2_valid[3] at the slow corner in top run 11, against sign-off's 60 ps at the typical
# corner). The drivers of register clock pins above the limit are made one size stronger, twice
# at most.
proc strengthen_clock_drivers {limit} {
  set stronger {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  }
  set swapped 0
  for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "dq_tile"} continue
      if {[get_property $pin slew_max] <= $limit} continue
      set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
      }
    }
    set drivers [lsort -unique $drivers]
    set changed 0
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $stronger $master]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr changed
    }
    incr swapped $changed
    if {!$changed} break
    estimate_parasitics {*}$::clock_estimate
  }
  return $swapped
}
