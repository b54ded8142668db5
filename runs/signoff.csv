name,figure,value
elko_mic,bench_cycles_per_pixel,4
elko_mic,bench_engine_columns,7
elko_mic,bench_hist_cycles_per_beat,1
elko_mic,bench_idle_end_ns,33878.7
elko_mic,bench_idle_start_ns,13878.7
elko_mic,bench_rebuild_cycles,952
elko_mic,bench_rebuild_end_ns,66664
elko_mic,bench_rebuild_start_ns,5551.1
elko_mic,bench_workload_end_ns,57410.5
elko_mic,bench_workload_start_ns,20496.6
elko_mic,cell_area_um2,2.4637e+06
elko_mic,core_area_um2,6.05357e+06
elko_mic,die_area_um2,6.27334e+06
elko_mic,excepted_endpoints,786
elko_mic,exceptions,20
elko_mic,hold_slack_ns,0.065193
elko_mic,max_delays_ns,157.692
elko_mic,period_ns,7.692
elko_mic,power_mw,148.28
elko_mic,rebuild_budget_ratio,1.07553
elko_mic,setup_slack_ns,0.348771
elko_mic,synth_cells,106956
elko_mic,timed_endpoints,174317
elko_mic,wire_length_um,9.17487e+06
