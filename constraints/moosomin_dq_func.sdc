# core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# test_mode low selects hclk at the fabric clock mux, leaves the clock gates to their enables
# and takes the core reset from its synchronizer, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written without a driving cell (DQ_VIEWS), because write_timing_model adds
# its delay to every arc.
if {![info exists ::env(DQ_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl

# rename
set core [at_mean_arrival core_clk]
set rename_inputs [get_ports {rename_valid* rename_uop* rename_scoreboard*}]
set_input_delay {*}$core -max 500 $rename_inputs
set_input_delay {*}$core -min 0 $rename_inputs
set_output_delay {*}$core -max 500 [get_ports rename_ready]
set_output_delay {*}$core -min 0 [get_ports rename_ready]

# clusters
set result_inputs [get_ports {c*_result_valid* c*_result_tag*}]
set_input_delay {*}$core -max 625 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set drain_outputs [get_ports {c*_drain_valid* c*_drain_uop*}]
set_output_delay {*}$core -max 560 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# scan ports
set_input_delay {*}$core -max 625 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 625 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AHB-Lite control
set fabric [at_mean_arrival fabric_clk]
set control_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set_input_delay {*}$fabric -max 1375 $control_inputs
set_input_delay {*}$fabric -min 0 $control_inputs
set control_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 1375 $control_outputs
set_output_delay {*}$fabric -min 0 $control_outputs

# core reset
# rst_n is asynchronous and reaches the core flops only through its dq_sync chain. It is launched
# from core_clk only so that the bound below applies, and carries no budget.
set_input_delay {*}$core 0 [get_ports rst_n]
# The synchronizer's first stage must see rst_n within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]

# fabric to core
# The clocks are asynchronous. Fabric-to-core paths are the mask and read requests into their
# dq_sync chains, and the mask word and read select, which are held until their request has
# been synchronized.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks. The synchronizers take care of metastability.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core to fabric
# Core-to-fabric paths are the acknowledges and the reset state into their dq_sync chains and
# the counter read data, which is held until its acknowledge has been synchronized.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold has no meaning between asynchronous clocks. The synchronizers take care of metastability.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
