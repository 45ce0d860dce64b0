# ==========================================================================
# tiny_reset_short.sdc   Reset block clocked too fast for its memory
# ==========================================================================

create_clock -name clk -period 1.2 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_input_delay 0.3 -clock clk [get_ports {rst_n en d*}]
set_load 0.01 [get_ports q]
