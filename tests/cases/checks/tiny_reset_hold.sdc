# ==========================================================================
# tiny_reset_hold.sdc   Reset block with a hold margin beyond its paths
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 3.0 [get_clocks clk]

set_input_delay 1.0 -clock clk [get_ports {rst_n en d*}]
set_load 0.01 [get_ports q]
