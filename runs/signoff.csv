name,figure,value
aloe_dms,bench_cycles,46139
aloe_dms,bench_latency_extra_cycles,19
aloe_dms,bench_pixels_per_cycle,2
aloe_dms,cell_area_um2,1.86489e+06
aloe_dms,core_area_um2,3.79988e+06
aloe_dms,die_area_um2,3.96844e+06
aloe_dms,excepted_endpoints,668
aloe_dms,exceptions,13
aloe_dms,hold_slack_ns,0.101886
aloe_dms,max_delays_ns,7.936
aloe_dms,period_ns,7.936
aloe_dms,power_mw,113.068
aloe_dms,setup_slack_ns,0.387717
aloe_dms,synth_cells,81933
aloe_dms,timed_endpoints,66644
aloe_dms,wire_length_um,6.00547e+06
