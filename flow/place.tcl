# ==========================================================================
# place.tcl   Electrical repair and legal placement of omp
# ==========================================================================

source flow/common.tcl
open_stage spares
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches meets a buffer at its pin, clocks aside. The
# buffers start on their pins and are legalized with the rest below.
buffer_ports -inputs -outputs

# scan_en is held by case analysis here, which buffer_ports skips, so its
# buffer is inserted by name. test_mode reaches no cell.
set block [ord::get_db_block]
set enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set enable_box [$enable_pin getBBox]
set dbu [$block getDefUnits]
insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$enable_box xCenter] / double($dbu)}] [expr {[$enable_box yCenter] / double($dbu)}]] \
    -buffer_name scan_en_port_buf -net_name scan_en_port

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
