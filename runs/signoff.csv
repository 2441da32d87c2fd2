name,figure,value
prach,bench_drain_cycles,66388
prach,bench_spatial_cycles,17792
prach,cell_area_um2,12676.5
prach,core_area_um2,51260
prach,die_area_um2,51260
prach,die_aspect,3.00165
prach,excepted_endpoints,2268
prach,exceptions,14
prach,hold_slack_ns,0.007746
prach,max_delays_ns,2.712
prach,period_ns,0.904
prach,power_mw,73.8056
prach,setup_slack_ns,0.03873
prach,synth_cells,71425
prach,timed_endpoints,61068
prach,wire_length_um,781976
prach_vt,bench_drain_cycles,66388
prach_vt,bench_spatial_cycles,17792
prach_vt,cell_area_um2,12676.5
prach_vt,core_area_um2,51260
prach_vt,die_area_um2,51260
prach_vt,die_aspect,3.00165
prach_vt,excepted_endpoints,2268
prach_vt,exceptions,14
prach_vt,hold_slack_ns,0.007746
prach_vt,max_delays_ns,2.712
prach_vt,period_ns,0.904
prach_vt,power_mw,73.6256
prach_vt,setup_slack_ns,0.00746
prach_vt,synth_cells,71425
prach_vt,timed_endpoints,61068
prach_vt,wire_length_um,781976
