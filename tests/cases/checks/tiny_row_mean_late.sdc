# ==========================================================================
# tiny_row_mean_late.sdc   Mean-arrival row constraints with no setup time
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Row ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 8.3 [get_ports {cell_in_* credit_in* rst_n scan_en}]
set_output_delay {*}$outside 3.0 [get_ports {cell_out_* credit_out*}]
set_load 0.01 [all_outputs]
