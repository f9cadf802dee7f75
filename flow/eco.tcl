# ------------------------------------------------------------------------------
# eco.tcl
# Hold repair on the routed database, with extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/routed.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Sign-off extracts afresh, so the repair aims a little past zero.
set hold_margin_ps    10

# ------------------------------------------------------------------------------
# Design, corners and routed parasitics
# ------------------------------------------------------------------------------

read_corners
read_stage 6_2_route
check_sram_tracks
load_routed_timing $build_dir/6_3_eco_before.spef
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
write_stage_reports 6_3_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
set_layers
global_route -start_incremental

repair_hold_free $hold_margin_ps

# Only the new cells move: every other one is locked while they are
# legalised, and placed again after.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added"

# Every net on a new cell lost or gained pins: its wires go, so that the
# router draws it again.
set torn [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $torn [$net getName]]} {
      continue
    }
    dict set torn [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $torn] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routing and filler
# ------------------------------------------------------------------------------

file delete -force $report_dir/6_3_eco_drc.rpt
detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -verbose 1
fill_core 6_3_eco

set report [open $report_dir/6_3_eco.rpt w]
puts $report [format "%-26s %12d" cells_added [llength $added]]
puts $report [format "%-26s %12d" nets_rerouted [dict size $torn]]
puts $report [format "%-26s %12d" router_violations [router_violations $report_dir/6_3_eco_drc.rpt]]
close $report

write_db $build_dir/6_3_eco.odb
