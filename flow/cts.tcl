# ------------------------------------------------------------------------------
# cts.tcl
# Long leaves split, clock tree pads, port budgets and hold repair
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/clock_balance.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set pad_buffer        BUFx2_ASAP7_75t_$primary
set tree_buffer       BUFx12_ASAP7_75t_$primary
set leaf_masters      [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f} {string cat BUFx $size _ASAP7_75t_$primary}]
set gate_masters      [lmap size {1 2 3 4 5} {string cat ICGx $size _ASAP7_75t_$primary}]
set leaf_slew_ps      60
set leaf_slew_bar_ps  70
set pad_step_ps       30
set target_share      0.9
set setup_margin_ps   40
set hold_margin_ps    15

# Scan links join neighbours on one clock leaf once the chains are stitched
# again below, so little of their clock path is unshared and their Q-to-SI
# nets are short. They are repaired to a margin of their own. With the 15 ps
# of data paths, about 10,380 scan inputs fell under it (run 36).
set scan_margin_ps    5
set max_leaf_span_um  70

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

load_stage 5_1_cts_lower
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Group arrivals
# ------------------------------------------------------------------------------

# Group of a register clock pin: the clock input of the gate above it, or
# for an ungated flop the net that drives it. Returns {key pins}. SRAMs are
# left on their leaves, because their clock pins would slow a pad buffer.
proc group_of {pin} {
  set net [get_nets -of_objects $pin]
  set leaf $net
  while {1} {
    set source [get_pins -of_objects $net -filter "direction==output"]
    if {$source eq ""} {
      break
    }
    set cell [get_cells -of_objects $source]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      return [list [get_full_name $clock_pin] $clock_pin]
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
  }
  set sinks {}
  foreach load [get_pins -of_objects $leaf -filter "direction==input"] {
    set master [get_property [get_cells -of_objects $load] ref_name]
    if {![regexp {^(BUF|ICG|fakeram)} $master]} {
      lappend sinks $load
    }
  }
  return [list [get_full_name $leaf] $sinks]
}

# Mean clock arrival at the registers of each group, at the slow corner,
# as {key pins arrival registers}
proc group_arrivals {} {
  set sums {}
  set counts {}
  set groups {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lassign [group_of $pin] key pins
    if {![dict exists $groups $key]} {
      dict set groups $key $pins
      dict set sums $key 0.0
      dict set counts $key 0
    }
    dict set sums $key [expr {[dict get $sums $key] + [get_property $pin arrival_max_rise]}]
    dict incr counts $key
  }
  set arrivals {}
  dict for {key pins} $groups {
    lappend arrivals [list $key $pins [expr {[dict get $sums $key] / [dict get $counts $key]}] [dict get $counts $key]]
  }
  return $arrivals
}

# Mean location of the cells of some pins, as {x y}
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px / [llength $iterms]}]
    set y [expr {$y + $py / [llength $iterms]}]
  }
  return [list $x $y]
}

# One buffer between some pins and the net that feeds them, for a pad or a
# split leaf. The database
# is edited directly because insert_buffer retimes the design at each call.
proc add_pad {iterms x y name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set source [[lindex $iterms 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
}

# Where a group is padded, as {pins master}. A gate's clock pin takes the pads
# itself. A leaf whose buffer drives only the group's registers is padded
# ahead of that buffer, so that the buffer still drives the registers: a
# small pad driving a whole leaf broke the clock slew limit at TT (run 20).
# Any other leaf is padded at its registers with the tree's buffer.
proc pad_point {pins} {
  global pad_buffer tree_buffer
  set first [lindex $pins 0]
  if {[string match ICG* [get_property [get_cells -of_objects $first] ref_name]]} {
    return [list $pins $pad_buffer]
  }
  set net [get_nets -of_objects $first]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $loads] == [llength $pins] && [llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {[string match BUF* [get_property $cell ref_name]]} {
      return [list [get_pins -of_objects $cell -filter "direction==input"] $pad_buffer]
    }
  }
  return [list $pins $tree_buffer]
}

# Pads each group towards the target, a buffer at a time, with the delay of
# one pad taken as step. The target is the arrival that all but the latest
# tenth of the registers reach before the first round, so that a few late
# groups do not set the insertion delay of the whole tree. It is kept for
# the later rounds: taken afresh, it rose with the pads of each round, from
# 453.5 to 466.5 ps over three rounds (run 37). Returns the delay that the
# pads gave.
proc pad_groups {round step} {
  global report_dir target_share pad_target
  set before [group_arrivals]
  if {$round == 1} {
    set pad_target [share_arrival [lmap entry $before {lrange $entry 2 3}] $target_share]
  }
  set latest $pad_target
  set report [open $report_dir/5_cts_pads_$round.rpt w]
  set added 0
  set padded {}
  set masters {}
  foreach entry $before {
    lassign $entry key pins arrival registers
    set count [expr {max(0, int(($latest - $arrival) / $step))}]
    puts $report [format "%-60s %4d registers %8.1f ps %3d pads" $key $registers $arrival $count]
    if {$count == 0} {
      continue
    }
    dict set padded $key [list $arrival $count]
    lassign [pad_point $pins] pad_pins master
    dict incr masters $master $count
    set iterms [lmap pin $pad_pins {sta::sta_to_db_pin $pin}]
    lassign [centre_of $iterms] x y
    for {set index 0} {$index < $count} {incr index} {
      add_pad $iterms $x $y clkpad_${round}_$added $master
      incr added
    }
  }
  close $report
  # The pads are measured where legalization puts them: measured at the
  # registers' centre, u_row_store's gated group came out 34 ps early once
  # legal (run 22).
  detailed_placement
  estimate_parasitics -placement
  set gained 0.0
  set pads 0
  foreach entry [group_arrivals] {
    lassign $entry key pins arrival
    if {[dict exists $padded $key]} {
      lassign [dict get $padded $key] old count
      set gained [expr {$gained + $arrival - $old}]
      incr pads $count
    }
  }
  set measured [expr {$pads > 0 ? $gained / $pads : $step}]
  puts [format "pad round %d: target %.1f ps, %d pads of %.1f ps each (%s)" $round $latest $added $measured $masters]
  return $measured
}

# ------------------------------------------------------------------------------
# Long leaves
# ------------------------------------------------------------------------------

# The builder gives a clock gate's registers leaves that span up to 190 um,
# since a gate's registers lie wherever their logic is. Routed, a buffer
# driving such a leaf gave clock-pin slews up to 122.7 ps at TT against
# 60 ps (run 22); every leaf over the limit spanned more than 75 um. Each
# leaf that spans more than max_span_um is split: its registers, sorted along
# the longer side, go in equal runs under buffers of their own at the runs'
# centres, and the old leaf drives those buffers. The pads that follow
# balance the level this adds.
proc split_long_leaves {max_span_um} {
  global tree_buffer report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_dir/5_cts_split.rpt w]
  set added 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $name
      } elseif {![regexp {^(BUF|ICG|fakeram|pvt_monitor)} $name]} {
        lappend registers $iterm
      }
    }
    if {![string match BUF* $driver] || [llength $registers] == 0} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$span <= $max_span_um} {
      continue
    }
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set keyed [lmap iterm $registers {
      list [lindex [[$iterm getInst] getLocation] $axis] $iterm
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set runs [expr {min([llength $keyed], int(ceil($span / $max_span_um)))}]
    set size [expr {int(ceil(double([llength $keyed]) / $runs))}]
    puts $report [format "%-70s %7.1f um %3d registers %2d buffers" [$net getName] $span [llength $keyed] $runs]
    incr split
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
      set iterms [lmap entry [lrange $keyed $first [expr {$first + $size - 1}]] {lindex $entry 1}]
      lassign [centre_of $iterms] x y
      add_pad $iterms $x $y clksplit_$added $tree_buffer
      incr added
    }
  }
  close $report
  puts "long leaves: $split split with $added buffers"
}

