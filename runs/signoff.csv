name,figure,value
l2_slice,bench_hit_bytes_per_cycle,32
l2_slice,bench_hit_latency_cycles,7
l2_slice,cell_area_um2,17363.4
l2_slice,core_area_um2,114737
l2_slice,die_area_um2,117860
l2_slice,die_aspect,1.98272
l2_slice,excepted_endpoints,188
l2_slice,exceptions,18
l2_slice,hold_slack_ns,0.001546
l2_slice,max_delays_ns,0.943
l2_slice,period_ns,0.943
l2_slice,power_mw,131.383
l2_slice,setup_slack_ns,0.006938
l2_slice,synth_cells,95794
l2_slice,timed_endpoints,102338
l2_slice,wire_length_um,1.60817e+06
