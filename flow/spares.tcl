# ==========================================================================
# spares.tcl   Spare cell groups of omp, placed after global placement
# ==========================================================================

# Spare cells let a later fix be made on metal alone. The groups are set
# out from the globally placed design: a grid of tiles over the core, one
# group at the centre of the cells of each tile that holds enough of them,
# and a second group where the control registers are dense. The detailed
# placement of the next stage legalizes them with the rest. Every input is
# tied low, every output is left open, and the cells and their tie nets are
# kept from the repairs. No spare is in a scan chain (the chains are
# stitched before this stage) or on a clock net.

source flow/common.tcl
open_stage gpl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# --------------------------------------------------------------------------
# Keep-out bands, found from the pins and macros
# --------------------------------------------------------------------------

# Each band is {x0 y0 x1 y1} in um.
set keepouts {}

# Bus channel: the rows between the lowest and highest west bus pin.
set bus_low inf
set bus_high -inf
foreach bterm [$block getBTerms] {
    if {![regexp {^(cell_in_|res_in_|credit_out)} [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set bus_low  [expr {min($bus_low, [um [$box yMin]])}]
        set bus_high [expr {max($bus_high, [um [$box yMax]])}]
    }
}
if {$bus_low == inf} {
    error "spares: no west bus pin found"
}
set bus_band [list [um [$core xMin]] [expr {$bus_low - $spare_bus_margin}] \
                   [um [$core xMax]] [expr {$bus_high + $spare_bus_margin}]]
lappend keepouts $bus_band
puts "spares: bus channel from y [format %.1f [lindex $bus_band 1]] to [format %.1f [lindex $bus_band 3]] um"

# SRAM pin edges: the band beside the pin side of every SRAM, and the SRAM
# with its halo.
set pin_band [expr {$pin_halo + $escape_band}]
set macros {}
set pin_bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $macro_halo}]
    set x1 [expr {[um [$box xMax]] + $macro_halo}]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    lappend macros [list $x0 [expr {$y0 - $macro_halo}] $x1 [expr {$y1 + $macro_halo}]]
    # MX macros stand on the south edge with their pins facing north.
    if {[$inst getOrient] eq "MX"} {
        lappend pin_bands [list $x0 $y1 $x1 [expr {$y1 + $pin_band}] north]
    } else {
        lappend pin_bands [list $x0 [expr {$y0 - $pin_band}] $x1 $y0 south]
    }
    lappend keepouts [lrange [lindex $pin_bands end] 0 3]
}
set keepouts [concat $keepouts $macros]

# The capture regions in front of the SRAM read pins hold the read paths
# that bind the clock, so they get no group either.
set captures {}
foreach region [$block getRegions] {
    if {![string match capture_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        set capture [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lappend captures $capture
        lappend keepouts $capture
        puts [format "spares: %s kept clear, (%.1f %.1f) to (%.1f %.1f) um" [$region getName] {*}$capture]
    }
}
if {[llength $captures] != [llength $macros]} {
    error "spares: [llength $captures] capture regions for [llength $macros] SRAMs"
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc kept_out {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} { return 1 }
    }
    return 0
}

# A point in a keep-out band moves north or south out of it, to the nearer
# band edge at first and on in the same direction through any band that
# joins it, spare_band_rows rows clear of the edge for legalization. It stays put if
# that leaves the core.
proc clear_point {x y} {
    set block [ord::get_db_block]
    set floor [um [[$block getCoreArea] yMin]]
    set ceiling [um [[$block getCoreArea] yMax]]
    set hit [hit_box $x $y]
    if {$hit eq ""} { return [list $x $y] }
    lassign $hit x0 y0 x1 y1
    set first [expr {abs($y - $y0) <= abs($y1 - $y) ? -1 : 1}]
    foreach direction [list $first [expr {-$first}]] {
        set moved [move_clear $x $y $direction $floor $ceiling]
        if {$moved ne ""} { return $moved }
    }
    error "spares: no free place north or south of $x $y"
}

# A point just outside a band moves away from it to the same margin as a
# group moved out of one.
proc clear_margin {x y} {
    set margin [expr {$::spare_band_rows * $::row_height}]
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $::keepouts {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1} continue
            if {$y > $y1 && $y < $y1 + $margin} {
                set y [expr {$y1 + $margin}]
                set moved 1
            } elseif {$y < $y0 && $y > $y0 - $margin} {
                set y [expr {$y0 - $margin}]
                set moved 1
            }
        }
        if {!$moved} break
    }
    list $x $y
}

