name,figure,value
l2c,bench_flush_cycles,4134
l2c,bench_hit_bytes_per_cycle,64
l2c,bench_hit_latency_cycles,7
l2c,cell_area_um2,649699
l2c,core_area_um2,1.0727e+07
l2c,die_area_um2,1.10188e+07
l2c,excepted_endpoints,2160
l2c,exceptions,12
l2c,hold_slack_ns,0.089958
l2c,max_delays_ns,10
l2c,period_ns,10
l2c,power_mw,69.783
l2c,setup_slack_ns,0.227365
l2c,synth_cells,18717
l2c,timed_endpoints,23626
l2c,wire_length_um,9.34232e+06
l2c_bank,bench_flush_cycles,4134
l2c_bank,bench_hit_bytes_per_cycle,64
l2c_bank,bench_hit_latency_cycles,7
l2c_bank,cell_area_um2,421035
l2c_bank,core_area_um2,1.4214e+06
l2c_bank,die_area_um2,1.43082e+06
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.07757
l2c_bank,period_ns,10
l2c_bank,power_mw,13.6598
l2c_bank,setup_slack_ns,0.257843
l2c_bank,synth_cells,13108
l2c_bank,timed_endpoints,17792
l2c_bank,wire_length_um,1.6427e+06
