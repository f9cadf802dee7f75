# ------------------------------------------------------------------------------
# eco.tcl
# Setup and hold repair on the routed database, with extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/routed.tcl
source flow/eco_swap.tcl
source flow/late_repair.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Sign-off extracts afresh, so the repairs aim a little past zero.
set setup_margin_ps   10
set hold_margin_ps    10

# Setup at SS is to have 25 ps at sign-off. With the stronger clock leaves
# of the tree stage, the hold stage left the paths from the stream data
# ports at +22.7 ps (run 50), behind hold cells that the port pass added, so
# the swaps to a faster flavour aim at 30 ps, where no cell or wire is added.
set setup_aim_ps      30

# Percent of the slew and capacitance limits kept free
set drive_margin_pct  10

# Groups of the loads of a net over the slew limit, each behind a buffer of
# its own (flow/late_repair.tcl): at most 16 loads within 40 um of half
# perimeter. On the hold stage of run 47 one BUFx4 drove eight gates' SE pins
# within 16 um on a net of 10 fF.
set split_group_size  16
set split_span_um     40
set split_buffer      BUFx4_ASAP7_75t_$primary

# ------------------------------------------------------------------------------
# Design, corners and routed parasitics
# ------------------------------------------------------------------------------

# Parasitics of the routed database extracted in a session of its own, read
# at every corner, with propagated clocks and the SDC as after the tree. With
# extraction in this session, the router drew over a million violations
# (run 29), where a probe that tore a few nets without extracting first held
# at 479 at the same point, so this session does not extract before it
# routes.
proc read_routed_timing {odb spef} {
  global corners platform_dir
  source $platform_dir/setRC.tcl
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete -force $spef
  if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] flow/extract.tcl \
         >$spef.log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $odb failed: $message (log $spef.log)"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
}

read_corners
read_stage 6_2_route_unfilled
check_sram_tracks
read_routed_timing $build_dir/6_2_route_unfilled.odb $build_dir/6_3_eco_before.spef
set_dont_use [lsearch -all -inline -not $dont_use SDF*]
write_stage_reports 6_3_eco_before

# Worst setup or hold slack over every corner, in ps
proc worst_slack_all {} {
  global corners
  set worst 1e9
  foreach scene $corners {
    set handle [lindex [get_scenes $scene] 0]
    foreach kind {max min} {
      set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $handle $kind]])}]
    }
  }
  return $worst
}
set worst_before [worst_slack_all]

set drive_before [drive_violations]

# ------------------------------------------------------------------------------
# Threshold-voltage swaps in place
# ------------------------------------------------------------------------------

# The driver of each net over its slew or capacitance limit takes the SLVT
# cell of the same size, which has the same outline and pins, so no wire
# changes. Run 28's one slew miss (place11329/A, 331 ps against 320 at SS)
# went under the limit when its driver, a BUFx2 in LVT, took SLVT.
proc swap_slow_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set swaps 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    set faster [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$faster eq "NULL" || $faster eq $master || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    $inst swapMaster $faster
    incr swaps
    puts "eco: [$master getName] to [$faster getName] at [$inst getName], for $pin_name"
  }
  return $swaps
}

set swaps [swap_slow_drivers]

# Hold, then setup, by the next flavour on each failing path. A clean rebuild
# of run 28's flow left the hold stage at +12.0 ps at FF against run 28's
# +13.6, and run 28 kept only 0.2 ps once routed, so a routed hold miss of a
# few ps can come from global routing's own variation. A slower flavour on
# the path's last cells covers it with no new cell or wire.
incr swaps [swap_for_hold $hold_margin_ps $setup_margin_ps]
incr swaps [swap_for_setup $setup_aim_ps $hold_margin_ps]
set drive_swapped [drive_violations]
set worst_swapped [worst_slack_all]
puts "eco: $swaps cells swapped in place; $drive_swapped slew or capacitance misses and worst slack $worst_swapped ps left"

# Repairs that add or move cells, and the routing that they need, follow only
# where a miss is left. The router takes most of an hour a pass on this
# block even for a few hundred nets (run 29: 1,595 violations after its
# first pass, on 173 torn nets).
set route_repairs [expr {$drive_swapped > 0 || $worst_swapped < 0}]
if {$route_repairs && $swaps > 0} {
  fill_core 6_3_eco_swapped
  write_db $build_dir/6_3_eco_swapped.odb
  remove_fillers
}
set repaired_ok 1
set added 0
set split_added 0
set resized $swaps
set rewired 0
set rerouted 0
set clock_rerouted 0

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

