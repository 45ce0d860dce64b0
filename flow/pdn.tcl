# ==========================================================================
# pdn.tcl   Power grid of omp
# ==========================================================================

source flow/common.tcl
open_stage scan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_mem} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_mem} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# No ring: the west and east edges stay free for abutment, and the
# TopMetal1 columns are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $column_layer

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $column_layer -width $column_width -pitch $column_pitch \
    -offset [expr {$column_pitch / 4}] -spacing [expr {$column_pitch / 2 - $column_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $column_layer]

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each
# macro and join them to the columns. The straps stop at the macro edge
# because the rails below share their direction, and a Metal5 layer in the
# core grid blocks the rail-to-column via stacks.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $column_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_stage grid
