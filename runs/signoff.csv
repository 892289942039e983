name,figure,value
snb,bench_read_cycles_per_line,2
snb,bench_write_cycles_per_line,1.999
snb,bench_write_cycles_per_line_b63,2.61
snb,bench_write_cycles_per_line_hold63,2
snb,bench_write_tracker_hold_cycles,63.67
snb,cell_area_um2,12964.4
snb,core_area_um2,33032.4
snb,die_area_um2,34721.4
snb,excepted_endpoints,244
snb,exceptions,19
snb,hold_slack_ns,0.003737
snb,max_delays_ns,0.8
snb,period_ns,1
snb,power_mw,189.848
snb,setup_slack_ns,0.019287
snb,synth_cells,82409
snb,timed_endpoints,98004
snb,wire_length_um,635270
