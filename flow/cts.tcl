# ==========================================================================
# cts.tcl   Clock trees and repair of omp
# ==========================================================================

source flow/common.tcl
open_stage place
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The SRAM clock pins are off the clock while the tree is built. The builder
# would give them branches of their own, well ahead of every register, and
# its skew rounds would then stop on the setup slack of the SRAM reads. Each
# pin joins its capture gate's clock net once the tree stands.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        [$inst findITerm A_CLK] disconnect
    }
}

# The kit's fanout limit of 8 binds the leaves too, and the skew bound
# keeps the builder from spending the 0.6 ns cap on useful skew.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -max_slew $clock_max_slew \
    -max_skew $max_skew \
    -balance_levels
repair_clock_nets
run_hook cts_tree
detailed_placement

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# Each SRAM clock pin branches from the net at its capture gate's clock
# input, the latest point that it shares with its capture registers, and
# delay cells then bring it to sram_clock_lead ahead of the earliest of
# them at the slow corner. The lead goes to the read path, which has less
# than a nanosecond to spare, and comes from the address and write paths
# into the SRAM, which have several.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_clocks [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set register_clocks [get_full_name $pin] $pin
}

proc rise_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return $late
}

# Lead of an SRAM clock pin over the earliest of its capture registers, the
# SRAM's arrival and the earliest and latest register, at one corner.
proc capture_lead {macro_pin capture_pins corner} {
    set arrivals [lmap pin $capture_pins { rise_arrival $pin $corner }]
    set macro [rise_arrival $macro_pin $corner]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    list [expr {$earliest - $macro}] $macro $earliest [tcl::mathfunc::max {*}$arrivals]
}

# Tree buffers behind a clock gate's output
proc gate_tree {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst {*}[gate_tree [[$inst findITerm X] getNet]]
        }
    }
    return $buffers
}

# Delay cells go in while they bring the lead nearer sram_clock_lead,
# each step the cell that brings it nearest. The first drives the SRAM pin
# and is a buffer, so the pin gets a sharp clock edge, and the rest go in
# front of it. Every cell joins the capture region, since the lane fences
# leave no free row near the pins.
proc trim_sram_clock {macro_pin capture_pins chain group location} {
    set aim $::sram_clock_lead
    set lead [lindex [capture_lead $macro_pin $capture_pins slow] 0]
    while {$lead > $aim && [llength $chain] < $::sram_clock_cells} {
        if {[llength $chain]} {
            set cells $::sram_clock_delays
            set load_pin [get_pins [lindex $chain 0]/A]
        } else {
            set cells [list $::sram_clock_buffer]
            set load_pin $macro_pin
        }
        set best ""
        set best_lead $lead
        foreach cell $cells {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
                -buffer_name sram_clock_trial -net_name sram_clock_trial]
            estimate_parasitics -placement
            set next [lindex [capture_lead $macro_pin $capture_pins slow] 0]
            if {$next >= [lindex $::sram_clock_window 0] && abs($next - $aim) < abs($best_lead - $aim)} {
                set best $cell
                set best_lead $next
            }
            remove_buffers $buffer
        }
        if {$best eq ""} {
            estimate_parasitics -placement
            break
        }
        set buffer [insert_buffer -buffer_cell $best -load_pins $load_pin -location $location \
            -buffer_name sram_clock_delay -net_name sram_clock_delay]
        $group addInst [[ord::get_db_block] findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        set lead [lindex [capture_lead $macro_pin $capture_pins slow] 0]
        lappend chain [get_full_name $buffer]
    }
    return $chain
}

