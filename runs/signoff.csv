name,figure,value
l2c_bank,bench_cycles,12843
l2c_bank,bench_hit_bytes_per_cycle,64
l2c_bank,bench_hit_latency_cycles,10
l2c_bank,cell_area_um2,12739.3
l2c_bank,core_area_um2,40092.4
l2c_bank,die_area_um2,41841.1
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,-0.019273
l2c_bank,period_ns,0.943
l2c_bank,power_mw,55.8616
l2c_bank,setup_slack_ns,-0.094845
l2c_bank,synth_cells,66705
l2c_bank,timed_endpoints,63868
l2c_bank,wire_length_um,1.03385e+06
