# ------------------------------------------------------------------------------
# hold.tcl
# Hold repair on global-routing estimates, in a session of its own
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Extracted hold slack at FF against these estimates, over the 19,302
# endpoints of run 24: median -0.8 ps, 5th centile -7.5 ps, 1st centile
# -16.5 ps, worst -37.0 ps. A 30 ps margin took 14,237 buffers and cost 56 ps
# of setup on input ports (run 21), so the repair aims at the first centile
# and the routed database's few misses are for the ECO.
set hold_margin_ps    17

# Scan links between neighbours on one clock leaf. Their slack moved from
# this stage's estimate to extraction by -2.9 ps at the first centile and
# -10.1 ps at worst, and none ended under 10 ps (run 37).
set scan_margin_ps    5

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

load_stage 6_1_grt 1
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair works inside incremental global routing, which then routes only
# the nets that the new buffers touch. Routing every net again moved the clock
# arrivals and left hold 37.5 ps short at FF (run 17); incrementally the
# margin held (run 18).
set_layers
global_route -start_incremental
repair_hold_split $hold_margin_ps $scan_margin_ps
detailed_placement
check_placement -verbose -report_file_name $report_dir/6_1_hold_legality.rpt

global_route -end_incremental -congestion_report_file $report_dir/6_1_hold_congestion.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_constrained $report_dir/6_1_hold_unconstrained.rpt

write_stage_reports 6_1_hold

write_db $build_dir/6_1_hold.odb
