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
# SRAM clock pins
# --------------------------------------------------------------------------

# The builder's macro branches reach the six SRAM clock pins about 0.25 ns
# ahead of the earliest register, and they alone set the skew. The earliest
# such pin gets one more buffer in front of it until the spread over all
# sinks is within the target, at the cost of the same time on each SRAM's
# read path.
estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late  1.0
for {set round 0} {$round < 18} {incr round} {
    lassign [clock_extremes] earliest early_pin latest late_pin -
    if {$latest - $earliest <= $sram_clock_skew || ![string match */A_CLK $early_pin]} {
        break
    }
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $early_pin] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    estimate_parasitics -placement
}
puts "SRAM clock pins: $round buffers, spread [format %.3f [expr {$latest - $earliest}]] ns, earliest $early_pin"
source constraints/omp_electrical.sdc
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
