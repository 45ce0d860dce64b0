# ==========================================================================
# metal_eco.tcl   Metal-only change of the routed omp: module gate reset
# ==========================================================================

# The change of eco/module-gate-reset.patch, made on the base's routed
# database with its spare cells. The module clock gates take their reset
# term from the register reset_seen instead of the compute reset, which the
# rst_n port drives through an OR gate. Only spare cells and wires change:
# no placed cell moves or is removed, no cell is added, and the fill stays.
#
# 1. The compute reset nets are found from reset_seen: its OR gate with the
#    buffered rst_n port, and every net behind that gate through buffers
#    and inverters, each with its polarity.
# 2. For each module gate, the single path from a compute reset net to its
#    GATE pin is traced. Cells on the path that drive other logic too are
#    rebuilt from spares with reset_seen in place of the compute reset; the
#    first cell that drives only the path is rewired to the rebuilt part,
#    or, where no cell on the path is shared, its reset input to reset_seen.
# 3. reset_seen reaches the new inputs through a spare buffer beside the
#    register and a spare buffer or inverter beside each input.
# 4. The farthest clear pins of the compute reset get a branch of spare
#    buffers of their own.
# 5. The touched nets lose their wires and are routed again; antennas on
#    them get spare diodes of the nearest group.

source flow/common.tcl

set base_dir $::env(ECO_BASE)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $base_dir/final.spef

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

report_stage eco_base
set before_cells {}
foreach inst [$block getInsts] {
    lappend before_cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set before_cells [lsort $before_cells]

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc um {value} { expr {$value / double($::dbu)} }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
         [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Input pins and ports that a net drives.
proc fanout_of {net} {
    expr {[llength [loads_of $net]] + [llength [$net getBTerms]]}
}

proc master_of {inst} { [$inst getMaster] getName }

proc is_buffer {inst} {
    regexp {^sg13g2_(buf_|dlygate)} [master_of $inst]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [master_of $inst]
}

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no output"
}

proc pin_name {iterm} { [$iterm getMTerm] getName }

# A net reaches the port through buffers only.
proc from_port {net port} {
    for {set depth 0} {$depth < 12} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return 0 }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
    return 0
}

# --------------------------------------------------------------------------
# 1 Compute reset nets
# --------------------------------------------------------------------------

set seen_reg ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match {reset_seen$*} [$inst getName]]} {
        set seen_reg $inst
    }
}
if {$seen_reg eq ""} {
    error "eco: no register reset_seen"
}
set seen_net [[$seen_reg findITerm Q] getNet]

set or_gate ""
foreach iterm [loads_of $seen_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach other [input_iterms $inst] {
        if {$other ne $iterm && [from_port [$other getNet] rst_n]} {
            set or_gate $inst
        }
    }
}
if {$or_gate eq "" || ![string match sg13g2_or2_* [master_of $or_gate]]} {
    error "eco: the compute reset is not an OR of reset_seen and rst_n"
}
puts "eco: compute reset gate [$or_gate getName] ([master_of $or_gate])"

# Polarity 1: the net is high out of reset (core_rst_n); 0: its inverse.
set polarity [dict create]
set queue [list [list [[output_iterm $or_gate] getNet] 1]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {[dict exists $polarity [$net getName]]} continue
    dict set polarity [$net getName] $level
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend queue [list [[output_iterm $inst] getNet] $level]
        } elseif {[is_inverter $inst]} {
            lappend queue [list [[output_iterm $inst] getNet] [expr {1 - $level}]]
        }
    }
}
puts "eco: [dict size $polarity] compute reset nets"

# --------------------------------------------------------------------------
# 2 Paths from the compute reset to each module gate
# --------------------------------------------------------------------------

