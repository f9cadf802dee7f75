# ------------------------------------------------------------------------------
# views_timing.tcl
# One timing view of the routed block
# ------------------------------------------------------------------------------

source flow/common.tcl

set final_odb     $::env(VIEWS_ODB)
set view_kind     $::env(VIEWS_KIND)
set view_corners  $::env(VIEWS_CORNERS)
set spef_stem     $::env(VIEWS_SPEF_STEM)
set sdc_file      $::env(VIEWS_SDC)
set view_file     $::env(VIEWS_FILE)

if {$view_kind ni {model constraints}} {
  error "unknown view kind $view_kind"
}

# A model with a second corner loaded takes the slow corner's clock-to-output
# delays, so the session must hold exactly one.
if {$view_kind eq "model" && [llength $view_corners] != 1} {
  error "a timing model takes one corner, not {$view_corners}"
}

# ------------------------------------------------------------------------------
# Design, corners and parasitics
# ------------------------------------------------------------------------------

define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [concat [kit_liberty $corner] [macro_liberty $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $final_odb

foreach corner $view_corners {
  read_spef -corner $corner ${spef_stem}_${corner}.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The budgets count from the mean arrival over the built tree.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

foreach corner $view_corners {
  set scene [lindex [get_scenes $corner] 0]
  puts [format "%-4s setup %10.1f ps  hold %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

if {$view_kind eq "model"} {
  write_timing_model -library_name [file rootname [file tail $view_file]] -cell_name cbca $view_file
} else {
  write_sdc -no_timestamp $view_file
}

if {![file exists $view_file] || [file size $view_file] == 0} {
  error "$view_file was not written"
}
