# ==========================================================================
# idle_power.tcl   Power of one activity window
# ==========================================================================

load_design

if {[string match -nocase *.saif $activity]} {
    read_saif -scope $scope $activity
} else {
    read_vcd -scope $scope $activity
}
report_activity_annotation
report_power -digits 6

# Macros on their own
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ $macro_pattern"]
puts "MACRO_COUNT [llength $macros]"
if {[llength $macros] > 0} {
    report_power -digits 6 -instances $macros
}
puts "CHECK_TCL_DONE"
