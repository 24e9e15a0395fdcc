# openroad -exit scripts/check_floorplan.tcl with DQ_LEVEL, DQ_ODB and DQ_CONFIG set
set level $::env(DQ_LEVEL)
read_db $::env(DQ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc fail {text} {
  lappend ::failures $text
}

# flow settings
set config [read [open $::env(DQ_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer]} {
  fail "config: no MAX_ROUTING_LAYER"
  set top_layer none
}
set wanted_layer [dict get {dq_tile M5 moosomin_dq M7} $level]
if {$top_layer ne $wanted_layer} {
  fail "config: top routing layer $top_layer, wanted $wanted_layer"
}
lappend lines "top routing layer $top_layer"

# pins by edge
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

proc pin_layer_number {bterm} {
  set number 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [expr {max($number, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $number
}

if {$level eq "dq_tile"} {
  set sides {
    south {clk rst_n test_mode scan_en scan_in* scan_out* enable warm wr_valid* wr_wakeup* wr_ready* credit_return*}
    north {wr_payload* result_valid* result_tag* drain_valid* drain_uop*}
  }
} else {
  set sides {
    west {clk rst_n hclk hresetn rename_* h* scan_en test_mode scan_in* scan_out*}
    north {c0_* c1_* c2_* c3_*}
    south {c4_* c5_* c6_* c7_*}
  }
}
set top_level [[[ord::get_db_tech] findLayer $wanted_layer] getRoutingLevel]
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "pin: $name has no pin shape"
    continue
  }
  incr placed_pins
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set edge [edge_of $bterm]
  if {$wanted eq ""} {
    fail "pin: $name has no assigned edge"
  } elseif {$edge ne $wanted} {
    fail "pin: $name on the $edge edge, wanted $wanted"
  }
  if {[pin_layer_number $bterm] > $top_level} {
    fail "pin: $name above $wanted_layer"
  }
}
lappend lines "signal pins checked $placed_pins"

# flops: every one a scan flop
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "scan: $plain_flops flops without scan"
}
lappend lines "scan flops $scan_flops, plain flops $plain_flops"

# threshold voltage mix
# Fill, decap and tap cells are not counted.
set counts [dict create cells 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || $master eq "dq_tile"} continue
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SL
  }
}
set slvt_limit [expr {[info exists ::env(DQ_SLVT_LIMIT)] ? $::env(DQ_SLVT_LIMIT) : 35.0}]
set slvt [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]
lappend lines [format "SLVT %.1f%% of %d cells" $slvt [dict get $counts cells]]
if {$slvt > $slvt_limit} {
  fail [format "vt: SLVT %.1f%% of cells, limit %.1f%%" $slvt $slvt_limit]
}

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

if {$level eq "dq_tile"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lappend lines [format "utilization %.1f%% (cells %.0f um2 in %.0f um2)" $utilization $cell_area $core_area]
  # The target holds at placement. Routed databases carry the tree and the repairs, so their
  # utilization is reported but not judged.
  set routed [expr {[info exists ::env(DQ_ROUTED)] && $::env(DQ_ROUTED)}]
  if {$routed} {
    lappend lines "utilization not judged on a routed database"
  } elseif {$utilization < 59.0 || $utilization > 65.0} {
    fail [format "utilization: %.1f%%, wanted 62%% within 3 points" $utilization]
  }
} else {
  # tiles by row and orientation
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dq_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    fail "tiles: [llength $tiles] placed, wanted 8"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes {}
  foreach inst $tiles {
    set name [$inst getName]
    if {![regexp {g_tile\\?\[([0-9])\\?\]} $name -> index]} {
      fail "tiles: cannot read the index of $name"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set north [expr {[$box yMin] > $middle}]
    set wanted_row [expr {$index < 4}]
    set wanted_orient [expr {$index < 4 ? "R0" : "MX"}]
    if {$north != $wanted_row} {
      fail "tiles: tile $index in the wrong row"
    }
    if {[$inst getOrient] ne $wanted_orient} {
      fail "tiles: tile $index placed [$inst getOrient], wanted $wanted_orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "tiles: tile $index is [$inst getPlacementStatus]"
    }
  }

  # channels and gaps
  if {[dict size $boxes] == 8} {
    set widths {}
    lassign [dict get $boxes 0] x0 y0 x1 y1
    lassign [dict get $boxes 4] sx0 sy0 sx1 sy1
    dict set widths west [um [expr {$x0 - [$die xMin]}]]
    dict set widths north [um [expr {[$die yMax] - $y1}]]
    dict set widths spine [um [expr {$y0 - $sy1}]]
    dict set widths south [um [expr {$sy0 - [$die yMin]}]]
    lassign [dict get $boxes 3] ex0 ey0 ex1 ey1
    dict set widths east [um [expr {[$die xMax] - $ex1}]]
    for {set index 0} {$index < 8} {incr index} {
      if {$index % 4 == 3} {
        continue
      }
      lassign [dict get $boxes $index] a0 b0 a1 b1
      lassign [dict get $boxes [expr {$index + 1}]] c0 d0 c1 d1
      dict set widths "gap $index" [um [expr {$c0 - $a1}]]
      if {$c0 <= $a1} {
        fail "tiles: tile $index is not west of tile [expr {$index + 1}]"
      }
    }
    dict for {region width} $widths {
      if {$width > 10.0 + 1e-6} {
        fail [format "channel: %s is %.2f um, limit 10" $region $width]
      }
    }
    lappend lines "channels um $widths"
  }

  # outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lappend lines [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect - 2.0) > 0.1} {
    fail [format "outline: aspect %.3f, wanted 2:1 within 0.1" $aspect]
  }

  # cluster ports in front of their tile
  if {[dict size $boxes] == 8} {
    foreach bterm [$block getBTerms] {
      if {![regexp {^c([0-7])_} [$bterm getName] -> index] || ![llength [$bterm getBPins]]} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [dict get $boxes $index] a0 b0 a1 b1
      if {$x < $a0 || $x > $a1} {
        fail "pin: [$bterm getName] is not in front of tile $index"
      }
    }
  }
}

foreach line $lines {
  puts "floorplan: $line"
}
foreach line $failures {
  puts "FAIL $line"
}
if {[llength $failures]} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: pass"