# Each path is a list of {instance pin} hops from the cell where the reset
# enters to the cell that drives GATE, the pin being the input on the path.
proc reset_paths {net depth} {
    if {[dict exists $::polarity [$net getName]]} {
        return [list {}]
    }
    if {$depth == 0} { return {} }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return {} }
    set found {}
    foreach iterm [input_iterms $inst] {
        foreach tail [reset_paths [$iterm getNet] [expr {$depth - 1}]] {
            lappend found [concat $tail [list [list $inst [pin_name $iterm]]]]
        }
    }
    return $found
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *u_module_gate.u_cell [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "eco: no module clock gate found"
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

# A free spare has its inputs on its group's tie nets and its outputs open.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_low_* [$net getName]])} { return 0 }
    }
    return 1
}

set used_spares {}
proc take_spare {master x y} {
    set best ""
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]] || [master_of $inst] ne $master} continue
        if {[$inst getName] in $::used_spares || ![spare_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master left"
    }
    lappend ::used_spares [$best getName]
    # Spares and their tie nets are kept from the repairs; a used one is not.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            lappend ::touched [$net getName]
            $iterm disconnect
        }
    }
    puts "eco: spare [$best getName] for a [string range $master 7 end] at [format %.0f,%.0f $x $y] ([format %.0f $best_distance] um away)"
    return $best
}

set touched {}
set new_index 0
proc new_net {stem} {
    set name eco_${stem}_$::new_index
    incr ::new_index
    lappend ::touched $name
    odb::dbNet_create [ord::get_db_block] $name
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

# Reset inputs to drive: {instance pin level}, level being the value that
# the input must see out of reset (1: reset_seen, 0: its inverse).
set reset_inputs {}

# Rebuilds one cell of a path from spares. Inputs maps each input pin to a
# net, or to "reset LEVEL" for the new reset input. Returns the output net.
proc rebuild {inst inputs} {
    lassign [centre $inst] x y
    set master [master_of $inst]
    set out [new_net [string range $master 7 end]]
    # A nand2b with the reset on A_N is a nand2 with the reset inverted.
    if {[regexp {^sg13g2_nand2b_} $master] && [lindex [dict get $inputs A_N] 0] eq "reset"} {
        set level [expr {1 - [lindex [dict get $inputs A_N] 1]}]
        dict unset inputs A_N
        dict set inputs A [list reset $level]
        set master sg13g2_nand2_1
    }
    switch -regexp -- $master {
        {^sg13g2_(nand2|nor2|and2|or2|xor2)_} {
            regexp {^sg13g2_([a-z]+2)_} $master -> kind
            set spare [take_spare sg13g2_${kind}_1 $x $y]
            foreach pin {A B} { connect_input $spare $pin [dict get $inputs $pin] }
            attach $spare [expr {$kind in {and2 or2} ? "X" : "Y"}] $out
        }
        {^sg13g2_or4_} {
            # A | B | C | D = NAND2(NOR2(A, B), NOR2(C, D))
            set low [new_net nor2]
            set high [new_net nor2]
            set first [take_spare sg13g2_nor2_1 $x $y]
            connect_input $first A [dict get $inputs A]
            connect_input $first B [dict get $inputs B]
            attach $first Y $low
            set second [take_spare sg13g2_nor2_1 $x $y]
            connect_input $second A [dict get $inputs C]
            connect_input $second B [dict get $inputs D]
            attach $second Y $high
            set join [take_spare sg13g2_nand2_1 $x $y]
            attach $join A $low
            attach $join B $high
            attach $join Y $out
        }
        default {
            error "eco: no spare form for a shared $master on a reset path ([$inst getName])"
        }
    }
    return $out
}

proc connect_input {spare pin source} {
    if {[lindex $source 0] eq "reset"} {
        lappend ::reset_inputs [list $spare $pin [lindex $source 1]]
    } else {
        attach $spare $pin $source
    }
}

# --------------------------------------------------------------------------
# The change at each module gate
# --------------------------------------------------------------------------

# The incremental router follows every edit from here on.
global_route -start_incremental

set changed_gates 0
foreach gate $gates {
    set gate_net [[$gate findITerm GATE] getNet]
    set paths [reset_paths $gate_net 8]
    if {[llength $paths] == 0} {
        puts "eco: [$gate getName] has no compute reset in its enable"
        continue
    }
    if {[llength $paths] > 1} {
        error "eco: the compute reset reaches [$gate getName] by [llength $paths] paths"
    }
    set path [lindex $paths 0]
    puts "eco: [$gate getName]: [join [lmap hop $path { format "%s/%s (%s)" [[lindex $hop 0] getName] [lindex $hop 1] [master_of [lindex $hop 0]] }] { -> }] -> GATE"

    # The last hop whose output also feeds other logic
    set shared -1
    set count [llength $path]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $path $index 0]
        if {[fanout_of [[output_iterm $inst] getNet]] > 1} { set shared $index }
    }

    set entry [lindex $path 0]
    set entry_net [[[lindex $entry 0] findITerm [lindex $entry 1]] getNet]
    set level [dict get $polarity [$entry_net getName]]
    if {$shared < 0} {
        # Nothing shared: the entry input takes reset_seen itself.
        lassign $entry inst pin
        lappend touched [$entry_net getName]
        [$inst findITerm $pin] disconnect
        lappend reset_inputs [list $inst $pin $level]
    } else {
        # Hops up to the shared one are rebuilt from spares.
        set carried ""
        for {set index 0} {$index <= $shared} {incr index} {
            lassign [lindex $path $index] inst pin
            set inputs {}
            foreach iterm [input_iterms $inst] {
                set name [pin_name $iterm]
                if {$name eq $pin} {
                    if {$index == 0} {
                        dict set inputs $name [list reset $level]
                    } else {
                        dict set inputs $name $carried
                    }
                } else {
                    dict set inputs $name [$iterm getNet]
                }
            }
            set carried [rebuild $inst $inputs]
        }
        # The next hop, or GATE itself, takes the rebuilt output.
        if {$shared + 1 < $count} {
            lassign [lindex $path [expr {$shared + 1}]] inst pin
            attach $inst $pin $carried
        } else {
            attach $gate GATE $carried
        }
    }
    incr changed_gates
}
if {$changed_gates == 0} {
    error "eco: no module gate takes the compute reset"
}

