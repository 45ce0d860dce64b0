# ==========================================================================
# omp_row_func.sdc   Functional mode constraints of omp_row
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period 7.5   [get_ports clk]
create_clock -name hclk -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift is held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode is a scan strap of the tester and stays low in functional use.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set bus_out [get_ports {ahb*_hrdata* ahb*_hreadyout ahb*_hresp}]
set_load 0.010 [all_outputs]
set_load 0.020 $bus_out

set_max_fanout 8 [current_design]

# --------------------------------------------------------------------------
# Neighbour ports (clk)
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set compute_edge [at_mean_arrival clk]
set fabric_edge  [at_mean_arrival hclk]

# The row's bus ports keep the block's budget, 7.5 - 0.25 - 3.0 = 4.25 ns
# outside, so that the dispatcher keeps 3.0 ns of the period.
set neighbour_in  [get_ports {cell_in_* res_in_* credit_in*}]
set neighbour_out [get_ports {cell_out_* res_out_* credit_out*}]

set_input_delay  {*}$compute_edge -max 4.25 $neighbour_in
set_input_delay  {*}$compute_edge -min 0.0  $neighbour_in
set_output_delay {*}$compute_edge -max 4.25 $neighbour_out
set_output_delay {*}$compute_edge -min 0.0  $neighbour_out

# --------------------------------------------------------------------------
# AHB-Lite ports (hclk)
# --------------------------------------------------------------------------

set bus_in [get_ports {ahb*_hsel ahb*_haddr* ahb*_htrans* ahb*_hwrite ahb*_hsize* ahb*_hwdata* ahb*_hready}]

set_input_delay  {*}$fabric_edge -max 11.0 $bus_in
set_input_delay  {*}$fabric_edge -min 0.0  $bus_in
set_output_delay {*}$fabric_edge -max 11.0 $bus_out
set_output_delay {*}$fabric_edge -min 0.0  $bus_out

# --------------------------------------------------------------------------
# Resets and scan ports
# --------------------------------------------------------------------------

set compute_misc [get_ports {rst_n scan_in* test_mode scan_en}]
set_input_delay  {*}$compute_edge -max 3.0 $compute_misc
set_input_delay  {*}$compute_edge -min 0.0 $compute_misc
set_input_delay  {*}$fabric_edge  -max 3.0 [get_ports hresetn]
set_input_delay  {*}$fabric_edge  -min 0.0 [get_ports hresetn]
set_output_delay {*}$compute_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$compute_edge -min 0.0 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Crossings between clk and hclk
# --------------------------------------------------------------------------

# Each reset also reaches the other clock's synchronizer inside every
# instance, so one period of the receiving clock bounds that path.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The compute reset reaches the fabric side's synchronizer in the same way.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists from clk to the asynchronous hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
