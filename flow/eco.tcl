# ------------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed database, with extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/routed.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Sign-off extracts afresh, so the repairs aim a little past zero.
set setup_margin_ps   10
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
# Cells before the repair
# ------------------------------------------------------------------------------

# Each cell's master and the net on each of its pins, so that every cell the
# repairs add, resize or rewire is found after them.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $states
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

remove_fillers
set before [cell_states]
set_layers
global_route -start_incremental

# Setup first, by sizes and new buffers only: a removed buffer or a cloned
# gate would leave nets that no kept cell names.
repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning
repair_hold_free $hold_margin_ps

# Cells that are new, of another master, or on other nets
set after [cell_states]
set changed {}
set locked {}
set added 0
set resized 0
set rewired 0
dict for {name state} $after {
  set inst [$block findInst $name]
  if {![dict exists $before $name]} {
    incr added
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  lassign $state new_master new_pins
  if {$old_master ne $new_master} {
    incr resized
    lappend changed $inst
  } elseif {$old_pins ne $new_pins} {
    incr rewired
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $before] + $added - [dict size $after]}]
if {$removed != 0} {
  error "eco: $removed cells were removed, which the repairs must not do"
}

# Only the changed cells move while they are legalised; the rest are placed
# again after.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: $added cells added, $resized resized, $rewired rewired"

# Every net on a changed cell lost or gained pins or moved with it: its wires
# go, so that the router draws it again.
set torn [dict create]
foreach inst $changed {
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

set report [open $report_dir/6_3_eco_changes.rpt w]
puts $report [format "%-26s %12d" cells_added $added]
puts $report [format "%-26s %12d" cells_resized $resized]
puts $report [format "%-26s %12d" cells_rewired $rewired]
puts $report [format "%-26s %12d" nets_rerouted [dict size $torn]]
puts $report [format "%-26s %12d" router_violations [router_violations $report_dir/6_3_eco_drc.rpt]]
close $report

write_db $build_dir/6_3_eco.odb

# Timing of the repaired layout, extracted again
load_routed_timing $build_dir/6_3_eco.spef
write_stage_reports 6_3_eco
