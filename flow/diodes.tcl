# ==========================================================================
# diodes.tcl   Antenna diodes at the inputs of a hardened block
# ==========================================================================

# The router's antenna check sees a macro only through its abstract. The
# metal inside an SRAM and the wire of a neighbour abutted at a block pin
# are therefore never summed with the wire that reaches the gate, and a new
# route moves such a fault from one net to another. Each input of the block
# being built gets a diode beside its pin and beside every gate that the
# pin drives, and with macros given, each input pin of a macro inside it
# gets a diode beside that pin. A diode beside its gate joins it by the
# lowest metal, so it protects the gate on every layer whatever the wire
# above it.
#
# The diodes are added after every repair that can insert a cell on such a
# net. A target counts as served when a diode on its net has its centre
# within the reach of the target, in um, measured along x and y together
# (Manhattan distance).
#
# A new diode goes on the free site nearest its target, where legalizing
# leaves it unless a repaired cell needs the site. A macro pin's diode goes
# into the rows of the pin halo beyond the cut rows, at most diode_shift um
# along x from the pin. At the first call those rows leave the halo's hard
# blockage and become a fence whose group holds the macro's pin diodes
# alone, so that no other cell takes their sites. Where no free site is in
# reach, the diode is put at its target, in the group of the region there,
# and the caller's legalizing moves it; the check then tells whether it
# landed in reach.

# Targets: kind, name, net, x, y (DBU), reach (um) and, for a macro pin,
# the macro.
#   port  an input pin of the block, at the nearest point of the core
#   gate  a cell input that such a pin drives, at the cell pin
#   macro an input pin of a macro, at the pin
proc input_diode_targets {diode_master cell_reach macro_reach with_macros} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set targets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
        lappend targets [list port [$bterm getName] $net $x $y $cell_reach]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] eq $diode_master} continue
            lassign [$iterm getAvgXY] found x y
            lappend targets [list gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y $cell_reach]
        }
    }
    if {!$with_macros} {
        return $targets
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            lappend targets [list macro "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $macro_reach $inst]
        }
    }
    return $targets
}

# Distance in um from a target to the nearest diode on its net, or -1
# where the net has none.
proc diode_distance {target diode_master} {
    lassign $target kind name net x y
    set dbu [[ord::get_db_block] getDefUnits]
    set best -1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $diode_master} continue
        set box [$inst getBBox]
        set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Free sites
# --------------------------------------------------------------------------

# Indexes the rows, the sites that legal cells take, the hard placement
# blockages and the regions.
proc index_sites {} {
    set block [ord::get_db_block]
    array unset ::diode_taken
    set ::diode_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::diode_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
    }
    if {![llength $::diode_rows]} {
        error "diodes: the block has no rows"
    }
    set ::diode_origin [$block getCoreArea]
    set ::diode_site [lindex $::diode_rows 0 4]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        mark_sites [$inst getBBox]
    }
    set ::diode_hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend ::diode_hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::diode_regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend ::diode_regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc site_index {x} {
    expr {int(floor(($x - [$::diode_origin xMin]) / double($::diode_site)))}
}

proc mark_sites {box} {
    set y [$box yMin]
    for {set i [site_index [$box xMin]]} {$i < [site_index [expr {[$box xMax] - 1}]] + 1} {incr i} {
        set ::diode_taken($y,$i) 1
    }
}

# The group whose region holds the box whole, "" where no region touches
# it, or NULL where a region holds it only in part.
proc box_group {x0 y0 x1 y1} {
    foreach entry $::diode_regions {
        lassign $entry group rx0 ry0 rx1 ry1
        if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} continue
        if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
            return $group
        }
        return NULL
    }
    return ""
}

# The group whose region holds the point, or "".
proc point_group {x y} {
    foreach entry $::diode_regions {
        lassign $entry group rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            return $group
        }
    }
    return ""
}

