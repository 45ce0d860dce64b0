# ==========================================================================
# netlist_def.tcl   Unplaced layout of a test netlist for the DEF path
# ==========================================================================

foreach lef $::env(DEF_LEFS) {
    read_lef $lef
}
foreach lib $::env(DEF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(DEF_NETLIST)
link_design $::env(DEF_TOP)
initialize_floorplan -die_area {0 0 900 300} -core_area {10 10 890 290} -site CoreSite
write_def $::env(DEF_OUTPUT)
