name,figure,value
prach,bench_drain_cycles,66387
prach,bench_spatial_cycles,17792
prach,cell_area_um2,9922.51
prach,core_area_um2,47031.1
prach,die_area_um2,47031.1
prach,die_aspect,2.99655
prach,excepted_endpoints,2268
prach,exceptions,14
prach,hold_slack_ns,0.007331
prach,max_delays_ns,2.712
prach,period_ns,0.904
prach,power_mw,70.8029
prach,setup_slack_ns,0.039537
prach,synth_cells,56625
prach,timed_endpoints,60102
prach,wire_length_um,676566
prach_vt,bench_drain_cycles,66387
prach_vt,bench_spatial_cycles,17792
prach_vt,cell_area_um2,9922.51
prach_vt,core_area_um2,47031.1
prach_vt,die_area_um2,47031.1
prach_vt,die_aspect,2.99655
prach_vt,excepted_endpoints,2268
prach_vt,exceptions,14
prach_vt,hold_slack_ns,0.007331
prach_vt,max_delays_ns,2.712
prach_vt,period_ns,0.904
prach_vt,power_mw,70.6525
prach_vt,setup_slack_ns,0.011795
prach_vt,synth_cells,56625
prach_vt,timed_endpoints,60102
prach_vt,wire_length_um,676566
