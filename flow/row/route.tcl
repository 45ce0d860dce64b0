# ==========================================================================
# route.tcl   Global and detailed routing of omp_row
# ==========================================================================

source flow/row/common.tcl
open_stage place
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

file delete -force $build_dir/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $build_dir/route_violations.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $build_dir/route_antennas.rpt

# --------------------------------------------------------------------------
# Abutted nets
# --------------------------------------------------------------------------

# Nets between neighbouring blocks join by the touch of their pins, and
# the router leaves them unwired. A wire on one means that the pins no
# longer touch, so the stage fails after the database is written.
set block [ord::get_db_block]
set abutted 0
set wired {}
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [llength [$net getBTerms]]} continue
    if {![[[[lindex $pins 0] getInst] getMaster] isBlock] || ![[[[lindex $pins 1] getInst] getMaster] isBlock]} continue
    incr abutted
    if {[$net getWire] ne "NULL"} {
        lappend wired [$net getName]
    }
}

set channel [open $build_dir/route_violations.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set summary [open $build_dir/route.summary w]
puts $summary "drc $violations\nabutted $abutted\nabutted_wired [llength $wired]"
close $summary
puts "detailed route violations: $violations"
puts "abutted nets: $abutted, with router wires: [llength $wired]"

save_stage route

if {[llength $wired]} {
    error "router wires on abutted nets: [lrange $wired 0 9]"
}
