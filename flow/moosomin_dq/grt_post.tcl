# shift-mode hold
# The flow's repair on the global routes times the functional mode alone, where scan_en is held
# low and the scan hops between the core and fabric domains are not timed. Top run 9 left them
# 47.4 ps short at sign-off after the tree step had repaired them on placement estimates. They
# get a hold pass here on the global routes, with scan_en free, test_mode high and the gates' SE
# pins held at 0 (an ICG whose SE is held at 1 passes no rising edge in OpenSTA).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
set_case_analysis 0 $gate_enables
estimate_parasitics -global_routing
report_worst_slack -min
repair_timing_helper -hold
report_worst_slack -min
unset_case_analysis $gate_enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

# cells added by repair join the supply nets
global_connect
