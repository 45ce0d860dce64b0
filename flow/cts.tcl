# ==========================================================================
# cts.tcl   Clock trees and repair of omp
# ==========================================================================

source flow/common.tcl
open_stage place
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the leaves too, and the skew bound
# keeps the builder from spending the 0.6 ns cap on useful skew.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $max_skew \
    -balance_levels
repair_clock_nets
run_hook cts_tree
detailed_placement

# --------------------------------------------------------------------------
# Timing with the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read once more.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

run_hook cts
estimate_parasitics -placement
report_stage cts
source flow/clock_report.tcl
save_stage cts
