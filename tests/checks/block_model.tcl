# ==========================================================================
# block_model.tcl   Timing model of the link block for the tests
# ==========================================================================

foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design tiny_link
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)
write_timing_model -library_name $::env(MODEL_NAME) -cell_name tiny_link $::env(MODEL_OUTPUT)
