# ==========================================================================
# place.tcl   Port buffers, ties, diodes, clocks and repair of omp_row
# ==========================================================================

source flow/row/common.tcl
open_stage floorplan
read_constraints func

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# --------------------------------------------------------------------------
# Port buffers and strap ties
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan pins are held by case analysis in this mode, which
# buffer_ports leaves alone, so their buffers go in by name.
foreach name {scan_en test_mode} {
    insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Each inst_id strap gets a tie cell of its own beside the block.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

global_placement -density $place_density -skip_io
detailed_placement

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The only sinks are the four blocks' clock pins. Their skew lands whole on
# the abutted paths between neighbours, so the builder gets a tight bound.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $max_skew
repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# No hold repair: the row has no registers of its own, so its port budgets
# count from the ideal clock edge while the blocks' insertion delay sits in
# their models. Padding the port paths for that would only add delay.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# --------------------------------------------------------------------------
# Antenna diodes
# --------------------------------------------------------------------------

# The blocks' abstracts carry no antenna areas, so a diode goes beside
# every block input that a row wire reaches and beside every gate that a
# block output drives over a row wire. Abutted nets have no row wire.
proc add_diode {net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::diode_master] "antenna_[$net getId]_[llength [$net getITerms]]"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    return $diode
}

set diodes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set block_pins {}
    set cell_pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend block_pins $iterm
        } else {
            lappend cell_pins $iterm
        }
    }
    if {![llength $block_pins] || (![llength $cell_pins] && ![llength [$net getBTerms]])} continue

    foreach iterm $block_pins {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
            incr diodes
        } else {
            foreach load $cell_pins {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] found x y
                add_diode $net $x $y
                incr diodes
            }
        }
    }
}
puts "antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
write_def $build_dir/place.def
