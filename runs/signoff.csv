name,figure,value
ste_top,bench_kernel_cycles,88
ste_top,bench_workload_from_ns,99067
ste_top,bench_workload_to_ns,380656
ste_top,cell_area_um2,328568
ste_top,core_area_um2,6.62701e+06
ste_top,die_area_um2,6.65355e+06
ste_top,excepted_endpoints,0
ste_top,exceptions,3
ste_top,hold_slack_ns,0.070026
ste_top,period_ns,8.333
ste_top,power_mw,111.31
ste_top,setup_slack_ns,0.378255
ste_top,synth_cells,10172
ste_top,timed_endpoints,16254
ste_top,wire_length_um,2.15633e+06
ste_top_eco1,bench_kernel_cycles,88
ste_top_eco1,bench_workload_from_ns,99067
ste_top_eco1,bench_workload_to_ns,380656
ste_top_eco1,cell_area_um2,337393
ste_top_eco1,core_area_um2,6.62701e+06
ste_top_eco1,die_area_um2,6.65355e+06
ste_top_eco1,excepted_endpoints,0
ste_top_eco1,exceptions,3
ste_top_eco1,hold_slack_ns,0.070022
ste_top_eco1,period_ns,8.333
ste_top_eco1,power_mw,111.319
ste_top_eco1,setup_slack_ns,0.377521
ste_top_eco1,synth_cells,10443
ste_top_eco1,timed_endpoints,16634
ste_top_eco1,wire_length_um,2.22491e+06
ste_top_l8,bench_kernel_cycles,64
ste_top_l8,bench_workload_from_ns,73535
ste_top_l8,bench_workload_to_ns,278326
ste_top_l8,cell_area_um2,367104
ste_top_l8,core_area_um2,7.06339e+06
ste_top_l8,die_area_um2,7.09078e+06
ste_top_l8,excepted_endpoints,0
ste_top_l8,exceptions,3
ste_top_l8,hold_slack_ns,0.068278
ste_top_l8,period_ns,8.333
ste_top_l8,power_mw,137.358
ste_top_l8,setup_slack_ns,0.212755
ste_top_l8,synth_cells,10443
ste_top_l8,timed_endpoints,17024
ste_top_l8,wire_length_um,2.23111e+06
ste_top_l8_eco2,bench_kernel_cycles,64
ste_top_l8_eco2,bench_workload_from_ns,73535
ste_top_l8_eco2,bench_workload_to_ns,278326
ste_top_l8_eco2,cell_area_um2,367104
ste_top_l8_eco2,core_area_um2,7.06339e+06
ste_top_l8_eco2,die_area_um2,7.09078e+06
ste_top_l8_eco2,excepted_endpoints,0
ste_top_l8_eco2,exceptions,3
ste_top_l8_eco2,hold_slack_ns,0.068228
ste_top_l8_eco2,period_ns,8.333
ste_top_l8_eco2,power_mw,137.359
ste_top_l8_eco2,setup_slack_ns,0.212755
ste_top_l8_eco2,synth_cells,10438
ste_top_l8_eco2,timed_endpoints,17026
ste_top_l8_eco2,wire_length_um,2.23351e+06
ste_top_l8_eco3,bench_kernel_cycles,64
ste_top_l8_eco3,bench_workload_from_ns,73535
ste_top_l8_eco3,bench_workload_to_ns,278326
ste_top_l8_eco3,cell_area_um2,367104
ste_top_l8_eco3,core_area_um2,7.06339e+06
ste_top_l8_eco3,die_area_um2,7.09078e+06
ste_top_l8_eco3,excepted_endpoints,0
ste_top_l8_eco3,exceptions,3
ste_top_l8_eco3,hold_slack_ns,0.068228
ste_top_l8_eco3,period_ns,8.333
ste_top_l8_eco3,power_mw,137.359
ste_top_l8_eco3,setup_slack_ns,0.212755
ste_top_l8_eco3,synth_cells,10463
ste_top_l8_eco3,timed_endpoints,17026
ste_top_l8_eco3,wire_length_um,2.23371e+06
ste_track,bench_kernel_cycles,88
ste_track,bench_workload_from_ns,99067
ste_track,bench_workload_to_ns,380656
ste_track,cell_area_um2,365785
ste_track,core_area_um2,1.00049e+06
ste_track,die_area_um2,1.00802e+06
ste_track,excepted_endpoints,0
ste_track,exceptions,3
ste_track,hold_slack_ns,0.122104
ste_track,period_ns,8.333
ste_track,power_mw,24.0405
ste_track,setup_slack_ns,0.65835
ste_track,synth_cells,16755
ste_track,timed_endpoints,16776
ste_track,wire_length_um,848443
ste_track_l8,bench_kernel_cycles,64
ste_track_l8,bench_workload_from_ns,73535
ste_track_l8,bench_workload_to_ns,278326
ste_track_l8,cell_area_um2,414734
ste_track_l8,core_area_um2,1.08723e+06
ste_track_l8,die_area_um2,1.09514e+06
ste_track_l8,excepted_endpoints,0
ste_track_l8,exceptions,3
ste_track_l8,hold_slack_ns,0.072703
ste_track_l8,period_ns,8.333
ste_track_l8,power_mw,29.6598
ste_track_l8,setup_slack_ns,0.621496
ste_track_l8,synth_cells,18940
ste_track_l8,timed_endpoints,17979
ste_track_l8,wire_length_um,993041
ste_track_l8_eco3,bench_kernel_cycles,64
ste_track_l8_eco3,bench_workload_from_ns,73535
ste_track_l8_eco3,bench_workload_to_ns,278326
ste_track_l8_eco3,cell_area_um2,414734
ste_track_l8_eco3,core_area_um2,1.08723e+06
ste_track_l8_eco3,die_area_um2,1.09514e+06
ste_track_l8_eco3,excepted_endpoints,0
ste_track_l8_eco3,exceptions,3
ste_track_l8_eco3,hold_slack_ns,0.072693
ste_track_l8_eco3,period_ns,8.333
ste_track_l8_eco3,power_mw,29.6599
ste_track_l8_eco3,setup_slack_ns,0.620179
ste_track_l8_eco3,synth_cells,18894
ste_track_l8_eco3,timed_endpoints,17979
ste_track_l8_eco3,wire_length_um,993179
