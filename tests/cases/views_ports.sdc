set_load -pin_load 0.0100 [get_ports {map_in_ready}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
