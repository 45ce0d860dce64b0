# ==========================================================================
# tiny_row.sdc   Constraints of two abutted link blocks
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Row ports
set row_inputs [get_ports {cell_in_* credit_in* rst_n scan_en}]
set row_outputs [get_ports {cell_out_* credit_out*}]
set_input_delay 3.0 -clock clk $row_inputs
set_output_delay 3.0 -clock clk $row_outputs
set_load 0.01 $row_outputs
