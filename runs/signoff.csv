name,figure,value
mrl_slice,bench_latency_cycles,25
mrl_slice,bench_lookups,1993
mrl_slice,bench_table_writes,39
mrl_slice,bench_window_cycles,2032
mrl_slice,cell_area_um2,1672.6
mrl_slice,core_area_um2,35630.9
mrl_slice,die_area_um2,36452
mrl_slice,excepted_endpoints,0
mrl_slice,exceptions,4
mrl_slice,hold_slack_ns,0.007673
mrl_slice,period_ns,1
mrl_slice,power_mw,93.7439
mrl_slice,setup_slack_ns,0.039267
mrl_slice,synth_cells,7799
mrl_slice,timed_endpoints,12908
mrl_slice,wire_length_um,163434
mrl_slice_1100,bench_latency_cycles,25
mrl_slice_1100,bench_lookups,2002
mrl_slice_1100,bench_table_writes,37
mrl_slice_1100,bench_window_cycles,2039
mrl_slice_1100,cell_area_um2,1683.3
mrl_slice_1100,core_area_um2,35630.9
mrl_slice_1100,die_area_um2,36452
mrl_slice_1100,excepted_endpoints,0
mrl_slice_1100,exceptions,4
mrl_slice_1100,hold_slack_ns,0.001347
mrl_slice_1100,period_ns,0.909
mrl_slice_1100,power_mw,102.838
mrl_slice_1100,setup_slack_ns,0.003882
mrl_slice_1100,synth_cells,7799
mrl_slice_1100,timed_endpoints,12910
mrl_slice_1100,wire_length_um,163662
mrl_slice_eco,bench_eco_cycles,2807
mrl_slice_eco,bench_eco_lookups,2783
mrl_slice_eco,bench_eco_rate,991
mrl_slice_eco,bench_eco_stalls,10
mrl_slice_eco,bench_eco_write_slots,14
mrl_slice_eco,bench_eco_writes,66
mrl_slice_eco,cell_area_um2,1673.74
mrl_slice_eco,core_area_um2,35630.9
mrl_slice_eco,die_area_um2,36452
mrl_slice_eco,eco_lookup_rate,0.99145
mrl_slice_eco,excepted_endpoints,0
mrl_slice_eco,exceptions,4
mrl_slice_eco,hold_slack_ns,0.007695
mrl_slice_eco,period_ns,1
mrl_slice_eco,power_mw,93.6689
mrl_slice_eco,setup_slack_ns,0.000516
mrl_slice_eco,synth_cells,7872
mrl_slice_eco,timed_endpoints,12888
mrl_slice_eco,wire_length_um,164596
mrl_top,bench_latency_cycles,25
mrl_top,bench_lookups,1993
mrl_top,bench_table_writes,39
mrl_top,bench_window_cycles,2032
mrl_top,cell_area_um2,1019.73
mrl_top,core_area_um2,318396
mrl_top,die_area_um2,320963
mrl_top,excepted_endpoints,814
mrl_top,exceptions,12
mrl_top,hold_slack_ns,0.009822
mrl_top,lookup_slot_use,1
mrl_top,max_delays_ns,15
mrl_top,period_ns,1
mrl_top,power_mw,752.249
mrl_top,setup_slack_ns,0.124296
mrl_top,synth_cells,4080
mrl_top,timed_endpoints,9674
mrl_top,wire_length_um,125854
mrl_top_1100,bench_latency_cycles,25
mrl_top_1100,bench_lookups,2002
mrl_top_1100,bench_table_writes,37
mrl_top_1100,bench_window_cycles,2039
mrl_top_1100,cell_area_um2,1023.21
mrl_top_1100,core_area_um2,318396
mrl_top_1100,die_area_um2,320963
mrl_top_1100,excepted_endpoints,814
mrl_top_1100,exceptions,12
mrl_top_1100,hold_slack_ns,0.014418
mrl_top_1100,lookup_slot_use,1
mrl_top_1100,max_delays_ns,14.909
mrl_top_1100,period_ns,0.909
mrl_top_1100,power_mw,825.191
mrl_top_1100,setup_slack_ns,0.02633
mrl_top_1100,synth_cells,4080
mrl_top_1100,timed_endpoints,9682
mrl_top_1100,wire_length_um,124906
mrl_top_eco,bench_eco_cycles,2807
mrl_top_eco,bench_eco_lookups,2783
mrl_top_eco,bench_eco_rate,991
mrl_top_eco,bench_eco_stalls,10
mrl_top_eco,bench_eco_write_slots,14
mrl_top_eco,bench_eco_writes,66
mrl_top_eco,bench_latency_cycles,25
mrl_top_eco,bench_lookups,1974
mrl_top_eco,bench_table_writes,44
mrl_top_eco,bench_window_cycles,2000
mrl_top_eco,cell_area_um2,1025.76
mrl_top_eco,core_area_um2,318396
mrl_top_eco,die_area_um2,320963
mrl_top_eco,eco_lookup_rate,0.99145
mrl_top_eco,excepted_endpoints,814
mrl_top_eco,exceptions,12
mrl_top_eco,hold_slack_ns,0.015415
mrl_top_eco,lookup_slot_use,1.009
mrl_top_eco,max_delays_ns,15
mrl_top_eco,period_ns,1
mrl_top_eco,power_mw,751.661
mrl_top_eco,setup_slack_ns,0.086479
mrl_top_eco,synth_cells,4050
mrl_top_eco,timed_endpoints,9668
mrl_top_eco,wire_length_um,127407
mrl_top_metal,bench_latency_cycles,25
mrl_top_metal,bench_lookups,1993
mrl_top_metal,bench_table_writes,39
mrl_top_metal,bench_window_cycles,2032
mrl_top_metal,cell_area_um2,1019.81
mrl_top_metal,core_area_um2,318396
mrl_top_metal,die_area_um2,320963
mrl_top_metal,excepted_endpoints,814
mrl_top_metal,exceptions,12
mrl_top_metal,hold_slack_ns,0.009825
mrl_top_metal,lookup_slot_use,1
mrl_top_metal,max_delays_ns,15
mrl_top_metal,period_ns,1
mrl_top_metal,power_mw,752.25
mrl_top_metal,setup_slack_ns,0.065686
mrl_top_metal,synth_cells,4008
mrl_top_metal,timed_endpoints,9674
mrl_top_metal,wire_length_um,126310
