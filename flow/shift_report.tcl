# ==========================================================================
# shift_report.tcl   Scan shift timing of the routed omp
# ==========================================================================

source flow/common.tcl
open_stage final
set ::clock_tree_built 1
read_constraints shift
read_spef $build_dir/final.spef

report_stage final_shift
write_sdc -no_timestamp $build_dir/final_shift.sdc
