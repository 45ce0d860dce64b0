# ==========================================================================
# common.tcl   Views, corners and stage procedures of omp
# ==========================================================================

source flow/settings.tcl
source flow/diodes.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

define_corners slow fast
foreach {corner cells_pvt sram_pvt} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
} {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells_pvt.lib
    foreach size $sram_sizes {
        read_liberty -corner $corner $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_pvt.lib
    }
}

# Kept out of every repair: clock gates and latches are placed by hand,
# the second flop size and the hold cell are the kit's own exclusions, and
# decap cells break rule M1.b.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_decap_*}

# --------------------------------------------------------------------------
# Stage procedures
# --------------------------------------------------------------------------

# The SRAM views tie each pin's gate area to one layer, so the router
# judged Metal2 into A_ADDR free of it while the open antenna checker held
# it to the ratio (245 against 200). A run-time copy without the layer
# clause makes the router judge every layer, as that checker does.
proc sram_lef {size} {
    set name RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    set channel [open $::sram_dir/lef/$name]
    set text [read $channel]
    close $channel
    regsub -all -line {^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;} $text {\1 ;} text
    file mkdir $::build_dir/lef
    set copy $::build_dir/lef/$name
    set channel [open $copy.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.new $copy
    return $copy
}

proc read_physical {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach size $::sram_sizes {
        read_lef [sram_lef $size]
    }
}

proc open_stage {name} {
    read_db $::build_dir/$name.odb
}

proc read_constraints {mode} {
    read_sdc constraints/omp_$mode.sdc
    source $::platform_dir/setRC.tcl
}

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc report_stage {name} {
    set report $::build_dir/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts "stage $name corner $corner setup [format %.3f $setup] hold [format %.3f $hold]"
    }
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts "stage $name wns [format %.3f $wns] tns [format %.3f $tns] hold [format %.3f $hold]"
    set summary [open $::build_dir/$name.summary w]
    puts $summary "wns [format %.3f $wns]\ntns [format %.3f $tns]\nhold [format %.3f $hold]"
    lassign [area_figures] cells macros core
    puts $summary "cell_area [format %.0f $cells]\nmacro_area [format %.0f $macros]"
    puts $summary "utilization [format %.4f [expr {($cells + $macros) / $core}]]"
    close $summary
}

# Standard-cell area without fill, SRAM area and core area, in um2.
proc area_figures {} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDefUnits]) ** 2}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    list $cells $macros [expr {[$core dx] * double([$core dy]) / $scale}]
}

# Overflow of the last global route, counted from its congestion report.
proc report_routing_overflow {summary_file congestion_file} {
    # The router writes the report only where congestion is left.
    set overflow 0
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file]
        set text [read $channel]
        close $channel
        set overflow [regexp -all -line {^violation type:} $text]
    }
    set summary [open $summary_file a]
    puts $summary "overflow $overflow"
    if {[info exists ::routable]} {
        puts $summary "routable [expr {$::routable ? 1 : 0}]"
    }
    close $summary
    puts "global route overflow: $overflow congested cells"
}

# Violations left by the detailed router, counted from its report.
proc report_drc_count {summary_file drc_file} {
    if {![file exists $drc_file]} {
        error "no detailed routing report $drc_file"
    }
    set channel [open $drc_file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set summary [open $summary_file a]
    puts $summary "drc $count"
    close $summary
    puts "detailed route violations: $count"
}

# Antennas left on detailed routes are repaired and the touched nets routed
# again, a few rounds at most. The stage stops if any is left.
proc route_antennas {drc_name report_name} {
    set report $::build_dir/$report_name
    for {set round 1} {[set count [check_antennas -report_file $report]] > 0} {incr round} {
        if {$round > $::antenna_rounds} {
            error "$count antenna violations left after $::antenna_rounds rounds, see $report"
        }
        puts "antenna round $round: $count violations"
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        detailed_route \
            -output_drc $::build_dir/$drc_name \
            -bottom_routing_layer Metal2 \
            -top_routing_layer Metal5 \
            -droute_end_iter 64
    }
    puts "antenna violations: 0"
}

# Diodes at the block's inputs and at the SRAMs' inputs, added where a
# repair left a target without one. The caller legalizes the placement.
proc input_diodes {} {
    add_input_diodes $::diode_cell $::diode_reach $::macro_diode_reach 1
}

# Stops the stage if any input is left without a diode in reach.
proc check_diodes {name} {
    set missing [check_input_diodes $::diode_cell $::diode_reach $::macro_diode_reach 1 $::build_dir/${name}_diodes.rpt]
    if {$missing} {
        error "$missing inputs without a diode in reach, see ${name}_diodes.rpt"
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Earliest and latest clk arrival over every register and SRAM clock pin at
# the slow corner, SRAM clock trees included.
proc clock_extremes {} {
    with_output_to_variable text {
        report_clock_latency -clock clk -corner slow -include_internal_latency -digits 3
    }
    set rise_part [lindex [regexp -inline {rise -> rise(.*?)fall -> fall} $text] 1]
    if {![regexp {([-0-9.]+)\s+network latency (\S+)\s+([-0-9.]+) network latency (\S+)} $rise_part -> earliest early_pin latest late_pin]} {
        error "clock clk: latency report not understood"
    }
    list $earliest $early_pin $latest $late_pin $text
}
