# ------------------------------------------------------------------------------
# route.tcl
# Detailed routing and filler
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/routed.tcl

read_stage 6_1_hold
if {![grt::have_routes]} {
  error "6_1_hold.odb holds no global routes"
}

# The floorplan places every SRAM with its pins on the M4 tracks.
check_sram_tracks

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_layers
# Reports of an earlier run are removed, so that none is read in place of this
# run's.
foreach old_report [glob -nocomplain $report_dir/6_2_route_drc.rpt*] {
  file delete $old_report
}
# A report after every pass shows where the violations lie while the run
# goes on.
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -drc_report_iter_step 1 -verbose 1

# The kit has no antenna rules, so the check reads nothing; it still runs to
# prove that.
check_antennas -report_file $report_dir/6_2_route_antenna.rpt

# The routed database is kept before fill, so that a failure after it does not
# cost the route.
write_db $build_dir/6_2_route_unfilled.odb

# ------------------------------------------------------------------------------
# Filler and checks
# ------------------------------------------------------------------------------

fill_core 6_2_route
set report [open $report_dir/6_2_route.rpt w]
puts $report [format "%-26s %12d" router_violations [router_violations $report_dir/6_2_route_drc.rpt]]
close $report

write_db $build_dir/6_2_route.odb