# Puts the diode on the free site nearest the point (x, y) among the given
# rows, with its span inside x_lo to x_hi and its centre within reach
# (DBU). Returns 1 where it found one.
proc free_site {diode x y rows x_lo x_hi reach} {
    set master [$diode getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set candidates {}
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 site orient
        set lo [expr {max($rx0, $x_lo)}]
        set hi [expr {min($rx1, $x_hi) - $width}]
        set first [expr {$rx0 + int(ceil(($lo - $rx0) / double($site))) * $site}]
        for {set x0 $first} {$x0 <= $hi} {incr x0 $site} {
            set distance [expr {abs($x0 + $width / 2.0 - $x) + abs($ry0 + $height / 2.0 - $y)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance $x0 $ry0 $orient]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x0 y0 orient
        set x1 [expr {$x0 + $width}]
        set y1 [expr {$y0 + $height}]
        set free 1
        for {set i [site_index $x0]} {$i <= [site_index [expr {$x1 - 1}]]} {incr i} {
            if {[info exists ::diode_taken($y0,$i)]} {
                set free 0
                break
            }
        }
        if {!$free} continue
        foreach box $::diode_hard {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set group [box_group $x0 $y0 $x1 $y1]
        if {$group eq "NULL"} continue
        if {$group ne ""} {
            $group addInst $diode
        }
        $diode setOrient $orient
        $diode setLocation $x0 $y0
        $diode setPlacementStatus PLACED
        mark_sites [$diode getBBox]
        return 1
    }
    return 0
}

# Rows whose middle lies within reach (DBU) of y.
proc rows_near {y reach} {
    lmap row $::diode_rows {
        lassign $row rx0 ry0 rx1 ry1
        expr {abs(($ry0 + $ry1) / 2.0 - $y) <= $reach ? $row : [continue]}
    }
}

# The rows of a macro's diode fence, nearest the macro first.
proc band_rows {macro} {
    set region [[ord::get_db_block] findRegion [band_name $macro]]
    if {$region eq "NULL"} {
        return {}
    }
    set band [lindex [$region getBoundaries] 0]
    set box [$macro getBBox]
    set rows {}
    foreach row $::diode_rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 < [$band yMin] || $ry1 > [$band yMax] || $rx1 <= [$band xMin] || $rx0 >= [$band xMax]} continue
        lappend rows [list [expr {min(abs($ry0 - [$box yMax]), abs([$box yMin] - $ry1))}] $row]
    }
    lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }
}

proc band_name {macro} {
    return "pin_diodes_[string map {. _} [$macro getName]]"
}

# Turns the rows of each macro's pin halo beyond the cut rows, over the
# macro's width, into a fence for its pin diodes, and takes them out of
# every hard blockage. A macro whose fence exists is left as it is.
proc open_pin_bands {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set row_dbu [expr {round($::row_height * $dbu)}]
    set cut [expr {round($::macro_halo * $dbu)}]
    set halo [expr {round($::pin_halo * $dbu)}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [$block findRegion [band_name $macro]] ne "NULL"} continue
        set pins [lmap iterm [$macro getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $pins]} continue
        set box [$macro getBBox]
        lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
        # Row edges lie on the core's row grid. The fence takes every row
        # beyond the cut rows that the halo's blockage reaches into, since
        # no other cell can stand in such a row over the macro's width.
        set base [$core yMin]
        if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
            set y0 [expr {$base + int(ceil(([$box yMax] + $cut - $base) / double($row_dbu))) * $row_dbu}]
            set y1 [expr {$base + int(ceil(([$box yMax] + $halo - $base) / double($row_dbu))) * $row_dbu}]
        } else {
            set y0 [expr {$base + int(floor(([$box yMin] - $halo - $base) / double($row_dbu))) * $row_dbu}]
            set y1 [expr {$base + int(floor(([$box yMin] - $cut - $base) / double($row_dbu))) * $row_dbu}]
        }
        set y0 [expr {max($y0, [$core yMin])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$y1 - $y0 < $row_dbu} continue
        set x0 [$box xMin]
        set x1 [$box xMax]
        foreach region [$block getRegions] {
            foreach other [$region getBoundaries] {
                if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                    error "diodes: the fence of [$macro getName] would overlap region [$region getName]"
                }
            }
        }

        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
            set b [$blockage getBBox]
            set bx0 [$b xMin]; set by0 [$b yMin]; set bx1 [$b xMax]; set by1 [$b yMax]
            if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
            odb::dbBlockage_destroy $blockage
            set parts [list \
                [list $bx0 $by0 $bx1 [expr {min($by1, $y0)}]] \
                [list $bx0 [expr {max($by0, $y1)}] $bx1 $by1] \
                [list $bx0 [expr {max($by0, $y0)}] [expr {min($bx1, $x0)}] [expr {min($by1, $y1)}]] \
                [list [expr {max($bx0, $x1)}] [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]]
            foreach part $parts {
                lassign $part px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} {
                    odb::dbBlockage_create $block $px0 $py0 $px1 $py1
                }
            }
        }
        set region [odb::dbRegion_create $block [band_name $macro]]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        odb::dbGroup_create $region [band_name $macro]
        puts [format "diodes: fence %s, %.2f to %.2f um" [band_name $macro] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}

