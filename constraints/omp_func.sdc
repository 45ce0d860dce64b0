# ==========================================================================
# omp_func.sdc   Functional mode constraints of omp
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
# Mode
# --------------------------------------------------------------------------

# Scan shift and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode is only a scan-mode strap and must stay low in functional use.
set_case_analysis 0 [get_ports test_mode]

source constraints/omp_electrical.sdc

# --------------------------------------------------------------------------
# Neighbour ports (clk)
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set neighbour_in  [get_ports {cell_in_* res_in_* credit_in*}]
set neighbour_out [get_ports {cell_out_* res_out_* credit_out*}]
set compute_edge  [at_mean_arrival clk]

# 7.5 - 0.25 - 3.0: each abutted side keeps 3.0 ns of the period (speed
# grade of 133.3 MHz).
set_input_delay  {*}$compute_edge -max 4.25 $neighbour_in
set_input_delay  {*}$compute_edge -min 0.0  $neighbour_in
set_output_delay {*}$compute_edge -max 4.25 $neighbour_out
set_output_delay {*}$compute_edge -min 0.0  $neighbour_out

# --------------------------------------------------------------------------
# AHB-Lite ports (hclk)
# --------------------------------------------------------------------------

set bus_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_out [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set fabric_edge [at_mean_arrival hclk]

set_input_delay  {*}$fabric_edge -max 11.0 $bus_in
set_input_delay  {*}$fabric_edge -min 0.0  $bus_in
set_output_delay {*}$fabric_edge -max 11.0 $bus_out
set_output_delay {*}$fabric_edge -min 0.0  $bus_out

# --------------------------------------------------------------------------
# Resets, straps and scan ports
# --------------------------------------------------------------------------

set compute_misc [get_ports {rst_n scan_in* test_mode scan_en}]
set_input_delay  {*}$compute_edge -max 3.0 $compute_misc
set_input_delay  {*}$compute_edge -min 0.0 $compute_misc
set_input_delay  {*}$compute_edge -max 3.0 [get_ports inst_id*]
set_input_delay  {*}$compute_edge -min 0.0 [get_ports inst_id*]
set_input_delay  {*}$fabric_edge  -max 3.0 [get_ports inst_id*] -add_delay
set_input_delay  {*}$fabric_edge  -min 0.0 [get_ports inst_id*] -add_delay
set_input_delay  {*}$fabric_edge  -max 3.0 [get_ports hresetn]
set_input_delay  {*}$fabric_edge  -min 0.0 [get_ports hresetn]
set_output_delay {*}$compute_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$compute_edge -min 0.0 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Crossings between clk and hclk
# --------------------------------------------------------------------------

# Values from hclk reach clk through two-stage synchronizers or as held
# registers sampled after a synchronized request, so one clk period bounds
# their skew, and hold is meaningless between asynchronous clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between the asynchronous hclk and clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Values from clk reach hclk through two-stage synchronizers or as data held
# until the synchronized acknowledge, so one hclk period bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between the asynchronous clk and hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
