# ==========================================================================
# power_breakdown.tcl   Power of every cell under each activity
# ==========================================================================

load_design

set scene [sta::cmd_scene]
set cells [get_cells *]

# Spare cells
set spare_cells {}
if {$spares ne ""} {
    set in [open $spares]
    set spare_cells [get_cells [split [string trim [read $in]] "\n"]]
    close $in
}
set spare_pins 0
if {[llength $spare_cells] > 0} {
    set spare_pins [llength [get_pins -of_objects $spare_cells]]
}
puts "SPARE_PINS [llength $spare_cells] $spare_pins"

foreach {label activity table} $runs {
    puts "RUN $label"
    read_saif -scope $scope $activity
    report_activity_annotation -report_unannotated
    report_power -digits 6

    # Cells one by one
    set out [open $table w]
    foreach cell $cells {
        lassign [sta::instance_power $cell $scene] internal switching leakage
        puts $out "[get_full_name $cell]\t$internal\t$switching\t$leakage"
    }
    close $out
}
puts "CHECK_TCL_DONE"
