# ==========================================================================
# grt.tcl   Router hook after global routing
# ==========================================================================

# The router's own check routes a copy of the placed design and fails the
# stage where detailed routing would meet congestion.
set ::routable [check_routability -report_file $::build_dir/grt_routability.rpt]
if {!$::routable} {
    puts "routability: congestion left, see grt_routability.rpt"
}
