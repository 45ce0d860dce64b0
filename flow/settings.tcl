# ==========================================================================
# settings.tcl   Layout settings of omp by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

set platform_dir     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_sizes       {512x32 512x16 64x64}
set site_name        CoreSite
set site_width       0.48
set row_height       3.78
set thread_count     8
set fanout_limit     8

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline fixed from the first scan-inserted netlist at 53 % utilization
# and an aspect ratio of 1.5 (run 001).
set core_width       1899.36
set core_height      1266.30
set edge_margin      {3.78 3.78 0.96 0.96}
set macro_halo       20.0
set pin_halo         30.0
set escape_band      40.0
set escape_density   0.4
set bus_layer        Metal3
set bus_pitch        1.68
set north_layer      Metal2
set north_pitch      3.84

# Each SRAM's capture registers stand in a region at half density, which
# leaves room for the clock buffers behind their gate and the SRAM's clock
# delay cells, since no other cell can stand near them.
set capture_utilization 0.5
set capture_min_rows    2

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width       0.44
set strap_layer      Metal5
set strap_width      2.0
set strap_pitch      12.6

# Columns of 2.2 um: the rail-to-column via stacks block Metal2 to Metal4
# under each column, and wider columns cost the lanes vertical tracks.
set column_layer     TopMetal1
set column_width     2.2
set column_pitch     75.6

# --------------------------------------------------------------------------
# Placement and clock tree
# --------------------------------------------------------------------------

set place_density     0.58
set cluster_size      8

# The builder undoes a round of its clock cell sizing that ends over
# max_skew. At 0.3 ns it kept the first tree's large buffers at 0.28 ns of
# skew (flow run 022), 0.44 mW more than the sized tree at 0.38 ns (run 023).
set max_skew          0.4

# Leaves of up to 8 sinks within 100 um at a clock slew of 0.15 ns. The
# builder's own aim of 84 ps gave 2,405 leaves of 3.5 sinks on average,
# and the tree took 4.4 of the block's 26.2 mW (run 014).
set cluster_diameter  100
set clock_max_slew    0.15
set hold_margin       0.1
set row_reset_margin  0.7
set setup_margin      0.0

# Each SRAM clock pin leads the earliest of its capture registers by about
# sram_clock_lead at the slow corner, and never by less or more than the
# window. The delay is a buffer at the pin and up to sram_clock_cells cells
# in all.
set sram_clock_lead   0.1
set sram_clock_window {0.0 0.2}
set sram_clock_buffer sg13g2_buf_2
set sram_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set sram_clock_cells  6

# Sinks more than clock_lift_skew ahead of the latest are delayed by a
# buffer in each of up to clock_lift_passes passes. The builder leaves about
# 0.6 ns over all clk sinks, which is the cap, and routing adds to it.
set clock_lift_skew   0.45
set clock_lift_buffer sg13g2_buf_2
set clock_lift_passes 3

# The ECO repairs setup to 0.6 ns. Sign-off extracts the slow corner with
# 12 % more capacitance and read the bank 0 read path 0.29 ns worse than the
# router did, with 0.53 ns left here (run 006).
set eco_setup_margin 0.6

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers    Metal2-Metal5
set clock_layers     Metal3-Metal5

# A quarter of each layer is held back in global routing. The kit's usual
# 0.3 buys router time, which this block does not need (run 003).
set layer_adjust     0.25
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Antennas are repaired 30 % below the ratios on global routes, because the
# detailed routes come out longer near the SRAM pins.
set diode_cell       sg13g2_antennanp
set antenna_margin   30
set antenna_rounds   3

# Each input of the block has a diode beside its pin and beside each gate
# that the pin drives, and each SRAM input one in the rows of its pin halo
# beyond the cut rows, at most diode_shift along x from the pin
# (flow/diodes.tcl). A diode serves a target within these distances, in
# um. The link fences at the bus pins are full: with a reach of 10 um,
# eight of the diodes there stood 10.6 to 14.8 um from their pins or gates.
set diode_reach       20.0
set diode_shift       10.0
set macro_diode_reach [expr {$pin_halo + $diode_shift}]

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Groups are set out on a grid of tiles over the standard-cell area, one at
# the centre of the cells of each tile that holds at least spare_min_cells,
# so that no cell stands much more than 100 um from a group. A group whose
# centre falls in a kept band moves to the band's nearer edge. Further groups
# then go to the farthest cells outside the kept bands until every such cell
# is within spare_reach um of a group, at most spare_cover_limit of them. The
# aim is below 100 um because the repairs after this stage add cells, hold
# buffers at the SRAM pin bands among them.
set spare_pitch       130.0
set spare_min_cells   3
set spare_reach       88.0
set spare_cover_limit 40

# A tile with at least spare_control_min control registers (registers of at
# most spare_control_bits bits in the sequencer, the AHB slave, the refit
# and the lanes) gets a second group at the centre of those registers.
set spare_control_bits 10
set spare_control_min  40
set spare_control_modules {u_seq. u_ahb. u_refit. g_lane}

# Every group holds these cells. Inverters and buffers come in two
# strengths, and the two antenna diodes serve a long net that a fix adds.
set spare_cells {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_8
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_tiehi
    sg13g2_antennanp sg13g2_antennanp
}

# Control groups, and every other grid group, also hold a scan flop and a
# clock gate.
set spare_sequential {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}

# Each tie-low cell of a group ties at most this many spare inputs, the
# kit's fanout limit.
set spare_tie_fanout  8

# Groups keep clear of the bus channel (the rows between the lowest and the
# highest west bus pin, widened by this margin), of the band above each
# south SRAM's pins and below the basis SRAM's pins, which the pin escapes
# use (pin_halo + escape_band), and of the capture regions.
set spare_bus_margin  0.0

# A group moved out of a band stands this many rows clear of its edge, since
# legalization spreads a group over a few rows.
set spare_band_rows   8

# A group within spare_fence_snap um of a fence joins it, and legalization
# may move a group at most spare_drift um from its row. A group is wider
# than the 60 um link fences, so there it folds into rows above one another.
set spare_fence_snap  5.0
set spare_drift       60.0
