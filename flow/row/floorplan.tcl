# ==========================================================================
# floorplan.tcl   Abutted blocks, strips, channel and pins of omp_row
# ==========================================================================

source flow/row/common.tcl

read_physical
read_verilog $::env(ROW_NETLIST)
link_design omp_row
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set master [$db findMaster $block_master]
if {$master eq "NULL"} {
    error "no abstract of $block_master was read"
}
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set strip_width    [expr {$strip_sites * $site_width}]
set channel_height [expr {$channel_rows * $row_height}]
set die_width  [expr {$block_count * $block_width + 2 * $strip_width}]
set die_height [expr {$block_height + $channel_height}]

# The blocks own every layer up to TopMetal1, whatever their abstract shows
# of it. An obstruction over each block, 1 um inside its edges, keeps the
# row's grid and wires off it. The margin lets every pin be reached from
# outside and keeps the obstructions of two neighbours from meeting, which
# the router's checker reports.
set tech [ord::get_db_tech]
set inset [expr {round(1.0 * $dbu)}]
set obstruction [list $inset $inset [expr {[$master getWidth] - $inset}] [expr {[$master getHeight] - $inset}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbBox_create $master [$tech findLayer $layer] {*}$obstruction
}

# The rows must tile the blocks' height, or the channel rows sit off grid.
if {abs($block_height / $row_height - round($block_height / $row_height)) > 1e-6} {
    error "block height $block_height is not a whole number of rows"
}

# The strips' rows stop two sites inside the west and east edges, as the
# blocks' rows do, because the cells' implants and wells reach past their
# own outline.
set edge_margin [expr {2 * $site_width}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $die_height]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

# Abutted west to east in one orientation, as the SoC places them, so
# each east pin lands on its neighbour's west pin.
set blocks [row_blocks]
set x $strip_width
foreach inst $blocks {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $block_width}]
}

# One row of clearance keeps the rails off the blocks' Metal1 obstruction,
# which reaches exactly to their edges. Six sites across keep the strips'
# wells 1.8 um from the wells of the blocks' edge cells (NW.b1), which two
# sites did not.
cut_rows -halo_width_x [expr {6 * $site_width}] -halo_width_y $row_height

# The rows on the south and north edges go too, so that no rail reaches
# past the outline.
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_top} {
        odb::dbRow_destroy $row
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Shape of an instance pin in um: x0 y0 x1 y1 and its layer.
proc pin_shape {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $layer
}

set west_block [lindex $blocks 0]
set east_block [lindex $blocks end]

# Bus ports take the y offset, layer and width of the pin they face.
set bus_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match {cell_in_*} $name] || [string match {res_in_*} $name] || [string match {credit_out*} $name]} {
        lassign [pin_shape $west_block $name] x0 y0 x1 y1 layer
        set x_centre [expr {($x1 - $x0) / 2.0}]
    } elseif {[string match {cell_out_*} $name] || [string match {res_out_*} $name] || [string match {credit_in*} $name]} {
        lassign [pin_shape $east_block $name] x0 y0 x1 y1 layer
        set x_centre [expr {$die_width - ($x1 - $x0) / 2.0}]
    } else {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x_centre [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
    incr bus_count
}

# Each instance's bus and scan ports stand straight above its own pins.
set north_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^ahb(\d)_(.*)$} $name -> index suffix]} {
        set target [list [lindex $blocks $index] ahb_$suffix]
    } elseif {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> base bit]} {
        set target [list [lindex $blocks [expr {$bit / 8}]] "$base\[[expr {$bit % 8}]\]"]
    } else {
        continue
    }
    lassign [pin_shape {*}$target] x0 y0 x1 y1 layer
    set depth [expr {$y1 - $y0}]
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {$die_height - $depth / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] $depth] -force_to_die_boundary
    incr north_count
}

# Shared clocks, resets and test pins sit at the centre line, so that the
# clock branches to the two inner and the two outer blocks are matched.
set shared_pins {test_mode scan_en hresetn hclk clk rst_n}
set north_pitch 3.84
set centre [expr {round($die_width / 2.0 / $site_width) * $site_width + 0.24}]
set x [expr {$centre - 4 * $north_pitch}]
foreach name $shared_pins {
    place_pin -pin_name $name -layer $north_layer -location [list $x [expr {$die_height - 0.4}]] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

set placed_pins [expr {$bus_count + $north_count + [llength $shared_pins]}]
set all_pins [llength [$block getBTerms]]
if {$placed_pins != $all_pins} {
    error "placed $placed_pins of $all_pins ports"
}
puts "row outline [format %.2f $die_width] x [format %.2f $die_height] um, $bus_count bus pins, $north_count north pins"

source flow/row/pdn.tcl

save_stage floorplan
