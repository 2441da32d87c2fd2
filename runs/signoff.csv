name,figure,value
prach,bench_drain_cycles,66387
prach,bench_spatial_cycles,17792
prach,cell_area_um2,9693.32
prach,cell_power_mw,18.3319
prach,core_area_um2,46303.7
prach,die_area_um2,46303.7
prach,die_aspect,3.00174
prach,excepted_endpoints,2308
prach,exceptions,14
prach,hold_slack_ns,0.011288
prach,max_delays_ns,2.712
prach,period_ns,0.904
prach,power_mw,62.5804
prach,setup_slack_ns,0.120894
prach,synth_cells,53894
prach,timed_endpoints,61328
prach,wire_length_um,692863
prach_fast,bench_drain_cycles,66387
prach_fast,bench_spatial_cycles,17792
prach_fast,cell_area_um2,9693.32
prach_fast,cell_power_mw,20.1768
prach_fast,core_area_um2,46303.7
prach_fast,die_area_um2,46303.7
prach_fast,die_aspect,3.00174
prach_fast,excepted_endpoints,2308
prach_fast,exceptions,14
prach_fast,hold_slack_ns,0.011288
prach_fast,max_delays_ns,5.1534
prach_fast,period_ns,0.8138
prach_fast,power_mw,67.2576
prach_fast,setup_slack_ns,0.030694
prach_fast,synth_cells,53894
prach_fast,timed_endpoints,61328
prach_fast,wire_length_um,692863
prach_fast_vt,bench_drain_cycles,66387
prach_fast_vt,bench_spatial_cycles,17792
prach_fast_vt,cell_area_um2,9693.32
prach_fast_vt,cell_power_mw,20.0749
prach_fast_vt,core_area_um2,46303.7
prach_fast_vt,die_area_um2,46303.7
prach_fast_vt,die_aspect,3.00174
prach_fast_vt,excepted_endpoints,2308
prach_fast_vt,exceptions,14
prach_fast_vt,hold_slack_ns,0.011175
prach_fast_vt,max_delays_ns,5.1534
prach_fast_vt,period_ns,0.8138
prach_fast_vt,power_mw,67.1557
prach_fast_vt,setup_slack_ns,0.020766
prach_fast_vt,synth_cells,53894
prach_fast_vt,timed_endpoints,61328
prach_fast_vt,wire_length_um,692863
prach_vt,bench_drain_cycles,66387
prach_vt,bench_spatial_cycles,17792
prach_vt,cell_area_um2,9693.32
prach_vt,cell_power_mw,18.2386
prach_vt,core_area_um2,46303.7
prach_vt,die_area_um2,46303.7
prach_vt,die_aspect,3.00174
prach_vt,excepted_endpoints,2308
prach_vt,exceptions,14
prach_vt,hold_slack_ns,0.011175
prach_vt,max_delays_ns,2.712
prach_vt,period_ns,0.904
prach_vt,power_mw,62.487
prach_vt,setup_slack_ns,0.110966
prach_vt,synth_cells,53894
prach_vt,timed_endpoints,61328
prach_vt,wire_length_um,692863
