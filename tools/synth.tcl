# ==========================================================================
# synth.tcl   Synthesis of omp to the IHP SG13G2 cells
# ==========================================================================

lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set_thread_count 8

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x32 512x16 64x64} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Clock gates and latches are instantiated by hand only, and the second
# flop size and the hold cell are the kit's own exclusions.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top omp -parameter LANES=$lanes {*}$rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

link_design omp

read_sdc -read_dir /opt/signoff constraints/omp_func.sdc

set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# --------------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/synth_stages

report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_memories > $out_dir/synth_memories.rpt

write_netlist $out_dir/synth.v
