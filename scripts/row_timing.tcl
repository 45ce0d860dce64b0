# ==========================================================================
# row_timing.tcl   Paths through every port of the row's instances
# ==========================================================================

foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}

# Blocks as models or as routed netlists
if {$mode eq "model"} {
    read_liberty $block_lib
} else {
    foreach netlist $block_netlists {
        read_verilog $netlist
    }
}
read_verilog $top_netlist
if {$hier} {
    link_design -hier $top
} else {
    link_design $top
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$mode eq "flat"} {
    foreach instance $instances {
        read_spef -path $instance $block_spef
    }
}
read_spef $row_spef
check_parasitics

# Worst paths of the whole row
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "WORST $delay none"
    } else {
        set path [lindex $paths 0]
        puts "WORST $delay [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}

# Worst path through each instance port
set query_pins {}
if {[llength $only_pins] > 0} {
    foreach name $only_pins {
        lappend query_pins [get_pins $name]
    }
} else {
    foreach instance $query_instances {
        foreach pin [get_pins $instance/*] {
            lappend query_pins $pin
        }
    }
}
foreach pin $query_pins {
    set name [get_full_name $pin]
    foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "PORT $name $delay none"
            continue
        }
        set path [lindex $paths 0]
        puts "PORT $name $delay [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}
puts "CHECK_TCL_DONE"