# ------------------------------------------------------------------------------
# Long leaves and clone enables
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
split_long_leaves $max_leaf_span_um

# The tree builder clones a clock gate whose registers lie far apart, and the
# clone shares the test-enable net of the gate that it copies, which the clone
# lengthens: that SE pin reached 0.346 ns of slew against 0.32 ns once routed
# (run 27), with the repair margins at global routing. Each clone's SE pin
# gets a buffer of its own beside it.
buffer_clone_enables $buffer_cell
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf sizes
# ------------------------------------------------------------------------------

# The builder gives every level the one buffer size, so a leaf's delay
# follows its load: a gate with one register gave its register 25 ps and
# one with 16 gave 45 ps, and the gates' clock pins came 363 to 398 ps from
# the tenth to the ninetieth centile (run 36's tree, SS). Before any pad, the
# buffers one level above the leaves, the leaf buffers and the gates are
# sized in that order so that each one's registers come near the pads'
# target: an early one is made weaker, a late one stronger. On run 36's
# tree this took the pads from 2,938 to 1,811 (run 43).
lassign [clock_leaves] leaf_buffers leaf_gates
set target [share_arrival [leaf_arrivals $leaf_gates] $target_share]
set leaf_registers [registers_of $leaf_buffers]
set parents [leaf_parents $leaf_registers]
puts "leaf sizes: [step_sizes $parents $leaf_masters $target 8 $leaf_slew_ps 6] of [dict size $parents] parents"
puts "leaf sizes: [step_sizes $leaf_registers $leaf_masters $target 8 $leaf_slew_ps 8] of [dict size $leaf_registers] leaf buffers"
puts "leaf sizes: [step_sizes [registers_of $leaf_gates] $gate_masters $target 4 $leaf_slew_ps 4] of [llength $leaf_gates] gates"
detailed_placement
estimate_parasitics -placement

# The steps above judge a cell's slew before it is made weaker, and the pads
# then slow the gates' input edges. In run 48 this left 132 gate copies
# (ICGx1 with 15 registers, 113 ps at SS on this estimate) whose 1,495
# register clock pins were up to 82.4 ps at TT once routed, against 60 ps.
# The routed TT slew came out near 0.73 times this estimate, so a bar of
# 70 ps here leaves about 9 ps. Leaves over it are made stronger before the
# pads, which then balance them, and again after the pads.
puts "leaf slew: [strengthen_leaves $leaf_masters $gate_masters $leaf_slew_bar_ps 4] cells made stronger before the pads"
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Each group is padded from its leaf of the tree, so that its registers
# meet the target. The first round takes a pad as longer
# than it is, so that no group overshoots, and later rounds use the delay
# that the pads gave.
set step [pad_groups 1 $pad_step_ps]
set step [pad_groups 2 $step]
set step [pad_groups 3 $step]
puts "leaf slew: [strengthen_leaves $leaf_masters $gate_masters $leaf_slew_bar_ps 4] cells made stronger after the pads"
detailed_placement
estimate_parasitics -placement

# Chains along the finished leaves
source flow/scan_restitch.tcl
write_db $build_dir/5_cts_tree.odb

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------

# Budgets count from the registers' mean arrival, so the SDC is read again now
# that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/5_cts_skew_tree.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

repair_hold_split $hold_margin_ps $scan_margin_ps

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_cts_legality.rpt
estimate_parasitics -placement
global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_macros
check_supplies
check_constrained $report_dir/5_cts_unconstrained.rpt

write_stage_reports 5_cts

write_db $build_dir/5_cts.odb
