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
# Reset trees
# --------------------------------------------------------------------------

# Each reset runs from its port buffer to one buffer per pair of blocks
# and on to their two pins, like the clock tree. The slew repair alone
# made chains of small buffers that reached the outer blocks 0.5 ns after
# their clock. The timer here cannot see that miss, because the blocks'
# models hold their own clock insertion and the row has no registers.
proc build_reset_tree {port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set offset [expr {round(2 * $::row_height * [$block getDefUnits])}]

    # Port buffer and trunk
    set port_term [$block findBTerm $port]
    set loads [[$port_term getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$port reaches [llength $loads] cells, expected its port buffer alone"
    }
    set root [[lindex $loads 0] getInst]
    set trunk [[$root findITerm X] getNet]

    set pins {}
    foreach iterm [$trunk getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $y $iterm]
        }
    }
    if {[llength $pins] != $::block_count || [llength [$trunk getITerms]] != $::block_count + 1} {
        error "$port: [$trunk getName] does not run straight from the port buffer to the blocks"
    }
    set pins [lsort -integer -index 0 $pins]

    $root swapMaster [$db findMaster $::reset_root]
    set port_box [$port_term getBBox]
    $root setLocation [$port_box xMin] [expr {[$port_box yMin] - $offset}]
    $root setPlacementStatus PLACED

    # One branch per pair of blocks
    set nets [list $trunk]
    foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
        set branch [odb::dbInst_create $block [$db findMaster $::reset_branch] ${port}_${side}_buffer]
        set net [odb::dbNet_create $block ${port}_${side}]
        $net setSigType SIGNAL
        [$branch findITerm A] connect $trunk
        [$branch findITerm X] connect $net
        set x_sum 0
        foreach entry $pair {
            lassign $entry x y iterm
            $iterm disconnect
            $iterm connect $net
            incr x_sum $x
        }
        $branch setLocation [expr {$x_sum / 2}] [expr {$y + $offset / 2}]
        $branch setPlacementStatus PLACED
        lappend nets $net
    }
    return $nets
}

set reset_nets {}
foreach port $reset_ports {
    lappend reset_nets {*}[build_reset_tree $port]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The tree nets are kept from the repair, which would break them into
# chains again, and released before the antenna diodes join them.
foreach net $reset_nets {
    $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# No hold repair: the row has no registers of its own, so its port budgets
# count from the ideal clock edge while the blocks' insertion delay sits in
# their models. Padding the port paths for that would only add delay.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

foreach net $reset_nets {
    $net setDoNotTouch 0
}

# --------------------------------------------------------------------------
# Antenna diodes
# --------------------------------------------------------------------------

# The router judges a block's pins from its abstract alone, so a diode
# goes beside every block input that a row wire reaches and beside every
# gate that a block output drives over a row wire. Abutted nets have no row
# wire: the block that receives one has its own diodes beside the pin and
# beside the gates behind it. The row's own inputs get a diode beside each
# pin and each gate that the pin drives (flow/diodes.tcl).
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
add_input_diodes $diode_master $diode_reach 0 0

global_connect
detailed_placement
check_placement -verbose
check_diodes place

estimate_parasitics -placement
report_stage place
save_stage place
write_def $build_dir/place.def