set schedule {}
foreach inst $macros {
    set macro [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*\.)u_mem$} $macro -> wrapper]} {
        error "SRAM $macro is not the u_mem of a wrapper"
    }

    set gate ""
    foreach cell [$block getInsts] {
        if {[string match ${wrapper}u_capture_gate.* [string map {\\ {}} [$cell getName]]] &&
            [[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate $cell
        }
    }
    set capture_pins {}
    dict for {name pin} $register_clocks {
        if {[string match ${wrapper}rdata_q* $name]} {
            lappend capture_pins $pin
        }
    }
    if {$gate eq "" || ![llength $capture_pins] || [$gate getGroup] eq "NULL"} {
        error "SRAM $macro: capture gate, capture registers or capture region not found"
    }
    set group [$gate getGroup]

    # The tree behind the gate joins its registers in the region.
    set tree [gate_tree [[$gate findITerm GCLK] getNet]]
    foreach buffer $tree {
        $group addInst $buffer
    }

    # Branch from the gate's clock net, which gets a buffer of its own in
    # front of the gate where the tree has filled it up to the fanout limit.
    set gate_clock [$gate findITerm CLK]
    set gate_net [$gate_clock getNet]
    if {[llength [$gate_net getITerms]] > $fanout_limit} {
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$gate getName]/CLK] \
            -buffer_name capture_clock -net_name capture_clock]
        $group addInst [$block findInst [get_full_name $buffer]]
        set gate_net [$gate_clock getNet]
        puts "SRAM clock $macro: the gate's clock net was full, so the gate got [get_full_name $buffer]"
    }
    set clock_iterm [$inst findITerm A_CLK]
    $clock_iterm connect $gate_net

    set location [list [expr {[[$clock_iterm getBBox] xCenter] / double($dbu)}] \
                       [expr {[lindex [$gate getLocation] 1] / double($dbu)}]]
    puts "SRAM clock $macro: on [$gate_net getName], [llength $tree] tree buffers of the gate moved into the region"
    dict set schedule $macro [list [get_pins $macro/A_CLK] $capture_pins {} $group $location $gate]
}
detailed_placement

# Delay cells, trimmed once more after they are legalized
foreach round {placed legalized} {
    estimate_parasitics -placement
    dict for {macro entry} $schedule {
        lassign $entry macro_pin capture_pins chain group location
        set before [lindex [capture_lead $macro_pin $capture_pins slow] 0]
        set chain [trim_sram_clock $macro_pin $capture_pins $chain $group $location]
        dict set schedule $macro [lreplace $entry 2 2 $chain]
        puts [format "SRAM clock %s, %s: lead %.3f ns, then %.3f ns behind %s" $macro $round $before \
            [lindex [capture_lead $macro_pin $capture_pins slow] 0] [lmap name $chain { get_property [get_cells $name] ref_name }]]
    }
    detailed_placement
}

# Every sink that arrives more than clock_lift_skew before the latest is
# delayed by one buffer a pass. A capture group is delayed as a whole, by a
# buffer in front of its gate that takes the SRAM branch along, so neither
# the read path nor the lead changes. Any other register is delayed with
# every sink on its leaf net, and a net whose loads all drive such nets is
# delayed in their place.
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
        return [$inst findITerm CLK]
    }
    return ""
}

proc lifted_nets {nets} {
    while 1 {
        set parents [dict create]
        dict for {name net} $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set input [clock_input [$iterm getInst]]
                if {$input ne "" && [$input getNet] ne "NULL"} {
                    dict lappend parents [[$input getNet] getName] $name
                }
            }
        }
        set merged 0
        dict for {parent children} $parents {
            set parent_net [[ord::get_db_block] findNet $parent]
            if {[llength [$parent_net getBTerms]]} continue
            set covered 1
            foreach iterm [$parent_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set output ""
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set output [[$other getNet] getName]
                    }
                }
                if {$output ni $children} {
                    set covered 0
                }
            }
            if {$covered} {
                set nets [dict remove $nets {*}$children]
                dict set nets $parent $parent_net
                set merged 1
            }
        }
        if {!$merged} {
            return $nets
        }
    }
}

