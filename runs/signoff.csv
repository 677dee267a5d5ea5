name,figure,value
ide_slice,bench_cycles,28398
ide_slice,bench_egress_stall_cycles,2338
ide_slice,bench_offered_beat_pct,25
ide_slice,bench_power_from_ns,20028.2
ide_slice,bench_power_to_ns,24208.2
ide_slice,bench_throughput_pct,100
ide_slice,cell_area_um2,18129.3
ide_slice,core_area_um2,50732
ide_slice,die_area_um2,52737.5
ide_slice,excepted_endpoints,528
ide_slice,exceptions,10
ide_slice,hold_slack_ns,0.003376
ide_slice,max_delays_ns,0.943
ide_slice,period_ns,0.943
ide_slice,power_mw,100.795
ide_slice,setup_slack_ns,0.033606
ide_slice,synth_cells,91856
ide_slice,timed_endpoints,105294
ide_slice,wire_length_um,1.06444e+06
