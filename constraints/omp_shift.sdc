# ==========================================================================
# omp_shift.sdc   Scan shift mode constraints of omp
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives clk and hclk from one 25 MHz source, so both clocks
# share one waveform and are timed against each other.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.6  [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/omp_electrical.sdc

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set compute_edge [at_mean_arrival clk]
set fabric_edge  [at_mean_arrival hclk]

set fabric_in  [get_ports {ahb_* hresetn} -filter "direction == input"]
set fabric_out [get_ports ahb_* -filter "direction == output"]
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
