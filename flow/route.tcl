# ------------------------------------------------------------------------------
# route.tcl
# Detailed routing and filler
# ------------------------------------------------------------------------------

source flow/common.tcl

read_stage 6_1_grt
if {![grt::have_routes]} {
  error "6_1_grt.odb holds no global routes"
}

# The floorplan places every SRAM with its pins on the M4 tracks.
check_sram_tracks

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set_layers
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
# Filler
# ------------------------------------------------------------------------------

# Plain fillers carry only the rails, so they go in after routing.
filler_placement $filler_cells
check_placement -verbose -report_file_name $report_dir/6_2_route_legality.rpt
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/6_2_route_drc.rpt]} {
  set handle [open $report_dir/6_2_route_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
set report [open $report_dir/6_2_route.rpt w]
puts $report [format "%-26s %12d" router_violations $violations]
close $report

write_db $build_dir/6_2_route.odb
