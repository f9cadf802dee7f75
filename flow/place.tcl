# ------------------------------------------------------------------------------
# place.tcl
# Placement and timing repair at the slow corner
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/repair.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set setup_margin_ps   0
set repair_tns_pct    100

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

load_stage 4_1_gpl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# repair_design leaves a net held by case analysis alone, and the SDC holds
# scan_en, which reaches every flop, so it runs with the test ports free.
with_test_ports_free {repair_design}

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_place_legality.rpt
estimate_parasitics -placement
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

# The grid's own check ran at the pdn stage on every rail. Legal cells sit on
# those rails, so only the nets of new cells are checked here.
check_macros
check_supplies
check_constrained $report_dir/4_place_unconstrained.rpt

# Timing and drive reports
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/4_place_setup_ss.rpt
report_checks -unconstrained -path_delay max -group_path_count 10 > $report_dir/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_drv.rpt

# Summary
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lassign [layout_areas] cell_area macro_area

# Hold is repaired after the clock tree, so its ideal-clock figure is shown only.
set ss [lindex [get_scenes ss] 0]
set ff [lindex [get_scenes ff] 0]
set report [open $report_dir/4_place.rpt w]
foreach scene $corners {
  set slack [sta::worst_slack_scene [lindex [get_scenes $scene] 0] max]
  puts $report [format "%-26s %12.1f" setup_wns_${scene}_ps [sta::time_sta_ui $slack]]
}
puts $report [format "%-26s %12.1f" setup_tns_ss_ps \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $report [format "%-26s %12.1f" hold_wns_ff_ideal_ps \
  [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $report [format "%-26s %12d" instances [llength [$block getInsts]]]
puts $report [format "%-26s %12.3f" cell_area_um2 $cell_area]
puts $report [format "%-26s %12.3f" macro_area_um2 $macro_area]
puts $report [format "%-26s %12.3f" core_area_um2 $core_area]
puts $report [format "%-26s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_design_area

write_db $build_dir/4_place.odb