proc hit_box {x y} {
    foreach box $::keepouts {
        if {[inside $x $y $box]} { return $box }
    }
    return ""
}

proc move_clear {x y direction floor ceiling} {
    for {set round 0} {$round < 8} {incr round} {
        set hit [hit_box $x $y]
        if {$hit eq ""} { return [list $x $y] }
        lassign $hit x0 y0 x1 y1
        set y [expr {$direction < 0 ? $y0 - $::spare_band_rows * $::row_height : $y1 + $::spare_band_rows * $::row_height}]
        if {$y < $floor || $y > $ceiling} { return "" }
    }
    return ""
}

# --------------------------------------------------------------------------
# Placed cells by tile
# --------------------------------------------------------------------------

# Control registers: registers of at most spare_control_bits bits in the
# listed modules, by the register's name without its bit index.
proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

set widths {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [register_name $inst]
    dict incr widths $name
}
proc is_control {inst} {
    if {![[$inst getMaster] isSequential]} { return 0 }
    set name [register_name $inst]
    if {[dict get $::widths $name] > $::spare_control_bits} { return 0 }
    foreach prefix $::spare_control_modules {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set columns [expr {int(ceil(([um [$core xMax]] - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(([um [$core yMax]] - $core_y0) / $spare_pitch))}]

set tiles {}
set controls {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set column [expr {min($columns - 1, int(($x - $core_x0) / $spare_pitch))}]
    set row    [expr {min($rows - 1, int(($y - $core_y0) / $spare_pitch))}]
    dict lappend tiles "$column $row" [list $x $y]
    if {[is_control $inst]} {
        dict lappend controls "$column $row" [list $x $y]
    }
    incr cell_count
}
puts "spares: $cell_count placed cells in a grid of $columns x $rows tiles of $spare_pitch um"

proc centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Group sites: {kind x y sequential}
set sites {}
foreach key [lsort -dictionary [dict keys $tiles]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $spare_min_cells} continue
    lassign $key column row
    set sequential [expr {($column + $row) % 2 == 0}]
    lassign [centre $points] x y
    lassign [clear_margin {*}[clear_point $x $y]] x y
    lappend sites [list grid $x $y $sequential]
    if {[dict exists $controls $key] && [llength [dict get $controls $key]] >= $spare_control_min} {
        lassign [clear_margin {*}[clear_point {*}[centre [dict get $controls $key]]]] cx cy
        # The second group keeps some distance from the first.
        if {hypot($cx - $x, $cy - $y) < 20.0} {
            set cy [expr {$cy + ($cy < $y ? -20.0 : 20.0)}]
            lassign [clear_margin {*}[clear_point $cx $cy]] cx cy
        }
        lappend sites [list control $cx $cy 1]
    }
}

# Further groups until no cell outside the kept bands is farther than
# spare_reach from a group, each at the farthest such cell. Legalization
# moves cells a little, so the aim is below the reach that is reported.
set free_cells {}
foreach points [dict values $tiles] {
    foreach point $points {
        lassign $point x y
        if {![kept_out $x $y]} { lappend free_cells $x $y }
    }
}
# The repairs after this stage put buffers along the edges of the kept
# bands, so points every 20 um just outside each band count as cells.
foreach band [concat $pin_bands [list $bus_band] $captures] {
    lassign $band x0 y0 x1 y1
    foreach y [list [expr {$y0 - 2.0}] [expr {$y1 + 2.0}]] {
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 20.0}]} {
            if {![kept_out $x $y]} { lappend free_cells $x $y }
        }
    }
}
set nearest {}
foreach {x y} $free_cells {
    set best inf
    foreach site $sites {
        set best [expr {min($best, hypot($x - [lindex $site 1], $y - [lindex $site 2]))}]
    }
    lappend nearest $best
}
for {set added 0} {$added < $spare_cover_limit} {incr added} {
    set worst -1.0
    set at -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} { set worst $distance; set at $index }
        incr index
    }
    if {$worst <= $spare_reach} break
    set x [lindex $free_cells [expr {2 * $at}]]
    set y [lindex $free_cells [expr {2 * $at + 1}]]
    lassign [clear_margin $x $y] x y
    lappend sites [list cover $x $y [expr {$added % 2 == 0}]]
    set updated {}
    foreach {cx cy} $free_cells distance $nearest {
        lappend updated [expr {min($distance, hypot($cx - $x, $cy - $y))}]
    }
    set nearest $updated
}
puts "spares: [llength $sites] groups, $added added for reach, farthest cell outside the kept bands [format %.1f $worst] um before legalization"

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# A group at or beside a fence joins it, and its row is kept inside the
# fence box. Two lane fences leave a sliver of a quarter micron between them,
# and a group whose site fell into it joined neither, so legalization lifted
# the whole group 190 um out of both.
proc fence_of {x y} {
    set found ""
    set nearest $::spare_fence_snap
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            set distance [expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}]
            if {$distance > $nearest || ($found ne "" && $distance >= $nearest)} continue
            foreach group [[ord::get_db_block] getGroups] {
                if {[$group getRegion] ne $region} continue
                set found [list $group $x0 $y0 $x1 $y1]
                set nearest $distance
            }
        }
    }
    return $found
}

