# ==========================================================================
# clock_report.tcl   Insertion delay and skew over all clk sinks
# ==========================================================================

# Every register clock pin and every SRAM clock pin behind clk counts, at
# the slow corner. Clock gates are not sinks.
set insertion_limit 2.7
set skew_limit      0.6

# The caps bound the tree itself, so they are judged without the on-chip
# variation derates, which stay on every timing check. The derates are
# restored from the constraints afterwards.
lassign [clock_extremes] derated_early - derated_late - -
set_timing_derate -early 1.0
set_timing_derate -late  1.0
lassign [clock_extremes] earliest early_pin latest late_pin latency_text
source constraints/omp_electrical.sdc

set skew [expr {$latest - $earliest}]
set derated_skew [expr {$derated_late - $derated_early}]
set clock_summary [open $build_dir/clock_tree.rpt w]
puts $clock_summary $latency_text
puts $clock_summary "insertion [format %.3f $latest] $late_pin"
puts $clock_summary "earliest [format %.3f $earliest] $early_pin"
puts $clock_summary "skew [format %.3f $skew]"
puts $clock_summary "derated_insertion [format %.3f $derated_late]"
puts $clock_summary "derated_skew [format %.3f $derated_skew]"
close $clock_summary

puts "clock clk: insertion [format %.3f $latest] ns, skew [format %.3f $skew] ns at the slow corner (with derates [format %.3f $derated_late] and [format %.3f $derated_skew])"
if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "clock clk: over the caps of $insertion_limit ns insertion and $skew_limit ns skew"
}
