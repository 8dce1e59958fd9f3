name,figure,value
l2_slice,bench_hit_bytes_per_cycle,32
l2_slice,bench_hit_latency_cycles,7
l2_slice,cell_area_um2,17395.1
l2_slice,core_area_um2,114750
l2_slice,die_area_um2,117873
l2_slice,die_aspect,1.98295
l2_slice,excepted_endpoints,188
l2_slice,exceptions,18
l2_slice,hold_slack_ns,0.002501
l2_slice,max_delays_ns,0.943
l2_slice,period_ns,0.943
l2_slice,power_mw,130.306
l2_slice,setup_slack_ns,0.002642
l2_slice,synth_cells,95768
l2_slice,timed_endpoints,102122
l2_slice,wire_length_um,1.58517e+06
