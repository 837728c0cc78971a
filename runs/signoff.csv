name,figure,value
rpo_strip,bench_frame_cycles,1088
rpo_strip,bench_solve_latency_cycles,1068
rpo_strip,cell_area_um2,373289
rpo_strip,core_area_um2,1.19699e+06
rpo_strip,die_area_um2,1.2144e+06
rpo_strip,excepted_endpoints,0
rpo_strip,exceptions,4
rpo_strip,hold_slack_ns,0.084926
rpo_strip,period_ns,7.407
rpo_strip,power_mw,31.0454
rpo_strip,setup_slack_ns,0.634515
rpo_strip,synth_cells,18864
rpo_strip,timed_endpoints,15659
rpo_strip,wire_length_um,1.28268e+06
rpo_top,bench_frame_cycles,1088
rpo_top,bench_solve_latency_cycles,1068
rpo_top,cell_area_um2,571445
rpo_top,core_area_um2,1.07514e+06
rpo_top,die_area_um2,6.39346e+06
rpo_top,excepted_endpoints,0
rpo_top,exceptions,4
rpo_top,hold_slack_ns,0.012955
rpo_top,period_ns,7.407
rpo_top,power_mw,164.36
rpo_top,setup_slack_ns,0.348366
rpo_top,synth_cells,23835
rpo_top,timed_endpoints,22556
rpo_top,wire_length_um,3.19879e+06
