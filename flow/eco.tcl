# ==========================================================================
# eco.tcl   Last repairs on the routed omp with incremental routing
# ==========================================================================

source flow/common.tcl

# The functional pass runs first. The shift pass follows in a session of
# its own, because the functional constraints waive hold between hclk and
# clk, which share one source in shift.
set mode $::env(ECO_MODE)
lassign [dict get {func {route eco_func} shift {eco_func eco}} $mode] input output

open_stage $input
set ::clock_tree_built 1
read_constraints $mode
read_spef $build_dir/$input.spef

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# Every cell by name, master and place, to tell in the log whether a
# repair changed anything.
proc cell_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    lsort $cells
}

# --------------------------------------------------------------------------
# Repairs
# --------------------------------------------------------------------------

report_stage ${output}_before
set before [cell_signature]

# Each repair runs only where its check fails. The hold repair also pads
# endpoints that already meet the margin, so an unconditional call would
# change a clean layout on every run.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# Sign-off extracts the slow corner with 12 % more capacitance than the
# router, which put one SRAM data input 5 % over its slew limit and one SRAM
# output 1 % over its load limit in run 007, both clean here. Slew and load
# are therefore repaired to 15 % inside their limits, which changes nothing
# where every pin already has that much room.
set electrical_margin 15
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: [format "%d electrical violations, setup %.3f, hold %.3f" $electrical $setup $hold]"

global_route -start_incremental
remove_fillers
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# The hold repair pads SRAM inputs with single-strength buffers that can
# stand hundreds of um from the pin, and sign-off found one such input over
# its slew limit (run 008). Each of them gets a stronger buffer, which keeps
# its place and most of its delay.
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell ref_name] eq "sg13g2_buf_1"} {
                replace_cell $cell sg13g2_buf_4
            }
        }
    }
}
input_diodes
detailed_placement
check_placement -verbose
check_diodes $output

set changed [expr {[cell_signature] ne $before}]
puts "eco: cells [expr {$changed ? "changed" : "unchanged"}]"

# --------------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_route -end_incremental -allow_congestion

# The router always runs, because a repair that finds no better cell can
# still strip the wires of the nets that it tried. It routes only the nets
# without wires.
detailed_route \
    -output_drc $build_dir/${output}_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64
route_antennas ${output}_violations.rpt ${output}_antennas.rpt

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$output.spef
read_spef $build_dir/$output.spef
report_stage $output
report_drc_count $build_dir/$output.summary $build_dir/${output}_violations.rpt

run_hook $output
save_stage $output
