# ==========================================================================
# floorplan.tcl   Outline, macros, pins and fences of omp
# ==========================================================================

source flow/common.tcl

read_physical
read_verilog $::env(NETLIST)
link_design omp
read_constraints func

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

lassign $edge_margin margin_bottom margin_top margin_left margin_right
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_right}]
set die_y1  [expr {$core_y1 + $margin_top}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' own grid, so pins are reached without off-track jogs.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

set queue {}
set basis {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    switch -glob $master {
        *_512x32_* { lappend queue $inst }
        *_64x64_*  { lappend basis $inst }
        *_512x16_* {
            if {![regexp {u_bank(\d+)} [$inst getName] -> lane]} {
                error "dictionary bank [$inst getName] has no lane number"
            }
            lappend banks [list $lane $inst]
        }
        default { error "unexpected macro $master" }
    }
}
if {[llength $queue] != 1 || [llength $basis] != 1 || [llength $banks] != 4} {
    error "expected one queue, one basis and four bank macros, found [llength $queue], [llength $basis], [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

# Queue in the south-west corner, mirrored so its pins face the intake.
lassign [macro_size $queue] queue_width queue_height
place_macro -macro_name [$queue getName] -location [list $core_x0 $core_y0] -orientation MX -exact
set placed [list $queue]

# Banks along the south edge, one under each lane, pins facing north.
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set bank_gap [expr {($core_width - $queue_width - 4 * $bank_width) / 5.0}]
foreach entry $banks {
    lassign $entry lane inst
    set x [expr {$core_x0 + $queue_width + ($lane + 1) * $bank_gap + $lane * $bank_width}]
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $core_y0] -orientation MX -exact
    lappend placed $inst
}

# Basis flush against the north-east corner, pins facing south onto refit.
lassign [macro_size $basis] basis_width basis_height
set basis_x [expr {$core_x1 - $basis_width}]
set basis_y [expr {$core_y1 - $basis_height}]
place_macro -macro_name [$basis getName] -location [list $basis_x $basis_y] -orientation R0 -exact
lappend placed $basis

# Halos as hard placement blockages, clipped to the core. The pin side gets
# the wider halo, because the pins' escape wires and the dictionary buses
# along the bank tops need routing room where Metal2 to Metal4 end.
foreach inst $placed {
    set box [$inst getBBox]
    set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $macro_halo}]
    set north [expr {[$inst getOrient] eq "MX" ? $pin_halo : $macro_halo}]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}]
    set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $south)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
    set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $north)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
    $inst setPlacementStatus LOCKED
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between the south macros stay free of cells, so the pin
# escapes at the bank corners keep their vertical tracks.
set south_row [lsort -real -index 0 [lmap inst [concat [list $queue] [lmap entry $banks { lindex $entry 1 }]] {
    list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]
}]]
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
    create_blockage -region [list [lindex $left 1] $core_y0 [lindex $right 0] [expr {[lindex $left 2] + $pin_halo}]]
}

# A thinner band of cells along the bank tops leaves the corners of each
# bank room for the pin escapes, which global routing found congested.
set band_y0 [expr {($core_y0 + $queue_height) + $pin_halo}]
create_blockage -region [list $core_x0 $band_y0 $core_x1 [expr {$band_y0 + $escape_band}]] -max_density $escape_density

# --------------------------------------------------------------------------
# Bus pins
# --------------------------------------------------------------------------

# West and east pins share one y offset per bit, credit_out[i] facing credit_in[i].
proc bus_bits {valid last tag data rvalid rdata credit} {
    set bits [list $valid $last ${tag}\[0\] ${tag}\[1\]]
    for {set i 0} {$i < 64} {incr i} { lappend bits ${data}\[$i\] }
    lappend bits $rvalid
    for {set i 0} {$i < 64} {incr i} { lappend bits ${rdata}\[$i\] }
    for {set i 0} {$i < 4} {incr i} { lappend bits ${credit}\[$i\] }
    return $bits
}
set west_bits [bus_bits cell_in_valid cell_in_last cell_in_tag cell_in_data res_in_valid res_in_data credit_out]
set east_bits [bus_bits cell_out_valid cell_out_last cell_out_tag cell_out_data res_out_valid res_out_data credit_in]

