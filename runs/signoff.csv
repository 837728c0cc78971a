name,figure,value
rpo_strip,bench_frame_cycles,1088
rpo_strip,bench_solve_latency_cycles,1068
rpo_strip,cell_area_um2,321203
rpo_strip,core_area_um2,1.15625e+06
rpo_strip,die_area_um2,1.17329e+06
rpo_strip,excepted_endpoints,0
rpo_strip,exceptions,4
rpo_strip,hold_slack_ns,0.090697
rpo_strip,period_ns,7.407
rpo_strip,power_mw,30.0476
rpo_strip,setup_slack_ns,0.92605
rpo_strip,synth_cells,15129
rpo_strip,timed_endpoints,14376
rpo_strip,wire_length_um,1.08362e+06
rpo_top,bench_frame_cycles,1088
rpo_top,bench_solve_latency_cycles,1068
rpo_top,cell_area_um2,622952
rpo_top,core_area_um2,1.19925e+06
rpo_top,die_area_um2,6.28578e+06
rpo_top,excepted_endpoints,0
rpo_top,exceptions,4
rpo_top,hold_slack_ns,0.077815
rpo_top,period_ns,7.407
rpo_top,power_mw,161.346
rpo_top,setup_slack_ns,0.594945
rpo_top,synth_cells,23893
rpo_top,timed_endpoints,22561
rpo_top,wire_length_um,3.21629e+06
rpo_top-eco1,bench_frame_cycles,1088
rpo_top-eco1,bench_solve_latency_cycles,1068
rpo_top-eco1,cell_area_um2,576457
rpo_top-eco1,core_area_um2,1.02138e+06
rpo_top-eco1,die_area_um2,6.39346e+06
rpo_top-eco1,excepted_endpoints,0
rpo_top-eco1,exceptions,4
rpo_top-eco1,hold_slack_ns,0.020902
rpo_top-eco1,period_ns,7.407
rpo_top-eco1,power_mw,163.754
rpo_top-eco1,setup_slack_ns,0.247617
rpo_top-eco1,synth_cells,23835
rpo_top-eco1,timed_endpoints,22556
rpo_top-eco1,wire_length_um,3.1952e+06
