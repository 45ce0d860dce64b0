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
# SRAM tie cells
# --------------------------------------------------------------------------

# The repair gives each tied SRAM pin a tie cell of its own, but puts it
# beside the bank where a capture region covers the rows over the pins, so
# 63 tie nets ran along the top of bank 3 (22 overflowed global-route cells
# in run 012). Each tie goes to the first row outside the pin halo at its
# pin's x, into the region that covers that spot.
proc region_group {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

set core_box [$block getCoreArea]
set row_dbu  [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set moved_ties 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set tie ""
        foreach other [$net getITerms] {
            set master [[[$other getInst] getMaster] getName]
            if {[$other isOutputSignal] && $master in {sg13g2_tiehi sg13g2_tielo}} {
                set tie [$other getInst]
            }
        }
        if {$tie eq ""} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
            set edge [expr {[$box yMax] + round($pin_halo * $dbu)}]
            set y [expr {[$core_box yMin] + int(ceil(($edge - [$core_box yMin]) / double($row_dbu))) * $row_dbu}]
        } else {
            set edge [expr {[$box yMin] - round($pin_halo * $dbu)}]
            set y [expr {[$core_box yMin] + int(floor(($edge - [$core_box yMin]) / double($row_dbu))) * $row_dbu - $row_dbu}]
        }
        set x [expr {[$core_box xMin] + int(round(($pin_x - [$core_box xMin]) / double($site_dbu))) * $site_dbu}]
        $tie setLocation $x $y
        set group [region_group $x [expr {$y + $row_dbu / 2}]]
        if {$group ne "NULL" && [$tie getGroup] eq "NULL"} {
            $group addInst $tie
        }
        incr moved_ties
    }
}
puts "SRAM tie cells at their pins: $moved_ties"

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