# --------------------------------------------------------------------------
# Adding and checking
# --------------------------------------------------------------------------

# Adds a diode at each target that no diode serves and returns the count.
# The caller legalizes the placement.
proc add_input_diodes {diode_master cell_reach macro_reach with_macros} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $diode_master]
    if {$master eq "NULL"} {
        error "diodes: no master $diode_master"
    }
    if {$with_macros} {
        open_pin_bands
    }
    index_sites
    set added 0
    set on_site 0
    set serial 0
    foreach target [input_diode_targets $diode_master $cell_reach $macro_reach $with_macros] {
        lassign $target kind name net x y reach macro
        set distance [diode_distance $target $diode_master]
        if {$distance >= 0 && $distance <= $reach} continue
        while {[$block findInst input_diode_$serial] ne "NULL"} {
            incr serial
        }
        set diode [odb::dbInst_create $block $master input_diode_$serial]
        # A net kept from the repairs, such as an SRAM clock's delay line,
        # takes its diode all the same and is kept again.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        set reach_dbu [expr {round($reach * $dbu)}]
        if {$kind eq "macro"} {
            set box [$macro getBBox]
            set shift [expr {round($::diode_shift * $dbu)}]
            set placed [free_site $diode $x $y [band_rows $macro] \
                [expr {max([$box xMin], $x - $shift)}] [expr {min([$box xMax], $x + $shift)}] $reach_dbu]
        } else {
            set placed [free_site $diode $x $y [rows_near $y $reach_dbu] \
                [expr {$x - $reach_dbu}] [expr {$x + $reach_dbu}] $reach_dbu]
        }
        if {$placed} {
            incr on_site
        } else {
            $diode setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
            $diode setPlacementStatus PLACED
            set group [point_group $x $y]
            if {$group ne ""} {
                $group addInst $diode
            }
        }
        incr added
    }
    # The new cells' supply pins join the grid by its connection rules.
    if {$added} {
        global_connect
    }
    puts "diodes: $added added at block and macro inputs, $on_site of them on a free site in reach"
    return $added
}

# Writes each target with the distance to its diode and returns the count
# of targets that no diode serves. Stops on an empty target list.
proc check_input_diodes {diode_master cell_reach macro_reach with_macros report_file} {
    set targets [input_diode_targets $diode_master $cell_reach $macro_reach $with_macros]
    if {![llength $targets]} {
        error "diodes: no input found to check"
    }
    set missing 0
    set counts [dict create port 0 gate 0 macro 0]
    set worst [dict create port 0.0 gate 0.0 macro 0.0]
    set channel [open $report_file w]
    puts $channel "# kind name net distance_um reach_um status"
    foreach target $targets {
        lassign $target kind name net x y reach
        set distance [diode_distance $target $diode_master]
        set served [expr {$distance >= 0 && $distance <= $reach}]
        if {!$served} {
            incr missing
        }
        dict incr counts $kind
        if {$distance > [dict get $worst $kind]} {
            dict set worst $kind $distance
        }
        puts $channel [format "%s %s %s %.2f %.1f %s" $kind $name [$net getName] $distance $reach [expr {$served ? "served" : "MISSING"}]]
    }
    close $channel
    foreach kind {port gate macro} {
        puts [format "diodes: %d %s targets, farthest diode %.2f um" [dict get $counts $kind] $kind [dict get $worst $kind]]
    }
    puts "diodes: $missing targets without a diode in reach"
    return $missing
}
