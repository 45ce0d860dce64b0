# ==========================================================================
# reset_timing.tcl   Reset assertion through clear arcs to SRAM pins
# ==========================================================================

load_design

# The timer ends paths at a clear pin unless these arcs are enabled, and
# no other timing run of the flow enables them.
set sta_preset_clear_arcs_enabled 1

# Clocks
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        puts "CLOCK [get_name $clock] [get_property $clock is_propagated]"
    }
}

# --------------------------------------------------------------------------
# Pins of the paths
# --------------------------------------------------------------------------

set starts [get_pins -quiet -hierarchical $start_pins]
puts "STARTS [llength $starts]"
foreach pin $starts {
    puts "START [get_full_name $pin]"
}

# Clear and preset pins of the registers, by library cell
set clear_cells [dict create]
foreach entry $clear_pins {
    lassign [split $entry /] cell pin
    dict lappend clear_cells $pin $cell
}
set clears {}
set clear_names [dict create]
dict for {pin cells} $clear_cells {
    foreach candidate [get_pins -quiet -hierarchical */$pin] {
        set cell [get_property [get_cells -of_objects $candidate] ref_name]
        if {$cell in $cells} {
            lappend clears $candidate
            dict set clear_names [get_full_name $candidate] 1
        }
    }
}
puts "CLEARS [llength $clears]"

# SRAM inputs
set ends {}
set macros [dict create]
foreach pattern $end_pins {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set instance [get_cells -of_objects $pin]
        set wanted 0
        foreach cell $macro_cells {
            if {[string match $cell [get_property $instance ref_name]]} {
                set wanted 1
            }
        }
        foreach other $excluded_pins {
            if {[string match $other $name]} {
                set wanted 0
            }
        }
        if {!$wanted} {
            continue
        }
        lappend ends $pin
        dict incr macros [get_full_name $instance]
    }
}
puts "ENDS [llength $ends]"
dict for {macro count} $macros {
    puts "MACRO $macro $count"
}

# --------------------------------------------------------------------------
# Worst path to each SRAM pin
# --------------------------------------------------------------------------

proc clear_point {path} {
    foreach point [get_property $path points] {
        set name [get_full_name [$point pin]]
        if {[dict exists $::clear_names $name]} {
            return $name
        }
    }
    return none
}

foreach delay {max min} {
    if {[llength $starts] == 0 || [llength $clears] == 0 || [llength $ends] == 0} {
        puts "PATHS $delay 0"
        continue
    }
    set paths [find_timing_paths -path_delay $delay -through $starts \
        -through $clears -to $ends -group_path_count [llength $ends] \
        -endpoint_path_count 1 -sort_by_slack]
    puts "PATHS $delay [llength $paths]"
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts "PATH $delay [get_property $path slack] $start [clear_point $path] $end"
    }
}
puts "CHECK_TCL_DONE"
