# ==========================================================================
# grt.tcl   Global routing and repair of omp
# ==========================================================================

source flow/common.tcl
open_stage cts_shift
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

file delete -force $build_dir/grt_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
input_diodes
detailed_placement
check_placement -verbose
check_diodes grt_repair

# Route again from the start over the repaired placement and its diodes,
# as the detailed routing stage does, so overflow is judged on what the
# router will see. An incremental route would keep the first route's
# wires, which the diodes' new pins leave over capacity in places.
#
# The router copies the markers of the first route into the report of the
# second one when it stores none of its own, which counted an overflow
# that the second route had cleared. The old markers go first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete -force $build_dir/grt_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $build_dir/grt_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_diodes grt
check_antennas -report_file $build_dir/grt_antennas.rpt

run_hook grt
report_stage grt
source flow/clock_report.tcl
report_routing_overflow $build_dir/grt.summary $build_dir/grt_congestion.rpt
save_stage grt
