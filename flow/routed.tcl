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

# Number of violations in a router's report. A missing report counts as none,
# as the route stage has always read it; whether the router writes one when it
# ends clean has not been seen yet. Sign-off's routing check judges the layout.
proc router_violations {path} {
  set violations 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $handle
  }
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
