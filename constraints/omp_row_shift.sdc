# ==========================================================================
# omp_row_shift.sdc   Scan shift mode constraints of omp_row
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives clk and hclk of all four instances from one 25 MHz
# source, so both clocks share one waveform and are timed together.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.6  [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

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

# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set fabric_out [get_ports ahb*_* -filter "direction == output"]
set_load 0.010 [all_outputs]
set_load 0.020 $fabric_out

set_max_fanout 8 [current_design]

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set compute_edge [at_mean_arrival clk]
set fabric_edge  [at_mean_arrival hclk]

set fabric_in   [get_ports {ahb*_* hresetn} -filter "direction == input"]
set compute_in  [delete_from_list [all_inputs -no_clocks] $fabric_in]
set compute_out [delete_from_list [all_outputs] $fabric_out]

set_input_delay  {*}$compute_edge -max 10.0 $compute_in
set_input_delay  {*}$compute_edge -min 0.0  $compute_in
set_output_delay {*}$compute_edge -max 10.0 $compute_out
set_output_delay {*}$compute_edge -min 0.0  $compute_out
set_input_delay  {*}$fabric_edge  -max 10.0 $fabric_in
set_input_delay  {*}$fabric_edge  -min 0.0  $fabric_in
set_output_delay {*}$fabric_edge  -max 10.0 $fabric_out
set_output_delay {*}$fabric_edge  -min 0.0  $fabric_out
