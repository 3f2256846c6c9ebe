name,figure,value
mpt_top,bench_activity_end_ns,263328
mpt_top,bench_activity_start_ns,158050
mpt_top,bench_error_latency_cycles,345
mpt_top,bench_samples_per_cycle,1
mpt_top,cell_area_um2,1.18445e+06
mpt_top,core_area_um2,6.273e+06
mpt_top,die_area_um2,6.37885e+06
mpt_top,die_aspect,1.49399
mpt_top,excepted_endpoints,3176
mpt_top,exceptions,38
mpt_top,hold_slack_ns,0.100652
mpt_top,max_delays_ns,88.333
mpt_top,period_ns,8.333
mpt_top,power_mw,502.611
mpt_top,setup_slack_ns,0.04985
mpt_top,synth_cells,79224
mpt_top,timed_endpoints,118793
mpt_top,wire_length_um,4.83881e+06
