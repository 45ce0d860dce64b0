# ==========================================================================
# pdn.tcl   Power grid of omp_row
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Strips and channel
# --------------------------------------------------------------------------

# The TopMetal1 columns go in VDD and VSS pairs, spaced so that the first
# and the last pair fall in the middle of the west and east strips and the
# rest feed the channel. The obstructions laid over the blocks at the
# floorplan cut them there.
set column_gap   3.0
set column_span  [expr {$die_width - $strip_width}]
set column_count [expr {max(1, round($column_span / $column_pitch))}]
set column_step  [expr {round($column_span / $column_count * 100.0) / 100.0}]
set column_start [expr {$strip_width / 2.0 - $column_width - $column_gap / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins $soc_layer

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $column_layer -width $column_width -pitch $column_step \
    -offset $column_start -spacing $column_gap
add_pdn_stripe -grid core -layer $soc_layer -width $soc_width -pitch $soc_pitch \
    -offset [expr {$soc_pitch / 4.0}] -spacing [expr {$soc_pitch / 2.0 - $soc_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $column_layer]
add_pdn_connect -grid core -layers [list $column_layer $soc_layer]

# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

# The TopMetal2 straps stand in for the SoC grid and land on every
# TopMetal1 supply column of each block.
define_pdn_grid -name blocks -macro -cells $block_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid blocks -layers [list $column_layer $soc_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
