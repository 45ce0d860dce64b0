# ==========================================================================
# eco.tcl   Change script applied to the routed database
# ==========================================================================

source flow/common.tcl

# The change itself is the ECO's own script, which names cells and nets of
# the routed netlist and edits them with database or repair commands.
if {![info exists ::env(ECO_SCRIPT)] || ![file exists $::env(ECO_SCRIPT)]} {
    error "ECO_SCRIPT names no change script"
}

open_stage route
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# --------------------------------------------------------------------------
# Change
# --------------------------------------------------------------------------

global_route -start_incremental
remove_fillers
source $::env(ECO_SCRIPT)
global_connect
detailed_placement
filler_placement $fill_cells
check_placement -verbose

# --------------------------------------------------------------------------
# Incremental routing and timing
# --------------------------------------------------------------------------

global_route -end_incremental -allow_congestion
detailed_route \
    -output_drc $build_dir/eco_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64
report_drc_count $build_dir/eco_drc.summary $build_dir/eco_violations.rpt

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_stage eco

run_hook eco
save_stage eco
