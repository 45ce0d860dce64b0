# ==========================================================================
# hold_shift.tcl   Hold repair of omp in scan shift
# ==========================================================================

source flow/common.tcl
open_stage cts

# In shift both clocks share one source, so the functional crossings from
# hclk to clk get a hold check that the functional mode leaves out. Their
# misses are padded here, in a session with the shift constraints alone.
set ::clock_tree_built 1
read_constraints shift
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts_shift
save_stage cts_shift
