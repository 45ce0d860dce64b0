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

# Libraries in this session
foreach library [get_libs *] {
    puts "LIBRARY [get_name $library]"
}

# --------------------------------------------------------------------------
# Port clocks at the mean register arrival
# --------------------------------------------------------------------------

# at_mean_arrival gives each clock a virtual twin for the port delays. Its
# source latency is set to the mean register arrival once the parasitics
# are read, so the ports count from there and the paths between instances
# keep the real clock.
set port_clocks [dict create]

proc at_mean_arrival {name} {
    global port_clocks
    set clock [get_clocks $name]
    if {[llength $clock] != 1 || [$clock is_virtual]} {
        error "at_mean_arrival needs one real clock, not '$name'"
    }
    if {![dict exists $port_clocks $name]} {
        set edges [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
        create_clock -name ${name}_at_mean -period [get_property $clock period] \
            -waveform $edges
        dict set port_clocks $name ${name}_at_mean
    }
    return [list -clock [dict get $port_clocks $name]]
}

proc mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number before the parasitics are read"
}

# Clock uncertainty and exceptions are held back while the SDC is read and
# then applied once, with each twin added beside its clock. A crossing bound
# such as set_max_delay -from hclk must also hold for the ports that count
# from the hclk twin.
set held_commands {}
set twinned_commands {set_clock_uncertainty set_false_path set_max_delay
    set_min_delay set_multicycle_path set_clock_groups}
foreach command $twinned_commands {
    rename $command sdc_$command
    proc $command {args} "lappend ::held_commands \[list $command \$args\]"
}

proc with_twins {words} {
    global port_clocks
    set result {}
    foreach word $words {
        set added {}
        if {[string is list $word]} {
            foreach item $word {
                if {[regexp {_p_Clock$} $item]} {
                    set name [get_name $item]
                    if {[dict exists $port_clocks $name]} {
                        lappend added [get_clocks [dict get $port_clocks $name]]
                    }
                }
            }
        }
        lappend result [concat $word $added]
    }
    return $result
}

read_sdc $sdc

foreach command $twinned_commands {
    rename $command {}
    rename sdc_$command $command
}
foreach held $held_commands {
    lassign $held command words
    $command {*}[with_twins $words]
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Parasitics
if {$mode eq "flat"} {
    foreach instance $instances {
        read_spef -path $instance $block_spef
    }
}
read_spef $row_spef
check_parasitics

# --------------------------------------------------------------------------
# Mean register arrival of each port clock
# --------------------------------------------------------------------------

# Rising-edge registers count, midway between their early and late clock
# arrival. Macros and clock gates are no sinks of the tree and are left out.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc mean_register_arrival {name} {
    set clock [get_clocks $name]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} [string map {[ \\[ ] \\]} $name]]
    set total 0.0
    set count 0
    set missed 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [drives_clock $cell]} {
            continue
        }
        sta::redirect_string_begin
        report_arrival -digits 6 $pin
        set text [sta::redirect_string_end]
        if {![regexp $pattern $text match early late]} {
            incr missed
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0 - $rise}]
        incr count
    }
    if {$count == 0} {
        error "no register clock pin of $name has an arrival"
    }
    return [list [expr {$total / $count}] $count $missed]
}

dict for {name twin} $port_clocks {
    if {[dict exists $clock_means $name]} {
        set mean [dict get $clock_means $name]
        set count 0
        set missed 0
    } elseif {$mode eq "flat"} {
        lassign [mean_register_arrival $name] mean count missed
    } else {
        error "no mean arrival was given for $name"
    }
    set_clock_latency -source $mean [get_clocks $twin]
    puts "MEAN $name $twin [format %.6f $mean] $count $missed"
}

# --------------------------------------------------------------------------
# Worst paths of the whole row
# --------------------------------------------------------------------------

# A check role such as "output setup" holds a space, so it is joined.
proc check_role {path} {
    if {[catch {$path check_role} role] || $role eq "" || $role eq "NULL"} {
        return unknown
    }
    return [string map {" " _} $role]
}

foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "WORST $delay none"
    } else {
        set path [lindex $paths 0]
        puts "WORST $delay [get_property $path slack] [check_role $path] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}

# --------------------------------------------------------------------------
# Worst path through each instance port
# --------------------------------------------------------------------------

# A hierarchical port is no point of a flat path, so its edge is taken from
# the driver of its net, which is the last path point in its fanin.
proc port_edge {path near} {
    set edge ""
    foreach point [get_property $path points] {
        if {[get_full_name [$point pin]] in $near} {
            set edge [$point edge]
        }
    }
    return [dict get {^ rise v fall "" none} $edge]
}

proc path_words {path near} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return "[get_property $path slack] $start $end [port_edge $path $near]"
}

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
    set near [list $name]
    foreach driver [get_fanin -to $pin -flat -pin_levels 1] {
        lappend near [get_full_name $driver]
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "PORT $name $delay none"
            continue
        }
        set path [lindex $paths 0]
        if {![$path is_path_delay]} {
            puts "PORT $name $delay [path_words $path $near] clocked"
            continue
        }
        puts "PORT $name $delay [path_words $path $near] bound"

        # Worst clocked path behind a path delay bound
        set clocked none
        foreach other $paths {
            if {![$other is_path_delay]} {
                set clocked [path_words $other $near]
                break
            }
        }
        puts "CLOCKED $name $delay $clocked"
    }
}
puts "CHECK_TCL_DONE"
