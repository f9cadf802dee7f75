# ------------------------------------------------------------------------------
# routed.tcl
# Steps shared by the stages that work on the routed database
# ------------------------------------------------------------------------------

# Plain fillers carry only the rails, so they go in after routing.
proc fill_core {stage} {
  global filler_cells report_dir
  filler_placement $filler_cells
  check_placement -verbose -report_file_name $report_dir/${stage}_legality.rpt
  global_connect
  check_supplies
}

# Number of violations in a router's report. The router writes the report
# at its end, empty when it ends clean (seen in run 15), so a missing report
# means the count cannot be read, and that stops the stage. The caller removes
# an earlier report first.
proc router_violations {path} {
  if {![file exists $path]} {
    error "router report $path was not written"
  }
  set violations 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
  return $violations
}

# Extracted parasitics at every corner, propagated clocks and the SDC as
# after the tree
proc load_routed_timing {spef} {
  global platform_dir corners
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
}