proc short_name {master} {
    string range $master 7 end
}

set spare_count 0
set group_index 0
set spare_names {}
set row_centres {}
foreach site $sites {
    lassign $site kind x y sequential
    set prefix [format "spare_g%03d" $group_index]
    set masters $spare_cells
    if {$sequential} {
        set masters [concat $masters $spare_sequential]
    }

    # Cells side by side along the row
    set members {}
    set cursor $x
    set counts {}
    foreach master $masters {
        set short [short_name $master]
        dict incr counts $short
        set name ${prefix}_${short}_[expr {[dict get $counts $short] - 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation [dbu $cursor] [dbu $y]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
        lappend members $inst
    }

    # Inputs tied low, spare_tie_fanout to a tie cell.
    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set tie_count [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
    for {set tie_index 0} {$tie_index < $tie_count} {incr tie_index} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$tie_index]
        $tie setLocation [dbu $cursor] [dbu $y]
        $tie setPlacementStatus PLACED
        set cursor [expr {$cursor + [um [[$tie getMaster] getWidth]]}]
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie_index * $spare_tie_fanout}] [expr {($tie_index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
    }

    # The row of cells is centred on the group's point, inside the core and
    # inside its fence.
    set total 0.0
    foreach inst $members {
        set total [expr {$total + [um [[$inst getMaster] getWidth]]}]
    }
    set low $core_x0
    set high [um [$core xMax]]
    set fence [fence_of $x $y]
    if {$fence ne ""} {
        lassign $fence group fence_x0 fence_y0 fence_x1 fence_y1
        set low [expr {max($low, $fence_x0)}]
        set high [expr {min($high, $fence_x1)}]
        set y [expr {max($fence_y0, min($y, $fence_y1 - $row_height))}]
    }
    set cursor [expr {max($low, min($x - $total / 2.0, $high - $total))}]
    dict set row_centres $prefix [list [expr {$cursor + $total / 2.0}] $y]
    foreach inst $members {
        $inst setLocation [dbu $cursor] [dbu $y]
        set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
    }

    foreach inst $members {
        if {$fence ne ""} { [lindex $fence 0] addInst $inst }
        lappend spare_names [$inst getName]
    }
    incr spare_count [llength $members]
    incr group_index
}
global_connect

# Kept from the repairs: no buffer on a tie net, no spare resized or taken.
foreach name $spare_names {
    set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
    if {[string match spare_g*_low_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spares: $spare_count cells in $group_index groups"

# Legalized here, before the repairs fill the rows, and held there. Left to
# the later stages, legalization lifted a whole group 36 um from its site
# into the bus channel.
detailed_placement
foreach name $spare_names {
    [$block findInst $name] setPlacementStatus FIRM
}

# No group may leave its row by more than spare_drift um, since the reach
# of the groups was judged at their rows.
set worst_drift 0.0
dict for {prefix centre} $row_centres {
    set xs {}
    set ys {}
    foreach name $spare_names {
        if {[string first ${prefix}_ $name] != 0} continue
        set box [[$block findInst $name] getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {[tcl::mathfunc::min {*}$ys]}]
    set drift [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$drift > $worst_drift} {
        set worst_drift $drift
        set worst_group $prefix
    }
}
puts "spares: largest drift of a group from its row [format %.1f $worst_drift] um ($worst_group)"
if {$worst_drift > $spare_drift} {
    error "spares: legalization moved group $worst_group [format %.1f $worst_drift] um, more than $spare_drift"
}

run_hook spares
save_stage spares
