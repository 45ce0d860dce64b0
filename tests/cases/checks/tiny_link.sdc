# ==========================================================================
# tiny_link.sdc   Constraints of one link block
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Neighbour ports
set neighbour_inputs [get_ports {cell_in_* credit_in*}]
set neighbour_outputs [get_ports {cell_out_* credit_out*}]
set_input_delay 5.08 -clock clk $neighbour_inputs
set_output_delay 5.08 -clock clk $neighbour_outputs
set_load 0.01 $neighbour_outputs

# Static inputs
set_input_delay 1.0 -clock clk [get_ports {rst_n scan_en}]
