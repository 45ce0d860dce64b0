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
# along the bank tops need routing room where Metal2 to Metal4 end. From
# global routing on, the rows of the pin halo beyond the cut rows hold the
# pins' antenna diodes, fenced for them alone (flow/diodes.tcl).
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

# So does the strip east of the last of them. It leads nowhere, and the
# lane cells that filled it overflowed its mouth in global routing (run 014).
set last [lindex $south_row end]
if {$core_x1 - [lindex $last 1] > $macro_halo} {
    create_blockage -region [list [lindex $last 1] $core_y0 $core_x1 [expr {[lindex $last 2] + $pin_halo}]]
}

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

set fences {}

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

# A fence is a list of boxes {x0 y0 x1 y1} in um.
proc make_fence {name boxes members} {
    if {![llength $members]} {
        error "fence $name holds no cell"
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    lappend ::fences $name $boxes
    puts "fence $name: [llength $members] cells in [llength $boxes] boxes"
}

# The parts of a box that lie outside every hole. Parts less than a row
# tall or ten sites wide hold no cell and are dropped.
proc box_minus {box holes} {
    set parts [list $box]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set kept {}
        foreach part $parts {
            lassign $part x0 y0 x1 y1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
                lappend kept $part
                continue
            }
            set middle_y0 [expr {max($y0, $hy0)}]
            set middle_y1 [expr {min($y1, $hy1)}]
            lappend kept [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] \
                [list $x0 $middle_y0 $hx0 $middle_y1] [list $hx1 $middle_y0 $x1 $middle_y1]
        }
        set parts {}
        foreach part $kept {
            lassign $part x0 y0 x1 y1
            if {$y1 - $y0 >= $::row_height && $x1 - $x0 >= 10 * $::site_width} {
                lappend parts $part
            }
        }
    }
    return $parts
}

