# ==========================================================================
# settings.tcl   Layout settings of omp_row by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Kit and views
# --------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set site_name    CoreSite
set site_width   0.48
set row_height   3.78
set thread_count 4
set block_master omp
set block_count  4

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Strips at the west and east ends and the north channel, in sites and rows
set strip_sites    52
set channel_rows   11
set north_layer    Metal2

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set rail_width     0.44
set column_layer   TopMetal1
set column_width   2.2
set column_pitch   60.0
set soc_layer      TopMetal2
set soc_width      10.0
set soc_pitch      80.0

# --------------------------------------------------------------------------
# Placement, clock tree and repair
# --------------------------------------------------------------------------

set place_density  0.5
set diode_master   sg13g2_antennanp
set port_buffer    sg13g2_buf_4

# Each row input has a diode beside its pin and beside each gate that the
# pin drives (flow/diodes.tcl), within this distance in um. The strips at
# the ends of the row are full of port buffers: with a reach of 10 um, 50
# of the diodes there stood 10.0 to 14.3 um from their pins or gates.
set diode_reach    20.0

set setup_margin   0.0
set clock_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root     sg13g2_buf_16
set max_skew       0.1
set reset_ports    {rst_n hresetn}
set reset_root     sg13g2_buf_16
set reset_branch   sg13g2_buf_16

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers  Metal2-TopMetal1
set clock_layers   Metal3-TopMetal1
set layer_adjust   0.3
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
