name,figure,value
snb,bench_read_cycles_per_line,2
snb,bench_write_cycles_per_line,1.999
snb,bench_write_cycles_per_line_b63,2.61
snb,cell_area_um2,12021.7
snb,core_area_um2,33032.4
snb,die_area_um2,34721.4
snb,excepted_endpoints,224
snb,exceptions,17
snb,hold_slack_ns,-0.009384
snb,max_delays_ns,0.8
snb,period_ns,1
snb,power_mw,186.026
snb,setup_slack_ns,-0.044269
snb,synth_cells,78493
snb,timed_endpoints,92127
snb,wire_length_um,574798
