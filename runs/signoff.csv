name,figure,value
aloe_dms,bench_cycles,46139
aloe_dms,bench_latency_extra_cycles,19
aloe_dms,bench_pixels_per_cycle,2
aloe_dms,cell_area_um2,1.92235e+06
aloe_dms,core_area_um2,3.79988e+06
aloe_dms,die_area_um2,3.96844e+06
aloe_dms,excepted_endpoints,668
aloe_dms,exceptions,13
aloe_dms,hold_slack_ns,0.089221
aloe_dms,max_delays_ns,7.936
aloe_dms,period_ns,7.936
aloe_dms,power_mw,110.172
aloe_dms,setup_slack_ns,0.891851
aloe_dms,synth_cells,83097
aloe_dms,timed_endpoints,66652
aloe_dms,wire_length_um,6.0539e+06
aloe_dms_151mhz,bench_cycles,46263
aloe_dms_151mhz,bench_latency_extra_cycles,19
aloe_dms_151mhz,bench_pixels_per_cycle,2
aloe_dms_151mhz,cell_area_um2,1.97622e+06
aloe_dms_151mhz,core_area_um2,3.79988e+06
aloe_dms_151mhz,die_area_um2,3.96844e+06
aloe_dms_151mhz,excepted_endpoints,668
aloe_dms_151mhz,exceptions,13
aloe_dms_151mhz,hold_slack_ns,0.113034
aloe_dms_151mhz,max_delays_ns,6.613
aloe_dms_151mhz,period_ns,6.613
aloe_dms_151mhz,power_mw,135.05
aloe_dms_151mhz,setup_slack_ns,0.18142
aloe_dms_151mhz,synth_cells,85376
aloe_dms_151mhz,timed_endpoints,66652
aloe_dms_151mhz,wire_length_um,6.2947e+06
aloe_dms_151mhz_eco1,bench_cycles,46263
aloe_dms_151mhz_eco1,bench_latency_extra_cycles,19
aloe_dms_151mhz_eco1,bench_pixels_per_cycle,2
aloe_dms_151mhz_eco1,cell_area_um2,1.95975e+06
aloe_dms_151mhz_eco1,core_area_um2,3.79988e+06
aloe_dms_151mhz_eco1,die_area_um2,3.96844e+06
aloe_dms_151mhz_eco1,excepted_endpoints,668
aloe_dms_151mhz_eco1,exceptions,13
aloe_dms_151mhz_eco1,hold_slack_ns,0.104724
aloe_dms_151mhz_eco1,max_delays_ns,6.613
aloe_dms_151mhz_eco1,period_ns,6.613
aloe_dms_151mhz_eco1,power_mw,131.791
aloe_dms_151mhz_eco1,setup_slack_ns,0.396639
aloe_dms_151mhz_eco1,synth_cells,85416
aloe_dms_151mhz_eco1,timed_endpoints,66644
aloe_dms_151mhz_eco1,wire_length_um,6.11066e+06
aloe_dms_eco1,bench_cycles,46139
aloe_dms_eco1,bench_latency_extra_cycles,19
aloe_dms_eco1,bench_pixels_per_cycle,2
aloe_dms_eco1,cell_area_um2,1.92869e+06
aloe_dms_eco1,core_area_um2,3.79988e+06
aloe_dms_eco1,die_area_um2,3.96844e+06
aloe_dms_eco1,excepted_endpoints,668
aloe_dms_eco1,exceptions,13
aloe_dms_eco1,hold_slack_ns,0.105501
aloe_dms_eco1,max_delays_ns,7.936
aloe_dms_eco1,period_ns,7.936
aloe_dms_eco1,power_mw,110.324
aloe_dms_eco1,setup_slack_ns,0.595584
aloe_dms_eco1,synth_cells,82724
aloe_dms_eco1,timed_endpoints,66644
aloe_dms_eco1,wire_length_um,6.14132e+06
