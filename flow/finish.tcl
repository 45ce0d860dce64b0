# ==========================================================================
# finish.tcl   Final views and timing of omp
# ==========================================================================

source flow/common.tcl
open_stage eco
set ::clock_tree_built 1
read_constraints func

check_placement -verbose

# --------------------------------------------------------------------------
# Design rules of the routed layout
# --------------------------------------------------------------------------

file delete -force $build_dir/final_drc.rpt $build_dir/final_drc.summary
drt::check_drc -output_file $build_dir/final_drc.rpt
report_drc_count $build_dir/final_drc.summary $build_dir/final_drc.rpt
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
if {$antennas != 0} {
    error "$antennas antenna violations in the final layout, see final_antennas.rpt"
}
check_diodes final

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
source flow/clock_report.tcl

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

run_hook finish
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc
