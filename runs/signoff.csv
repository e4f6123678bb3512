name,figure,value
kermesite_pc,bench_cycles_per_segment,2048
kermesite_pc,cell_area_um2,11237.8
kermesite_pc,core_area_um2,76615
kermesite_pc,die_area_um2,79170.3
kermesite_pc,excepted_endpoints,290
kermesite_pc,exceptions,15
kermesite_pc,hold_slack_ns,0.005833
kermesite_pc,max_delays_ns,3
kermesite_pc,period_ns,1
kermesite_pc,power_mw,73.1971
kermesite_pc,setup_slack_ns,0.004143
kermesite_pc,synth_cells,69349
kermesite_pc,timed_endpoints,46720
kermesite_pc,wire_length_um,661192
kermesite_pc_monitor,bench_cycles_per_segment,2048
kermesite_pc_monitor,cell_area_um2,11231.9
kermesite_pc_monitor,core_area_um2,76615
kermesite_pc_monitor,die_area_um2,79170.3
kermesite_pc_monitor,excepted_endpoints,310
kermesite_pc_monitor,exceptions,15
kermesite_pc_monitor,hold_slack_ns,0.004337
kermesite_pc_monitor,max_delays_ns,3
kermesite_pc_monitor,period_ns,1
kermesite_pc_monitor,power_mw,75.4163
kermesite_pc_monitor,setup_slack_ns,0.012364
kermesite_pc_monitor,synth_cells,72501
kermesite_pc_monitor,timed_endpoints,46528
kermesite_pc_monitor,wire_length_um,651634
kermesite_pc_power,bench_cycles_per_segment,2048
kermesite_pc_power,cell_area_um2,11267.5
kermesite_pc_power,core_area_um2,76615
kermesite_pc_power,die_area_um2,79170.3
kermesite_pc_power,excepted_endpoints,310
kermesite_pc_power,exceptions,15
kermesite_pc_power,hold_slack_ns,0.006157
kermesite_pc_power,max_delays_ns,3
kermesite_pc_power,period_ns,1
kermesite_pc_power,power_mw,73.852
kermesite_pc_power,setup_slack_ns,0.012634
kermesite_pc_power,synth_cells,72501
kermesite_pc_power,timed_endpoints,46696
kermesite_pc_power,wire_length_um,653592