# --------------------------------------------------------------------------
# 3 reset_seen to the new inputs
# --------------------------------------------------------------------------

lassign [centre $seen_reg] seen_x seen_y
set trunk [new_net reset_seen]
set root [take_spare sg13g2_buf_8 $seen_x $seen_y]
attach $root A $seen_net
attach $root X $trunk
foreach entry $reset_inputs {
    lassign $entry inst pin level
    lassign [centre $inst] x y
    set leaf [new_net reset_seen]
    if {$level == 1} {
        set cell [take_spare sg13g2_buf_2 $x $y]
        attach $cell A $trunk
        attach $cell X $leaf
    } else {
        set cell [take_spare sg13g2_inv_1 $x $y]
        attach $cell A $trunk
        attach $cell Y $leaf
    }
    attach $inst $pin $leaf
}
puts "eco: $changed_gates module gates changed, [llength $reset_inputs] reset inputs, [llength $used_spares] spares used"

# --------------------------------------------------------------------------
# 4 The farthest reset pins
# --------------------------------------------------------------------------

# The compute reset reaches its farthest clear pins through a chain of
# some twenty small repair buffers, so once the module gates are off the
# port's path, the release of rst_n at the read register of bank 3 sets the
# row's margin (+0.062 ns in the flat row on the base of flow run 010,
# against +0.195 ns in release 1.1). The clear pins within reset_window of
# the worst recovery slack from rst_n take a branch of their own: a spare
# buffer at the compute reset's OR gate and one beside the pins.
set reset_window 0.2
set recoveries {}
foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay max \
                      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![string match */RESET_B $pin]} continue
    lappend recoveries [list $pin [get_property $path_end slack]]
}
if {[llength $recoveries] == 0} {
    error "eco: no recovery path from rst_n found"
}
set worst_recovery [lindex $recoveries 0 1]
set far_pins {}
foreach entry $recoveries {
    lassign $entry pin slack
    if {$slack > $worst_recovery + $reset_window} break
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
    }
    set iterm [$inst findITerm RESET_B]
    if {![dict exists $polarity [[$iterm getNet] getName]]} continue
    lappend far_pins $iterm
    puts "eco: clear pin $pin, recovery slack [format %.3f $slack] ns"
}
if {[llength $far_pins] == 0} {
    error "eco: the worst recovery paths from rst_n end on no compute reset pin"
}

