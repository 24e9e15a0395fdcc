source $::env(DQ_COMMON)/dq.tcl

set block [ord::get_db_block]

# a tie cell left without loads goes, with its net
proc drop_ties {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_ties $old
  }
  $iterm connect $net
}

# tiles by cluster
# North tiles are clusters 0 to 3 and south tiles 4 to 7, west to east.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dq_tile"} {
    lappend tiles [list $inst {*}[dq_center $inst]]
  }
}
set tiles [lsort -integer -index 1 $tiles]
set middle [expr {([tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 2}]] + \
  [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 2}]]) / 2}]
set north [lmap tile $tiles {expr {[lindex $tile 2] > $middle ? [lindex $tile 0] : [continue]}}]
set south [lmap tile $tiles {expr {[lindex $tile 2] < $middle ? [lindex $tile 0] : [continue]}}]
set cluster_tile [concat $north $south]

# scan chains
# Chain k runs from scan_in[k] through the top's flops nearest tile k's column, then through the
# tile's two chains, whose ends the tile keeps side by side on its inner edge, to scan_out[k]. The
# flops are split by x into one group a chain, in column order, and each group is walked in bands.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[dq_center $inst]]
  }
}

# synchronizer pairs
# Each first stage is followed in its chain by its own second stage, so that the node that may go
# metastable drives no other flop's scan input. The second stages leave the sort and ride along.
set second_stage [dict create]
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  if {[regexp {^(.*_sync\.stage\\?\[0\\?\]\\?\[)0(\\?\].*)$} $name -> prefix suffix]} {
    set second [$block findInst [string cat $prefix 1 $suffix]]
    if {$second eq "NULL"} {
      error "no second stage for synchronizer flop $name"
    }
    dict set second_stage $name $second
  }
}
if {[dict size $second_stage] < 6} {
  error "found [dict size $second_stage] synchronizer pairs, expected at least 6"
}
set seconds [dict values $second_stage]
set flops [lmap entry $flops {expr {[lindex $entry 0] in $seconds ? [continue] : $entry}}]

set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / 8.0))}]
set bands 4
foreach cluster {0 4 1 5 2 6 3 7} group {0 1 2 3 4 5 6 7} {
  set members [lrange $flops [expr {$group * $per_chain}] [expr {($group + 1) * $per_chain - 1}]]
  set per_band [expr {int(ceil([llength $members] / double($bands)))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lrange $members [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2} {
      lappend order {*}[lsort -integer -decreasing -index 2 $slice]
    } else {
      lappend order {*}[lsort -integer -index 2 $slice]
    }
  }

  set in_term [$block findBTerm "scan_in\[$cluster\]"]
  set buffer [dq_add_buffer scan_in_buffer_$cluster [dq_pin_location $in_term]]
  [$buffer findITerm A] connect [$in_term getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$cluster]
  [$buffer findITerm Y] connect $net

  set chain {}
  foreach entry $order {
    set inst [lindex $entry 0]
    lappend chain $inst
    if {[dict exists $second_stage [$inst getName]]} {
      lappend chain [dict get $second_stage [$inst getName]]
    }
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set q [$inst findITerm QN]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  set tile [lindex $cluster_tile $cluster]
  rewire [$tile findITerm {scan_in[0]}] $net
  set net [odb::dbNet_create $block scan_tile_link_$cluster]
  [$tile findITerm {scan_out[0]}] connect $net
  rewire [$tile findITerm {scan_in[1]}] $net
  set net [odb::dbNet_create $block scan_tile_out_$cluster]
  [$tile findITerm {scan_out[1]}] connect $net

  # The RTL ties scan_out low. The port's buffer now takes the chain's end in place of its tie.
  set out_term [$block findBTerm "scan_out\[$cluster\]"]
  set driver [lindex [lmap iterm [[$out_term getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    $driver disconnect
    drop_ties [$out_term getNet]
    set port_buffer [dq_add_buffer scan_out_buffer_$cluster [dq_pin_location $out_term]]
    [$port_buffer findITerm Y] connect [$out_term getNet]
    [$port_buffer findITerm A] connect $net
  } else {
    rewire [$driver_inst findITerm A] $net
  }
  utl::info FLW 903 "Scan chain $cluster: [llength $chain] flops, then tile [$tile getName]."
}

global_connect
estimate_parasitics -placement
