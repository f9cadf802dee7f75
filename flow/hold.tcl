# ------------------------------------------------------------------------------
# hold.tcl
# Hold repair on global-routing estimates, in a session of its own
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/late_repair.tcl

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

# Paths from input ports. On run 47's routed layout the one hold miss was
# the link from scan_in[11] to the first flop of its chain, whose slack fell
# by 34.3 ps at SS from this stage's estimate to the extraction. Over the
# paths from every input port within 80 ps of a miss, the slack fell by up to
# 38.2 ps at FF (scan_in[1]) and 34.3 ps at SS, by 22.0 and 34.3 ps at the
# first centile, and rose slightly at the median. The margin covers the
# worst of these with 7 ps to spare.
set port_margin_ps    45
set port_setup_ps     30

# Nets with 64 loads or more are held to an estimated slew of 175 ps, and
# nets behind a hold cell to 220 ps (flow/late_repair.tcl). From this
# stage's estimate to run 47's routed extraction the slew of such nets grew
# by up to 1.72 and 1.38 times, which puts either target near 300 ps against
# the 320 ps limit. Run 47 routed with no split, and its only wide net over
# the limit had 86 loads. From 32 loads, 175 nets took 878 buffers in run
# 48, and from 64 loads the same nets would take 326. A BUFx2 drives each
# group of at most 16 loads within 40 um. No split buffer's output in run
# 48 had less than 77 ps of estimated setup slack at SS, so the weaker cell
# costs no miss.
set wide_loads        64
set wide_slew_ps      175
set weak_slew_ps      220
set split_buffer      BUFx2_ASAP7_75t_$primary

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

# Port paths to their own margin, then the nets whose slew would outgrow the
# limit once routed, each in a round of incremental routing.
global_route -start_incremental
repair_port_hold $port_margin_ps $port_setup_ps
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_hold_congestion_ports.rpt
estimate_parasitics -global_routing

global_route -start_incremental
lassign [with_test_ports_free [list nets_over_target $wide_loads $wide_slew_ps $weak_slew_ps]] wide_nets weak_nets
puts "hold stage: [llength $wide_nets] nets with $wide_loads loads or more over $wide_slew_ps ps, [llength $weak_nets] nets behind a hold cell over $weak_slew_ps ps"
split_nets $wide_nets $split_buffer 16 40
buffer_at_drivers $weak_nets $split_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_hold_congestion_slew.rpt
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
