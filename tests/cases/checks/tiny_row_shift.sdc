# ==========================================================================
# tiny_row_shift.sdc   Scan shift constraints of two abutted link blocks
# ==========================================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Every clock gate is held open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Row ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 10.0 [get_ports {cell_in_* credit_in* rst_n}]
set_output_delay {*}$outside 10.0 [get_ports {cell_out_* credit_out*}]
set_load 0.01 [all_outputs]
