# register tree routed first (TOP_CLOCK_FIRST = 1, see grt.tcl)
# The tree's guides from the session that routed it alone replace those of the flow's route.
if {[info exists ::env(TOP_CLOCK_FIRST)] && $::env(TOP_CLOCK_FIRST) == 1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $::env(RESULTS_DIR)/clock_first_guides.tcl]
  set replaced 0
  while {[gets $file line] >= 0} {
    lassign $line name entries
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock first: no net $name in the routed database"
    }
    if {![llength $entries]} {
      error "clock first: net $name has no guides from its own route"
    }
    $net clearGuides
    foreach entry $entries {
      lassign $entry layer via x0 y0 x1 y1 congested term jumper
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
        [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
    incr replaced
  }
  close $file
  puts "clock first: guides of $replaced tree nets replaced"
}
