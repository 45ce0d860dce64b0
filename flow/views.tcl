# ==========================================================================
# views.tcl   Timing model and parasitics of omp at one corner
# ==========================================================================

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)
set_thread_count $thread_count

# Each session loads one corner, because with several loaded every model
# takes the slow clock-to-output.
set pvt [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
lassign $pvt cells_pvt sram_pvt
read_liberty $platform_dir/lib/sg13g2_stdcell_$cells_pvt.lib
foreach size $sram_sizes {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_pvt.lib
}

read_db $build_dir/final.odb

# The constraints come without the port driving cell, which would
# otherwise count into every input arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl

# The kit has one rule set, so every corner's parasitics come from it.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final_$corner.spef
read_spef $build_dir/final_$corner.spef

report_checks -path_delay min_max -format full_clock_expanded -digits 3 > $build_dir/views_$corner.rpt

# The model must time its arcs as path timing does, which the router's own
# setting in the views hook makes sure of.
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/views.tcl]} {
    source $::env(FLOW_HOOKS)/views.tcl
}
write_timing_model -library_name omp_$corner -cell_name omp $build_dir/omp_$corner.lib
