name,figure,value
aloe_dms,bench_cycles,9831
aloe_dms,bench_latency_extra_cycles,19
aloe_dms,bench_pixels_per_cycle,2
aloe_dms,cell_area_um2,1.25108e+06
aloe_dms,core_area_um2,2.93645e+06
aloe_dms,die_area_um2,3.0859e+06
aloe_dms,excepted_endpoints,668
aloe_dms,exceptions,13
aloe_dms,hold_slack_ns,0.033207
aloe_dms,max_delays_ns,7.936
aloe_dms,period_ns,7.936
aloe_dms,power_mw,70.2167
aloe_dms,setup_slack_ns,0.557781
aloe_dms,synth_cells,45124
aloe_dms,timed_endpoints,53684
aloe_dms,wire_length_um,3.53363e+06
