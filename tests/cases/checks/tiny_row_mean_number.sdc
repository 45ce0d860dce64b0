# ==========================================================================
# tiny_row_mean_number.sdc   Row constraints with a mean arrival as a number
# ==========================================================================

create_clock -name clk -period 8.333 [get_ports clk]

# Row ports
source /opt/signoff/sdc.tcl
set_input_delay -clock clk [expr {[mean_clock_arrival clk] + 3.0}] [get_ports {cell_in_*}]
