name,figure,value
dq_tile,bench_accept_rate,4
dq_tile,cell_area_um2,2627.1
dq_tile,core_area_um2,3813.6
dq_tile,die_area_um2,3948.5
dq_tile,excepted_endpoints,0
dq_tile,exceptions,2
dq_tile,hold_slack_ns,0.004175
dq_tile,period_ns,1.25
dq_tile,power_mw,2.37718
dq_tile,setup_slack_ns,0.031034
dq_tile,synth_cells,15963
dq_tile,timed_endpoints,13666
dq_tile,wire_length_um,93689.7
