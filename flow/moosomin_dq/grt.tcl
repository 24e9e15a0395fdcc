# layer capacity
# The lower layers serve the channels' own cells and keep the platform's 25%. M5 to M7 cross
# the tiles, where no cell pins need room, and lose only 10%. With 25% everywhere the global
# route of top run 7 was left with about 90 overflow at the north strip's west end after 30
# iterations. M4 and M6, the channels' horizontal layers, keep more: with 25% on M4 and 10% on
# M6 the route of top run 21's tree (and of top run 20's) overflowed after 30 rounds and started
# again with clock nets' spacing rules dropped (GRT-0273), and with 15% and none it converged
# after 11 rounds in 4 minutes (top run 21b).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# layers of the register tree
# The global router gives the clock range to non-leaf clock nets only (the tree's buffers
# among themselves); leaf nets keep the signal range. TOP_CLOCK_LAYERS empty keeps one range.
if {[info exists ::env(TOP_CLOCK_LAYERS)] && $::env(TOP_CLOCK_LAYERS) ne ""} {
  set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
}

# register tree routed first (TOP_CLOCK_FIRST = 1)
# The router routes the tree's non-leaf nets first, but its later rounds tear them up with the
# signal nets and reroute them around the spine, whose horizontal tracks the signal nets fill: in
# top run 18b the net from the root buffer to the block gate took 270 um of guides for 51 um of
# half-perimeter, and S1's ready bits were clocked about 210 ps late. With this option a separate
# session routes those nets alone on the same tree database, before anything else stands in the
# spine, and keeps their guides in a file. The flow's own route then routes every net as before,
# and grt_post.tcl puts the tree's first guides back in place of its own. The global router never
# sees the two together, so whether the tree's straight nets fit among the signal nets' guides is
# left to the detailed route, and judged there (top run 21).
if {[info exists ::env(TOP_CLOCK_FIRST)] && $::env(TOP_CLOCK_FIRST) == 1} {
  set script $::env(RESULTS_DIR)/clock_first.tcl
  set guides $::env(RESULTS_DIR)/clock_first_guides.tcl
  set file [open $script w]
  puts $file [string map [list @ODB@ $::env(RESULTS_DIR)/4_cts.odb @OUT@ $guides \
    @CLOCK@ $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    @SIGNAL@ $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    @TREE@ $::env(DQ_TOP)/tree_nets.tcl] {
    read_db @ODB@
    source @TREE@
    set_routing_layers -signal @SIGNAL@ -clock @CLOCK@
    set nets [dq_tree_nets]
    foreach net $nets {
      grt::add_net_to_route $net
    }
    global_route
    set out [open @OUT@ w]
    foreach net $nets {
      set entries {}
      foreach guide [$net getGuides] {
        set via [$guide getViaLayer]
        set box [$guide getBox]
        lappend entries [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] \
          [$guide isJumper]]
      }
      puts $out [list [$net getName] $entries]
    }
    close $out
    puts "clock first: [llength $nets] tree nets routed alone"
  }]
  close $file
  puts [exec $::env(OPENROAD_EXE) -exit -no_splash -threads 1 $script 2>@1]
}
