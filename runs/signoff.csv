name,figure,value
mrl_slice,bench_latency_cycles,25
mrl_slice,bench_lookups,1993
mrl_slice,bench_table_writes,39
mrl_slice,bench_window_cycles,2032
mrl_slice,cell_area_um2,1737.21
mrl_slice,core_area_um2,24188.2
mrl_slice,die_area_um2,24865.3
mrl_slice,excepted_endpoints,0
mrl_slice,exceptions,4
mrl_slice,hold_slack_ns,0.007332
mrl_slice,period_ns,1
mrl_slice,power_mw,93.4193
mrl_slice,setup_slack_ns,0.006213
mrl_slice,synth_cells,7799
mrl_slice,timed_endpoints,12826
mrl_slice,wire_length_um,177887
