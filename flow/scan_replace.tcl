# ==========================================================================
# scan_replace.tcl   Swap every flop to its scan flop
# ==========================================================================

source flow/common.tcl
open_stage floorplan

# The kit's scan_replace crashes once the grid exists, so the swap is done
# here on the database, before the grid and the placement.
set scan_of {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
    error "no scan_en net"
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_of $name]} {
        if {[$master isSequential] && ![$master isBlock] && $name ni {sg13g2_slgcp_1}} {
            lappend skipped "[$inst getName] ($name)"
        }
        continue
    }

    set scan_master [$db findMaster [dict get $scan_of $name]]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    foreach group [list [$inst getGroup]] {
        if {$group ne "NULL"} {
            $group removeInst $inst
            $group addInst $scan_inst
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}

if {[llength $skipped]} {
    error "sequential cells without a scan form: [lrange $skipped 0 9]"
}
puts "scan flops: $swapped"

run_hook scan_replace
save_stage scan
