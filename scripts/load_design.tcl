# ==========================================================================
# load_design.tcl   Read a block for the timing checks
# ==========================================================================

proc load_design {} {
    global libs sdc spef source top
    foreach lib $libs {
        read_liberty $lib
    }

    if {$source eq "netlist"} {
        foreach netlist $::netlists {
            read_verilog $netlist
        }
        link_design $top
    } elseif {$source eq "def"} {
        foreach lef $::lefs {
            read_lef $lef
        }
        read_def $::design_file
    } else {
        read_db $::design_file
    }

    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
        check_parasitics
    }
}

# Drivers whose nets reach another pin or port but lack parasitics. An
# unconnected output reaches nothing, so it is left out. The report lists
# the loads it misses under each driver, and a driver without such lines is
# looked up in the netlist.
proc check_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set drivers [dict create]
    set kind ""
    set driver ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set kind unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set kind partial
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line match driver]} {
            dict set drivers $driver [list $kind 0]
        } elseif {$driver ne "" && [regexp {^  \S+$} $line]} {
            dict set drivers $driver [list $kind 1]
        }
    }

    set counts [dict create unannotated 0 partial 0]
    dict for {name entry} $drivers {
        lassign $entry kind loaded
        if {!$loaded} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set net [get_nets -quiet $name]
            } else {
                set net [get_nets -quiet -of_objects $pin]
            }
            if {$net ne "" && $net ne "NULL"} {
                set reached [llength [get_pins -quiet -of_objects $net]]
                incr reached [llength [get_ports -quiet -of_objects $net]]
                set loaded [expr {$reached > 1}]
            }
        }
        if {!$loaded} {
            continue
        }
        dict incr counts $kind
        if {[dict get $counts $kind] <= 10} {
            puts "PARASITICS_MISSING $kind $name"
        }
    }
    puts "PARASITICS [dict get $counts unannotated] [dict get $counts partial]"
}