set sum_x 0.0
set sum_y 0.0
foreach iterm $far_pins {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set far_x [expr {$sum_x / [llength $far_pins]}]
set far_y [expr {$sum_y / [llength $far_pins]}]
lassign [centre $or_gate] or_x or_y
set reset_trunk [new_net compute_reset]
set near [take_spare sg13g2_buf_8 $or_x $or_y]
attach $near A [[output_iterm $or_gate] getNet]
attach $near X $reset_trunk
set reset_leaf [new_net compute_reset]
set far [take_spare sg13g2_buf_8 $far_x $far_y]
attach $far A $reset_trunk
attach $far X $reset_leaf
foreach iterm $far_pins {
    attach [$iterm getInst] RESET_B $reset_leaf
}
puts "eco: [llength $far_pins] clear pins on a branch of their own"

# --------------------------------------------------------------------------
# 5 Routing
# --------------------------------------------------------------------------

set touched [lsort -unique $touched]
proc reroute {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    detailed_route \
        -output_drc $::build_dir/eco_violations.rpt \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal5 \
        -droute_end_iter 64
}
puts "eco: [llength $touched] nets rerouted: [join $touched { }]"
reroute $touched

# Antennas on the new routes take spare diodes of the nearest group.
for {set round 1} {[set count [check_antennas -report_file $build_dir/eco_antennas.rpt]] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        error "eco: $count antenna violations left after $antenna_rounds rounds"
    }
    set channel [open $build_dir/eco_antennas.rpt]
    set text [read $channel]
    close $channel
    set nets [lsort -unique [regexp -all -inline -line {^Net: (\S+)} $text]]
    set repaired {}
    global_route -start_incremental
    foreach {match name} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: antenna report names an unknown net $name" }
        set load [lindex [loads_of $net] 0]
        lassign [centre [$load getInst]] x y
        set diode [take_spare $diode_cell $x $y]
        attach $diode A $net
        lappend repaired $name
    }
    puts "eco: antenna round $round: $count violations, diodes on [join $repaired { }]"
    reroute $repaired
}

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------

set after_cells {}
foreach inst [$block getInsts] {
    lappend after_cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
if {[lsort $after_cells] ne $before_cells} {
    error "eco: a cell was added, removed or moved"
}
puts "eco: every cell kept its master, place and orientation"

# --------------------------------------------------------------------------
# Checks and views
# --------------------------------------------------------------------------

check_placement -verbose
file delete -force $build_dir/final_drc.rpt $build_dir/final_drc.summary
drt::check_drc -output_file $build_dir/final_drc.rpt
report_drc_count $build_dir/final_drc.summary $build_dir/final_drc.rpt
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
if {$antennas != 0} {
    error "$antennas antenna violations in the changed layout, see final_antennas.rpt"
}
# A change that gives a block or SRAM input a new net must bring a spare
# diode beside its pin or gate too (flow/diodes.tcl).
check_diodes final

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage final
source flow/clock_report.tcl

set record [open $build_dir/eco_record.txt w]
puts $record "spares [join [lsort $used_spares] { }]"
puts $record "nets [join $touched { }]"
close $record

run_hook metal_eco
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc -no_timestamp $build_dir/final.sdc
