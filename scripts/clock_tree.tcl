# ==========================================================================
# clock_tree.tcl   Clock arrival at every sink of one clock
# ==========================================================================

load_design

# Register and macro sinks
# Some timers read an unknown clock as no filter and return every register.
if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock $clock is not defined by the constraints"
}
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach pattern $macro_pins {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Arrivals
foreach name [lsort [dict keys $sinks]] {
    set pin [dict get $sinks $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        puts "SINK_UNCLOCKED $name $cell"
    } else {
        puts "SINK $name $cell $arrival"
    }
}
puts "CHECK_TCL_DONE"
