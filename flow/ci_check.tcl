# ==========================================================================
# ci_check.tcl   Constraint, macro and supply checks of the placed design
# ==========================================================================

source flow/common.tcl
open_stage gpl

set failures {}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Each pattern of a query is tried alone, so one dead name in a list of
# live ones is still found.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $flags && "-quiet" ni $flags} {
            foreach pattern $patterns {
                if {![llength [ci_QUERY {*}$flags $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        ci_QUERY {*}$args
    }]
}

# The functional constraints are read first and alone, so the endpoint
# check below sees them without the shift mode's port delays.
foreach mode {func shift} {
    set before [llength $unmatched]
    read_constraints $mode
    foreach miss [lrange $unmatched $before end] {
        lappend failures "omp_$mode.sdc: $miss matches nothing"
    }
    if {$mode eq "func"} {
        estimate_parasitics -placement
        with_output_to_variable setup_text {
            check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
        }
    }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ci_$query $query
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

foreach line [split $setup_text \n] {
    if {[regexp -nocase {unconstrained|no clock|multiple clocks|loop} $line]} {
        lappend failures "timing: [string trim $line]"
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 6} {
    lappend failures "macros: [llength $macros] found, 6 expected"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: placement status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    set orient [$inst getOrient]
    set wanted [expr {[string match *_64x64_* [[$inst getMaster] getName]] ? "R0" : "MX"}]
    if {$orient ne $wanted} {
        lappend failures "macro $name: orientation $orient, $wanted expected"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set gap_x [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax])}]
        set gap_y [expr {max([[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
        if {max($gap_x, $gap_y) < $halo} {
            lappend failures "macro $name: within [expr {$macro_halo}] um of [$other getName]"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}
# Cells are not on their rows before legalization, so the grid alone is
# checked here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net grid is cut ($message)"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "ci check: [llength $failures] failures"
}
puts "ci check: constraints, macros and supplies pass"
