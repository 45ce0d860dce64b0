# ==========================================================================
# tiny_row_reference.sdc   Row constraints against an inner reference pin
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]

# Row ports
set_input_delay -clock clk -reference_pin [get_pins u_b0/clk] 3.0 [get_ports {cell_in_*}]
