name,figure,value
prach,bench_drain_cycles,66387
prach,bench_spatial_cycles,17792
prach,cell_area_um2,9467.28
prach,cell_power_mw,18.6573
prach,core_area_um2,45942.2
prach,die_area_um2,45942.2
prach,die_aspect,3.00437
prach,excepted_endpoints,2308
prach,exceptions,14
prach,hold_slack_ns,0.007917
prach,max_delays_ns,2.712
prach,period_ns,0.904
prach,power_mw,62.9216
prach,setup_slack_ns,0.054431
prach,synth_cells,50613
prach,timed_endpoints,60300
prach,wire_length_um,667891
prach_vt,bench_drain_cycles,66387
prach_vt,bench_spatial_cycles,17792
prach_vt,cell_area_um2,9467.28
prach_vt,cell_power_mw,18.4879
prach_vt,core_area_um2,45942.2
prach_vt,die_area_um2,45942.2
prach_vt,die_aspect,3.00437
prach_vt,excepted_endpoints,2308
prach_vt,exceptions,14
prach_vt,hold_slack_ns,0.007917
prach_vt,max_delays_ns,2.712
prach_vt,period_ns,0.904
prach_vt,power_mw,62.7523
prach_vt,setup_slack_ns,0.014185
prach_vt,synth_cells,50613
prach_vt,timed_endpoints,60300
prach_vt,wire_length_um,667891
