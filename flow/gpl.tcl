# ==========================================================================
# gpl.tcl   Global placement and scan stitching of omp
# ==========================================================================

source flow/common.tcl
open_stage grid
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

global_placement -density $place_density -routability_driven

# --------------------------------------------------------------------------
# SRAM tie cells
# --------------------------------------------------------------------------

# Each SRAM gets tie cells of its own at its pins, so the tied BIST, mask
# and delay pins need no tie net along the bank tops. The flops' tied
# resets keep the shared nets, which the repair buffers by place.
set block [ord::get_db_block]
set tie_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set ties {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            set master [[$driver getInst] getMaster]
            if {[$driver isOutputSignal] && [$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
                dict lappend ties [$master getName] $iterm
            }
        }
    }
    dict for {master pins} $ties {
        set name [string map {. _} [$macro getName]]_[string range $master 7 end]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $tie_net
        }
        lassign [[lindex $pins 0] getAvgXY] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr tie_count
    }
}
global_connect
puts "SRAM tie cells: $tie_count"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source flow/scan_stitch.tcl
global_connect

# Place the chains' short hops once more with the new wiring.
global_placement -density $place_density -routability_driven -incremental

run_hook gpl
estimate_parasitics -placement
report_stage gpl
save_stage gpl
write_verilog $build_dir/gpl.v
write_def $build_dir/gpl.def
