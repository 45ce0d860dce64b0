# ==========================================================================
# place.tcl   Electrical repair and legal placement of omp
# ==========================================================================

source flow/common.tcl
open_stage gpl
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Buffer trees
# --------------------------------------------------------------------------

# scan_en is held constant in the functional SDC, so its tree is built with
# the shift constraints loaded, where it switches.
read_sdc constraints/omp_shift.sdc
repair_design
read_constraints func
repair_design

# --------------------------------------------------------------------------
# Legal placement and timing
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

run_hook place
estimate_parasitics -placement
report_stage place
save_stage place
