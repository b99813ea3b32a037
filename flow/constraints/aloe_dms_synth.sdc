# synthesis alone: the macros' clock leads their capture registers once the
# tree stands, and layout adds wire and repair that the estimate leaves out
set_clock_latency -1.25 [get_pins -hierarchical */A_CLK]
set_clock_uncertainty -setup 0.6 [get_clocks pix_clk]
