name,figure,value
ide_slice,bench_cycles,28398
ide_slice,bench_egress_stall_cycles,2338
ide_slice,bench_offered_beat_pct,25
ide_slice,bench_power_from_ns,20028.2
ide_slice,bench_power_to_ns,24208.2
ide_slice,bench_throughput_pct,100
ide_slice,cell_area_um2,17820.7
ide_slice,core_area_um2,50960
ide_slice,die_area_um2,52970.9
ide_slice,excepted_endpoints,208
ide_slice,exceptions,10
ide_slice,hold_slack_ns,0.001266
ide_slice,max_delays_ns,0.943
ide_slice,period_ns,0.943
ide_slice,power_mw,72.5531
ide_slice,setup_slack_ns,0.066639
ide_slice,synth_cells,92304
ide_slice,timed_endpoints,105560
ide_slice,wire_length_um,1.13318e+06
ide_slice_1200,bench_cycles,31221
ide_slice_1200,bench_egress_stall_cycles,2664
ide_slice_1200,bench_offered_beat_pct,25
ide_slice_1200,bench_power_from_ns,19738.2
ide_slice_1200,bench_power_to_ns,23538.2
ide_slice_1200,bench_throughput_pct,100
ide_slice_1200,cell_area_um2,17820.7
ide_slice_1200,core_area_um2,50960
ide_slice_1200,die_area_um2,52970.9
ide_slice_1200,excepted_endpoints,208
ide_slice_1200,exceptions,10
ide_slice_1200,hold_slack_ns,0.001266
ide_slice_1200,max_delays_ns,0.833
ide_slice_1200,period_ns,0.833
ide_slice_1200,power_mw,81.8954
ide_slice_1200,setup_slack_ns,0.006817
ide_slice_1200,synth_cells,92304
ide_slice_1200,timed_endpoints,105560
ide_slice_1200,wire_length_um,1.13318e+06
ide_slice_eco,bench_cycles,28398
ide_slice_eco,bench_egress_stall_cycles,2338
ide_slice_eco,bench_offered_beat_pct,25
ide_slice_eco,bench_power_from_ns,20028.2
ide_slice_eco,bench_power_to_ns,24208.2
ide_slice_eco,bench_throughput_pct,100
ide_slice_eco,cell_area_um2,17649.1
ide_slice_eco,core_area_um2,50960
ide_slice_eco,die_area_um2,52970.9
ide_slice_eco,excepted_endpoints,208
ide_slice_eco,exceptions,10
ide_slice_eco,hold_slack_ns,0.002269
ide_slice_eco,max_delays_ns,0.943
ide_slice_eco,period_ns,0.943
ide_slice_eco,power_mw,72.7131
ide_slice_eco,setup_slack_ns,0.01754
ide_slice_eco,synth_cells,91501
ide_slice_eco,timed_endpoints,105316
ide_slice_eco,wire_length_um,1.08041e+06