set bus_span [expr {([llength $west_bits] - 1) * $bus_pitch}]
set bus_y0   [snap [expr {($core_y0 + $core_y1 - $bus_span) / 2.0}] 0.42]
set bus_pin_size {0.8 0.2}
foreach west $west_bits east $east_bits {
    set y [expr {$bus_y0 + 0.21}]
    place_pin -pin_name $west -layer $bus_layer -location [list 0.4 $y] -pin_size $bus_pin_size -force_to_die_boundary
    place_pin -pin_name $east -layer $bus_layer -location [list [expr {$die_x1 - 0.4}] $y] -pin_size $bus_pin_size -force_to_die_boundary
    set bus_y0 [expr {$bus_y0 + $bus_pitch}]
}

# --------------------------------------------------------------------------
# North pins
# --------------------------------------------------------------------------

# West half of the north edge, clk at the east end beside the centre line.
set north_pins {}
foreach pattern {scan_out* scan_in* test_mode scan_en inst_id* ahb_hsel ahb_htrans* ahb_hsize* ahb_hwrite ahb_hready ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp hresetn hclk rst_n clk} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend north_pins {*}[lsort -dictionary $names]
}
set clk_x [snap [expr {($core_x0 + $core_x1) / 2.0 - 4 * $north_pitch}] $site_width]
set basis_clear [expr {$basis_x - $macro_halo}]
if {$clk_x > $basis_clear} {
    error "north pins reach over the basis SRAM"
}
set x [expr {$clk_x - ([llength $north_pins] - 1) * $north_pitch + 0.24}]
foreach name $north_pins {
    place_pin -pin_name $name -layer $north_layer -location [list $x [expr {$die_y1 - 0.4}]] -pin_size {0.2 0.8} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# --------------------------------------------------------------------------
# Fences
# --------------------------------------------------------------------------

# Registers whose names start with one of the prefixes, and the clock gates
# that drive them.
proc fence_members {prefixes} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} {
                lappend members $inst
                break
            }
        }
    }
    set gates {}
    foreach inst $members {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && [[$cell getMaster] getName] eq "sg13g2_slgcp_1" && $cell ni $gates} {
                lappend gates $cell
            }
        }
    }
    concat $members $gates
}

proc make_fence {name x0 y0 x1 y1 members} {
    if {![llength $members]} {
        error "fence $name holds no cell"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "fence $name: [llength $members] cells"
}

# Link stage 1 at the west pins, stage 2 at the centre and stage 3 at the
# east pins, so each hop is about a third of the width.
set link_width  60.0
set link_height 300.0
set link_y0 [snap [expr {($core_y0 + $core_y1 - $link_height) / 2}] $row_height]
set link_y1 [expr {$link_y0 + $link_height}]
set centre_x0 [snap [expr {($core_x0 + $core_x1 - $link_width) / 2}] $site_width]
make_fence link_west $core_x0 $link_y0 [expr {$core_x0 + $link_width}] $link_y1 \
    [fence_members {u_link.s1_ u_link.c3_}]
make_fence link_centre $centre_x0 $link_y0 [expr {$centre_x0 + $link_width}] $link_y1 \
    [fence_members {u_link.s2_ u_link.c2_}]
make_fence link_east [expr {$core_x1 - $link_width}] $link_y0 $core_x1 $link_y1 \
    [fence_members {u_link.s3_ u_link.c1_}]

# Each lane's registers stand in a column directly north of its own bank,
# as wide as the bank and half of each gap beside it.
set lane_height 260.0
foreach entry $banks {
    lassign $entry lane inst
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $bank_gap / 2)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $bank_gap / 2)}]
    set y0 [expr {[$box yMax] / double($dbu) + $pin_halo}]
    make_fence lane_$lane $x0 $y0 $x1 [expr {$y0 + $lane_height}] \
        [fence_members [list g_lane\[$lane\].u_lane.]]
}

run_hook floorplan
save_stage floorplan
