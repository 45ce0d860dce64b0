# ==========================================================================
# common.tcl   Views, corners and stage procedures of omp_row
# ==========================================================================

source flow/row/settings.tcl
source flow/diodes.tcl

set build_dir $::env(ROW_BUILD)
set_thread_count $thread_count

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The block's models come one per corner from its own build.
define_corners slow fast
foreach {corner cells_pvt} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells_pvt.lib
    read_liberty -corner $corner $::env(BLOCK_LIB_[string toupper $corner])
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dllrq_1 sg13g2_dllr_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_decap_*}

# --------------------------------------------------------------------------
# Stage procedures
# --------------------------------------------------------------------------

proc read_physical {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::env(BLOCK_LEF)
}

# Stops the stage if a row input or a gate that it drives is left without
# a diode in reach (flow/diodes.tcl).
proc check_diodes {name} {
    set missing [check_input_diodes $::diode_master $::diode_reach 0 0 $::build_dir/${name}_diodes.rpt]
    if {$missing} {
        error "$missing row inputs without a diode in reach, see ${name}_diodes.rpt"
    }
}

proc open_stage {name} {
    read_db $::build_dir/$name.odb
}

proc read_constraints {mode} {
    read_sdc constraints/omp_row_$mode.sdc
    source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# The four block instances, west to east by name.
proc row_blocks {} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::block_master} {
            lappend named [list [$inst getName] $inst]
        }
    }
    if {[llength $named] != $::block_count} {
        error "expected $::block_count instances of $::block_master, found [llength $named]"
    }
    lmap entry [lsort -dictionary -index 0 $named] { lindex $entry 1 }
}

proc report_stage {name} {
    set report $::build_dir/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    set summary [open $::build_dir/$name.summary w]
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts "stage $name corner $corner setup [format %.3f $setup] hold [format %.3f $hold]"
        puts $summary "setup_$corner [format %.3f $setup]\nhold_$corner [format %.3f $hold]"
    }
    puts $summary "tns [format %.3f [total_negative_slack -max]]"
    close $summary
}
