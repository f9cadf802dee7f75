# ------------------------------------------------------------------------------
# gpl.tcl
# Global placement, scan chains and port buffers
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/repair.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set place_density     0.60

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

load_stage 3_pdn

# Entry checks
check_macros
check_supplies
check_constrained $report_dir/4_1_gpl_entry_unconstrained.rpt

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set_layers
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis (test_mode, scan_en), which
# switch in test, so those get a buffer of their own.
buffer_ports -buffer_cell $buffer_cell
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $loads] > 0} {
    lassign [$bterm getFirstPinLocation] found x y
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The placed-design checks of CI read this database. Unlegalized, 19 cells
# stood within the monitor's 2 um halo (run 41).
detailed_placement
check_placement -verbose -report_file_name $report_dir/4_1_gpl_legality.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Timing-driven placement and the port buffers add cells with no supply yet.
global_connect
check_macros
check_supplies
check_constrained $report_dir/4_1_gpl_unconstrained.rpt

write_db $build_dir/4_1_gpl.odb
