name,figure,value
l2c_bank,bench_cycles,12843
l2c_bank,bench_hit_bytes_per_cycle,64
l2c_bank,bench_hit_latency_cycles,10
l2c_bank,cell_area_um2,12241.5
l2c_bank,core_area_um2,40092.4
l2c_bank,die_area_um2,41841.1
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,-0.002066
l2c_bank,period_ns,0.943
l2c_bank,power_mw,58.0468
l2c_bank,setup_slack_ns,-0.002549
l2c_bank,synth_cells,66705
l2c_bank,timed_endpoints,65712
l2c_bank,wire_length_um,1.05188e+06
l2c_slice,bench_cycles,12843
l2c_slice,bench_hit_bytes_per_cycle,64
l2c_slice,bench_hit_latency_cycles,10
l2c_slice,cell_area_um2,9814.51
l2c_slice,core_area_um2,276736
l2c_slice,die_area_um2,281326
l2c_slice,excepted_endpoints,0
l2c_slice,exceptions,2
l2c_slice,hold_slack_ns,-0.004715
l2c_slice,period_ns,0.943
l2c_slice,power_mw,308.245
l2c_slice,setup_slack_ns,-0.197782
l2c_slice,synth_cells,45733
l2c_slice,timed_endpoints,48838
l2c_slice,wire_length_um,2.56719e+06
