# ==========================================================================
# final.tcl   Extracted timing and views of omp_row
# ==========================================================================

source flow/row/common.tcl
open_stage route
set ::clock_tree_built 1
read_constraints func

check_placement -verbose
check_diodes final

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

# The timer sees the extracted wires only once the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
