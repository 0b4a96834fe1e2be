name,figure,value
vpf_lane,bench_brick_cycles,43.25
vpf_lane,bench_diff_columns,16
vpf_lane,cell_area_um2,12673
vpf_lane,core_area_um2,35424
vpf_lane,die_area_um2,35424
vpf_lane,excepted_endpoints,4504
vpf_lane,exceptions,10
vpf_lane,hold_slack_ns,0.009326
vpf_lane,max_delays_ns,1
vpf_lane,period_ns,1
vpf_lane,power_mw,71.7722
vpf_lane,setup_slack_ns,0.056903
vpf_lane,synth_cells,49570
vpf_lane,timed_endpoints,82498
vpf_lane,wire_length_um,693208
vpf_top,bench_brick_cycles,43.25
vpf_top,bench_diff_columns,16
vpf_top,brick_column_cycles,692
vpf_top,cell_area_um2,12477.8
vpf_top,core_area_um2,379031
vpf_top,die_area_um2,383318
vpf_top,excepted_endpoints,264
vpf_top,exceptions,14
vpf_top,hold_slack_ns,0.011284
vpf_top,max_delays_ns,5.5
vpf_top,period_ns,1
vpf_top,power_mw,621.096
vpf_top,setup_slack_ns,-0.022993
vpf_top,synth_cells,39812
vpf_top,timed_endpoints,66852
vpf_top,wire_length_um,3.2421e+06
