source $::env(DQ_COMMON)/load.tcl

set ::env(DQ_VIEWS) 1
if {[string match {[456]_*} $::env(DQ_STAGE)]} {
  set ::clock_tree_built 1
}
dq_parasitics
read_sdc $::env(DQ_SDC)

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "write the views in one session a corner"
}
set views $::env(RESULTS_DIR)
if {[info exists ::env(DQ_VIEWS_DIR)]} {
  set views $::env(DQ_VIEWS_DIR)
}
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
set lef $views/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# free supply layers
# Above the block's top signal layer only its supply straps stand, and they are pins. The
# cover obstruction there is taken out, so that the parent can route between the straps.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
    set skip [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
    if {$skip} {
      puts "abstract: no cover obstruction on $name"
    }
  }
  if {!($in_obs && $skip)} {
    lappend kept $line
  }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
