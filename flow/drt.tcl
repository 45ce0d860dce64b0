# ==========================================================================
# drt.tcl   Detailed routing of omp
# ==========================================================================

source flow/common.tcl

# Detailed routing starts only from a global route without overflow, or
# with overflow only against the reserved capacity that the routability
# check, which routes a copy in detail, finds routable. The finish stage
# still stops on any violation that the router leaves.
set summary [open $build_dir/grt.summary]
set grt_figures [read $summary]
close $summary
if {![regexp {overflow (\d+)} $grt_figures -> overflow]} {
    error "no global route overflow in grt.summary: detailed routing is not started"
}
if {$overflow != 0} {
    if {![regexp {routable (\d)} $grt_figures -> routable] || !$routable} {
        error "global route overflow is not zero: detailed routing is not started"
    }
    puts "global route overflow $overflow, found routable: detailed routing starts"
}

open_stage grt
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

global_route -congestion_iterations 50 -allow_congestion
repair_antennas $diode_cell -ratio_margin $antenna_margin

# Fill cells only: the decap cells break rule M1.b, and placed before the
# router they are routed around.
filler_placement $fill_cells
check_placement -verbose

detailed_route \
    -output_drc $build_dir/drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

# The extracted clock tree comes out faster than the placement estimate,
# which moves hold at the SRAM address and data pins by up to 0.2 ns. The
# misses are repaired on extracted parasitics and the new buffers routed
# incrementally. Timing sees extracted wires only through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/route_first.spef
read_spef $build_dir/route_first.spef
report_stage route_first
global_route -start_incremental
remove_fillers
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
input_diodes
detailed_placement
check_diodes route
filler_placement $fill_cells
check_placement -verbose
global_route -end_incremental -allow_congestion
detailed_route \
    -output_drc $build_dir/drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -verbose 1
route_antennas drt_violations.rpt drt_antennas.rpt

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_stage route

run_hook drt
report_drc_count $build_dir/route.summary $build_dir/drt_violations.rpt
save_stage route
