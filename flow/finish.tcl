# ------------------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist and routed timing
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/routed.tcl

read_corners

# The routed database, or its repair when the ECO stage is in the chain
read_stage $::env(FINAL_FROM)

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

load_routed_timing $build_dir/6_final.spef
check_constrained $report_dir/6_final_unconstrained.rpt

write_stage_reports 6_final