if {$route_repairs} {
  set before [cell_states]
  set_layers
  global_route -start_incremental

  # Registers keep their masters in the repair, so that no clock net is torn:
  # a resized register's nets are all drawn again, its clock leaf too, and
  # the scan links on that leaf have only a few ps of hold margin. Run 42's
  # repair pass, in which registers could be resized, lost hold to -37.2 ps.
  set_dont_use [get_lib_cells */SDF*]

  # The legalizer places each inserted buffer and must have seen the rows
  # first; with every cell locked this moves nothing.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets over the slew limit are split by their loads' positions before the
  # general repair, which then finds little left to do.
  set slow [with_test_ports_free slow_nets]
  set split_added [split_nets $slow $split_buffer $split_group_size $split_span_um]

  # Slew and capacitance first, then setup by sizes and new buffers only (a
  # removed buffer or a cloned gate would leave nets that no kept cell names),
  # then hold. Run 28's routed layout had one input over the slew limit at SS
  # (place11329/A, 331 ps against 320) that global routing's margins had left.
  with_test_ports_free [list repair_design -slew_margin $drive_margin_pct -cap_margin $drive_margin_pct]
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal -skip_gate_cloning
  repair_hold_free $hold_margin_ps

  # Cells that are new, of another master, or on other nets. A new cell's nets
  # and a resized cell's nets are drawn again; on a cell that only changed nets
  # (a load that a hold buffer now drives), only the nets of the pins that
  # changed are, so that its clock and scan-enable nets keep their wires.
  set after [cell_states]
  set locked {}
  set torn [dict create]
  set added 0
  set resized 0
  set rewired 0
  proc tear_later {name} {
    upvar 1 torn torn
    if {$name ne ""} {
      dict set torn $name 1
    }
  }
  dict for {name state} $after {
    set inst [$block findInst $name]
    lassign $state new_master new_pins
    if {![dict exists $before $name]} {
      incr added
      foreach net $new_pins { tear_later $net }
      continue
    }
    lassign [dict get $before $name] old_master old_pins
    if {$old_master ne $new_master} {
      incr resized
      foreach net $old_pins { tear_later $net }
      foreach net $new_pins { tear_later $net }
      continue
    }
    if {$old_pins ne $new_pins} {
      incr rewired
      foreach old $old_pins new $new_pins {
        if {$old ne $new} {
          tear_later $old
          tear_later $new
        }
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr {[dict size $before] + $added - [dict size $after]}]
  if {$removed != 0} {
    error "eco: $removed cells were removed, which the repairs must not do"
  }
  if {($added + $resized + $rewired) > 0 && [dict size $torn] == 0} {
    error "eco: cells changed but no net was found to route again"
  }

  # Only the new and resized cells move while they are legalised; the rest are
  # placed again after.
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $added cells added, $resized resized, $rewired rewired"

  # The wires of the nets found above go, so that the router draws them again.
  set rerouted 0
  set clock_rerouted 0
  dict for {name _} $torn {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr rerouted
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_rerouted
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $rerouted nets rerouted, $clock_rerouted of them clock nets"
  global_route -end_incremental -congestion_report_file $report_dir/6_3_eco_congestion.rpt

  # ------------------------------------------------------------------------------
  # Detailed routing and filler
  # ------------------------------------------------------------------------------

  # The router draws every net that has guides, over the wires that stand (run
  # 24: 961,129 guides read and two million violations at 60% of the first
  # pass). A net that keeps its wires loses its guides, so that only the torn
  # nets are drawn. A net torn after the repairs keeps the guides that the
  # database holds, or gets new ones from incremental global routing.
  proc keep_wires_without_guides {} {
    upvar 1 torn torn
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [dict exists $torn [$net getName]] || [$net getWire] eq "NULL"} {
        continue
      }
      $net clearGuides
      incr kept
    }
    puts "eco: $kept routed nets keep their wires without guides"
  }

  # The router gets a bounded number of passes. On the routed database it can
  # find no access point on a pin that nothing changed and stop (DRT-1231 on
  # the SE pin of g_slice[3].u_cost_slice.g_item[3].item_q[2]_reg in run 24,
  # on the D pin of g_slice[2].u_cost_slice.lower_q[213]_reg in run 47). A
  # router that stops has already taken every kept net's wires out of the
  # database: in run 47 the second try found no routed net left. So a stop
  # ends the repaired layout, and the stage chooses between the routed layout
  # and the swaps alone. Run 47's first try had 866 violations after its
  # first pass and 862 after its second, each pass taking about six minutes,
  # so passes beyond four are not run.
  set route_passes 4
  keep_wires_without_guides
  file delete -force $report_dir/6_3_eco_drc.rpt
  if {[catch {detailed_route -output_drc $report_dir/6_3_eco_drc.rpt -verbose 1 \
                -droute_end_iter $route_passes} result]} {
    puts "eco: detailed routing of the repairs stopped: $result"
    set repaired_ok 0
  }
}

# Timing of the repaired layout, extracted again. Without one, the figures
# after the repairs stand at the swaps' and the repaired layout is no
# candidate.
if {$repaired_ok} {
  fill_core 6_3_eco
  set violations [expr {$route_repairs ? [router_violations $report_dir/6_3_eco_drc.rpt] : 0}]
  write_db $build_dir/6_3_eco.odb
  load_routed_timing $build_dir/6_3_eco.spef
  write_stage_reports 6_3_eco
  set worst_after [worst_slack_all]
  set drive_after [drive_violations]
} else {
  set violations -1
  set worst_after $worst_swapped
  set drive_after $drive_swapped
}

# The stage gives the best of three layouts: the routed one, the one with the
# swaps alone, and the repaired one if it routed clean. Best is the fewest
# kinds of miss (timing, slew and capacitance), then the better worst slack,
# then the fewer drive misses. Run 42's repair pass met every slew limit but
# left hold at -37.2 ps, against +1.1 ps after the swaps alone.
proc eco_rank {worst drive} {
  return [list [expr {($worst < 0) + ($drive > 0)}] [expr {-$worst}] $drive]
}
set candidates [list [list routed [eco_rank $worst_before $drive_before] $build_dir/6_2_route.odb]]
if {$route_repairs && $swaps > 0} {
  lappend candidates [list swapped [eco_rank $worst_swapped $drive_swapped] $build_dir/6_3_eco_swapped.odb]
}
if {$route_repairs && $repaired_ok && $violations == 0} {
  lappend candidates [list repaired [eco_rank $worst_after $drive_after] $build_dir/6_3_eco.odb]
}
if {!$route_repairs} {
  set candidates [list [list swapped [eco_rank $worst_after $drive_after] $build_dir/6_3_eco.odb]]
}
set chosen [lindex [lsort -command {apply {{a b} {
  foreach x [lindex $a 1] y [lindex $b 1] {
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}}} $candidates] 0]
lassign $chosen kept unused kept_db
set taken [expr {$kept ne "routed"}]
if {$kept_db ne "$build_dir/6_3_eco.odb"} {
  file copy -force $kept_db $build_dir/6_3_eco.odb
}
set report [open $report_dir/6_3_eco_changes.rpt w]
puts $report [format "%-26s %12d" cells_added $added]
puts $report [format "%-26s %12d" cells_resized $resized]
puts $report [format "%-26s %12d" cells_rewired $rewired]
puts $report [format "%-26s %12d" nets_rerouted $rerouted]
puts $report [format "%-26s %12d" clock_nets_rerouted $clock_rerouted]
puts $report [format "%-26s %12d" split_buffers $split_added]
puts $report [format "%-26s %12d" router_violations $violations]
puts $report [format "%-26s %12.1f" worst_slack_before_ps $worst_before]
puts $report [format "%-26s %12.1f" worst_slack_after_ps $worst_after]
puts $report [format "%-26s %12d" drive_misses_before $drive_before]
puts $report [format "%-26s %12d" drive_misses_after $drive_after]
puts $report [format "%-26s %12d" cells_swapped $swaps]
puts $report [format "%-26s %12d" routed_repairs $route_repairs]
puts $report [format "%-26s %12d" eco_taken $taken]
puts $report [format "%-26s %12s" layout_kept $kept]
close $report
puts "eco: worst slack $worst_before ps before, $worst_swapped ps after the swaps, $worst_after ps at the end; the $kept layout stands"