proc boxes_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Area of a cell in its scan form
proc scan_area {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set scan [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
        if {$scan ne "NULL"} {
            set master $scan
        }
    }
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# Each SRAM's capture register, its clock gate and the read strobe stand in
# a region just outside the pin halo, across the A_DOUT pins that are read,
# so the read path gets no more wire than the halo. The height follows from
# the cells' area after the scan swap at capture_utilization.
set captures {}
foreach inst $placed {
    set macro [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*\.)u_mem$} $macro -> wrapper]} {
        error "SRAM $macro is not the u_mem of a wrapper"
    }

    set pins_x0 inf
    set pins_x1 -inf
    set pins_y0 inf
    set pins_y1 -inf
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match A_DOUT* [$mterm getName]]} continue
        set iterm [$inst findITerm [$mterm getName]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set box [$iterm getBBox]
        set pins_x0 [expr {min($pins_x0, [$box xMin] / double($dbu))}]
        set pins_x1 [expr {max($pins_x1, [$box xMax] / double($dbu))}]
        set pins_y0 [expr {min($pins_y0, [$box yMin] / double($dbu))}]
        set pins_y1 [expr {max($pins_y1, [$box yMax] / double($dbu))}]
    }
    if {$pins_x0 == inf} {
        error "SRAM $macro has no A_DOUT pin with a load"
    }

    set members [fence_members [list ${wrapper}rdata_q ${wrapper}read_q]]
    set names [lmap member $members { string map {\\ {}} [$member getName] }]
    foreach pattern [list ${wrapper}rdata_q* ${wrapper}read_q* ${wrapper}u_capture_gate.* ${wrapper}u_strobe_gate.*] {
        if {![llength [lsearch -all -glob $names $pattern]]} {
            error "capture region of $macro: no cell matches $pattern"
        }
    }
    set area 0.0
    foreach member $members {
        set area [expr {$area + [scan_area $member]}]
    }

    set x0 [expr {$core_x0 + floor(($pins_x0 - $core_x0) / $site_width) * $site_width}]
    set x1 [expr {$core_x0 + ceil(($pins_x1 - $core_x0) / $site_width) * $site_width}]
    set rows [expr {max($capture_min_rows, int(ceil($area / ($capture_utilization * ($x1 - $x0) * $row_height))))}]
    set macro_y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set macro_y1 [expr {[[$inst getBBox] yMax] / double($dbu)}]
    if {$macro_y1 - $pins_y1 < $pins_y0 - $macro_y0} {
        set y0 [expr {$core_y0 + ceil(($macro_y1 + $pin_halo - $core_y0) / $row_height) * $row_height}]
        set y1 [expr {$y0 + $rows * $row_height}]
    } else {
        set y1 [expr {$core_y0 + floor(($macro_y0 - $pin_halo - $core_y0) / $row_height) * $row_height}]
        set y0 [expr {$y1 - $rows * $row_height}]
    }

    set name capture_[string map {. _} [string trimright $wrapper .]]
    make_fence $name [list [list $x0 $y0 $x1 $y1]] $members
    puts [format "fence %s: (%.2f %.2f) to (%.2f %.2f) um, %d rows, %.0f%% full after the scan swap" \
        $name $x0 $y0 $x1 $y1 $rows [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
    lappend captures [list $x0 $y0 $x1 $y1]
}

# A thinner band of cells along the bank tops leaves the corners of each
# bank room for the pin escapes, which global routing found congested.
set band_y0 [expr {($core_y0 + $queue_height) + $pin_halo}]
set band [list $core_x0 $band_y0 $core_x1 [expr {$band_y0 + $escape_band}]]
foreach part [box_minus $band $captures] {
    create_blockage -region $part -max_density $escape_density
}

# Link stage 1 at the west pins, stage 2 at the centre and stage 3 at the
# east pins, so each hop is about a third of the width.
set link_width  60.0
set link_height 300.0
set link_y0 [snap [expr {($core_y0 + $core_y1 - $link_height) / 2}] $row_height]
set link_y1 [expr {$link_y0 + $link_height}]
set centre_x0 [snap [expr {($core_x0 + $core_x1 - $link_width) / 2}] $site_width]
make_fence link_west [list [list $core_x0 $link_y0 [expr {$core_x0 + $link_width}] $link_y1]] \
    [fence_members {u_link.s1_ u_link.c3_}]
make_fence link_centre [list [list $centre_x0 $link_y0 [expr {$centre_x0 + $link_width}] $link_y1]] \
    [fence_members {u_link.s2_ u_link.c2_}]
make_fence link_east [list [list [expr {$core_x1 - $link_width}] $link_y0 $core_x1 $link_y1]] \
    [fence_members {u_link.s3_ u_link.c1_}]

# Each lane's registers stand in a column directly north of its own bank,
# as wide as the bank and half of each gap beside it, around the bank's
# capture region. Neighbouring lanes stop halfway between their banks. A
# fence keeps every other cell out, so the lane's logic gathers along its
# top edge. At 130 um that edge lies well south of the cell bus, which
# crosses at the height of the west pins; at 260 um the two met above
# lane 1 and overflowed global routing (flow run 020).
set lane_height 130.0
foreach entry $banks {
    lassign $entry lane inst
    set box [$inst getBBox]
    set bank_x0 [expr {[$box xMin] / double($dbu)}]
    set bank_x1 [expr {[$box xMax] / double($dbu)}]
    set x0 [expr {max($core_x0, $bank_x0 - $bank_gap / 2)}]
    set x1 [expr {min($core_x1, $bank_x1 + $bank_gap / 2)}]
    foreach neighbour $south_row {
        lassign $neighbour other_x0 other_x1
        if {$other_x1 <= $bank_x0} {
            set x0 [expr {max($x0, ($other_x1 + $bank_x0) / 2)}]
        } elseif {$other_x0 >= $bank_x1} {
            set x1 [expr {min($x1, ($bank_x1 + $other_x0) / 2)}]
        }
    }
    set y0 [expr {[$box yMax] / double($dbu) + $pin_halo}]
    make_fence lane_$lane [box_minus [list $x0 $y0 $x1 [expr {$y0 + $lane_height}]] $captures] \
        [fence_members [list g_lane\[$lane\].u_lane.]]
}

# No two fences may share ground.
foreach {name boxes} $fences {
    foreach {other other_boxes} $fences {
        if {[string compare $name $other] >= 0} continue
        foreach box $boxes {
            foreach other_box $other_boxes {
                if {[boxes_overlap $box $other_box]} {
                    error "fences $name and $other overlap"
                }
            }
        }
    }
}

run_hook floorplan
save_stage floorplan