estimate_parasitics -placement
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set lifts 0
for {set pass 0} {$pass < $clock_lift_passes} {incr pass} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals [list $arrival $pin]
        }
    }
    set threshold [expr {[tcl::mathfunc::max {*}[lmap row $arrivals { lindex $row 0 }]] - $clock_lift_skew}]
    set groups {}
    set nets [dict create]
    foreach row $arrivals {
        lassign $row arrival pin
        if {$arrival >= $threshold} continue
        set name [get_full_name $pin]
        set owner ""
        dict for {macro entry} $schedule {
            if {$name eq "$macro/A_CLK" || [string match [string range $macro 0 end-5]rdata_q* $name]} {
                set owner $macro
            }
        }
        if {$owner ne ""} {
            if {$owner ni $groups} {
                lappend groups $owner
            }
            continue
        }
        set cut [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $cut-1]]]
        set net [[$inst findITerm [string range $name $cut+1 end]] getNet]
        if {![llength [$net getBTerms]]} {
            dict set nets [$net getName] $net
        }
    }
    if {![llength $groups] && ![dict size $nets]} break

    foreach macro $groups {
        lassign [dict get $schedule $macro] - - chain group - gate
        set loads {}
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && ($name eq [$gate getName] || $name eq $macro || $name in $chain)} {
                lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
        set buffer [insert_buffer -buffer_cell $clock_lift_buffer -load_pins $loads \
            -location [lmap value [$gate getLocation] { expr {$value / double($dbu)} }] \
            -buffer_name capture_clock_lift -net_name capture_clock_lift]
        $group addInst [$block findInst [get_full_name $buffer]]
        incr lifts
    }
    # A buffer behind a fenced driver joins its fence, or legalization
    # would move it out of the fence, far from its loads.
    dict for {name net} [lifted_nets $nets] {
        set fence NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set fence [[$iterm getInst] getGroup]
            }
        }
        set buffer [insert_buffer -buffer_cell $clock_lift_buffer -net [get_nets $name] \
            -buffer_name clock_lift -net_name clock_lift]
        if {$fence ne "NULL"} {
            $fence addInst [$block findInst [get_full_name $buffer]]
        }
        incr lifts
    }
    estimate_parasitics -placement
}
lassign [clock_extremes] earliest early_pin latest late_pin
puts [format "clock lifts: %d buffers in %d passes, spread %.3f ns, earliest %s" $lifts $pass [expr {$latest - $earliest}] $early_pin]
source constraints/omp_electrical.sdc
detailed_placement

# The repairs keep off the SRAM clock branches.
dict for {macro entry} $schedule {
    foreach name [lindex $entry 2] {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets -of_objects [get_pins $name/X]]
    }
}

# --------------------------------------------------------------------------
# Timing with the tree
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read once more.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# The row's reset buffers and clock tree take about 0.53 ns of the release
# of rst_n ahead of this block's pin (flat timing of the row in runs 012
# and 015), so the repairs give rst_n that much more input delay and keep
# the row's release above its 0.106 ns.
set_input_delay {*}$compute_edge -max [expr {3.0 + $row_reset_margin}] [get_ports rst_n]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

run_hook cts
estimate_parasitics -placement
report_stage cts

# SRAM clock leads after the repairs
set outside 0
dict for {macro entry} $schedule {
    lassign $entry macro_pin capture_pins
    set line "SRAM clock [get_full_name $macro_pin]:"
    foreach corner {slow fast} {
        lassign [capture_lead $macro_pin $capture_pins $corner] lead macro earliest latest
        append line [format " %s lead %.3f ns (SRAM %.3f, registers %.3f to %.3f)" $corner $lead $macro $earliest $latest]
        if {$lead < [lindex $sram_clock_window 0] || $lead > [lindex $sram_clock_window 1]} {
            incr outside
        }
    }
    puts $line
}
if {$outside} {
    error "$outside SRAM clock leads outside $sram_clock_window ns"
}
source flow/clock_report.tcl
save_stage cts
