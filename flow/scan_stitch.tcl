# ==========================================================================
# scan_stitch.tcl   Scan chains stitched by placement
# ==========================================================================

set chain_count 8
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
}

# A first synchronizer stage takes its data from a port or from a flop of
# the other clock; a chain must never end on one.
proc is_first_stage {inst} {
    set own [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]]} {
            return [expr {[clock_root [[$iterm getInst] findITerm CLK]] ne $own}]
        }
    }
    return 0
}

# A chain ends on a flop that a reset clears, so scan_out is known after
# reset. Flops without a reset hold RESET_B on a tie cell.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![string match sg13g2_buf_* $master]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc is_chain_end {inst} {
    expr {[has_reset $inst] && ![is_first_stage $inst]}
}

# --------------------------------------------------------------------------
# Order by placement
# --------------------------------------------------------------------------

# A serpentine over horizontal bands keeps every hop short.
proc snake_order {insts bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {$bands - 1 - $band}] $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set fabric  [snake_order [dict get $flops hclk] 2]
set compute [snake_order [dict get $flops clk] 16]
set total   [expr {[llength $fabric] + [llength $compute]}]
set base    [expr {$total / $chain_count}]
set extra   [expr {$total % $chain_count}]

set chains {}
set order [concat $fabric $compute]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # The nearest fit from the end trades places with the last flop. The
    # hclk part of chain 0 is never searched, so the clock changes once.
    set last [expr {[llength $members] - 1}]
    set first [expr {$chain == 0 ? [llength $fabric] : 0}]
    for {set index $last} {$index >= $first && ![is_chain_end [lindex $members $index]]} {incr index -1} {}
    if {$index < $first} {
        error "scan chain $chain has no clk flop with a reset to end on"
    }
    if {$index != $last} {
        set swap [lindex $members $index]
        set members [lreplace $members $index $index [lindex $members $last]]
        lset members $last $swap
    }
    lappend chains $members
}
if {[llength [lindex $chains 0]] <= [llength $fabric]} {
    error "the hclk flops fill the first chain"
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}__net"]
        $bterm connect $net
    }
    return $net
}

# The hclk part of chain 0 ends in a latch that is open while hclk is low,
# so the first clk flop never races the last hclk flop.
set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net  [odb::dbNet_create $block scan_lockup_reset]
[$tie_high findITerm L_HI] connect $tie_net
set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm GATE_N] connect [port_net hclk]
set boundary [lindex $fabric end]
[$lockup findITerm D] connect [output_net $boundary]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net
lassign [$boundary getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
$tie_high setLocation $x $y
$tie_high setPlacementStatus PLACED

set report [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        if {$inst eq $boundary} {
            set previous $lockup_net
        }
        puts $report "$chain [$inst getName]"
    }

    # scan_out is tied low in the RTL; the port now takes the chain's end.
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
close $report
puts "scan chains: $chain_count, [llength $fabric] hclk flops behind [$lockup getName]"
