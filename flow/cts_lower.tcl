# ------------------------------------------------------------------------------
# cts_lower.tcl
# Clock trees from the tree builder
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/repair.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# One buffer size through the tree keeps the levels alike.
set tree_buffer       BUFx12_ASAP7_75t_$primary
set cluster_size      16
set cluster_diameter  40
set gate_cell         ICGx3_ASAP7_75t_$primary

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

read_corners
read_stage 4_place
source $platform_dir/setRC.tcl
read_constraints $::env(SDC_FILE)
set_dont_use [lsearch -all -inline -not $dont_use SDF*]

# The platform estimates clock wires at about 51 ohm/um. The tree is routed
# on M4 to M7, and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------

# One clock gate can drive up to 1,972 registers spread over much of the die.
# The builder gave such a gate a subtree of several levels and then padded
# every other branch, the ungated registers among them, with delay buffers up
# to the deepest: 178 delay buffers, registers at 475 to 617 ps at the slow
# corner, and launch and capture clocks that share only the root (run 24). At
# 5% derating, each 100 ps of latency that two registers do not share costs
# about 10 ps of setup. Each gate's registers are therefore split into runs
# of the builder's cluster size and diameter, each run under a copy of the
# gate at its centre, so that every register sits one gate below the tree
# whether it is gated or not. The copies take the gate's clock, enable and
# test-enable nets. A gate that drives only registers drives them directly,
# with no tree of its own (the builder gave each two levels of buffers, 50 ps,
# even for 16 registers), so it is sized up to the gate cell of the settings.
proc split_clock_gates {max_registers max_span_um} {
  global report_dir gate_cell
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set ::direct_nets {}
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_dir/5_1_cts_gates.rpt w]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set registers {}
    set others 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|ICG|fakeram|pvt_monitor)} $name]} {
        incr others
      } else {
        lappend registers $iterm
      }
    }
    # A gate that drives anything but registers keeps its net as it is.
    if {$others > 0 || [llength $registers] == 0} {
      continue
    }
    set runs [split_runs $registers $max_registers [expr {$max_span_um * $dbu}]]
    $inst swapMaster $gate_master
    lappend ::direct_nets [$out getName]
    if {[llength $runs] < 2} {
      continue
    }
    incr gates
    puts $report [format "%-64s %5d registers %4d gates" [$inst getName] [llength $registers] [llength $runs]]
    set clock  [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm ENA] getNet]
    set test   [[$inst findITerm SE] getNet]
    # The first run stays with the gate, which moves to its centre.
    lassign [centre_of [lindex $runs 0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach run [lrange $runs 1 end] {
      set name gatecopy_$copies
      set copy [odb::dbInst_create $block $gate_master $name]
      lassign [centre_of $run] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      lappend ::direct_nets [$net getName]
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      [$copy findITerm GCLK] connect $net
      foreach iterm $run {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
  }
  close $report
  puts "clock gates: $gates split, $copies copies added"
}

# Mean location of the cells of some pins, as {x y}
proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + double($px) / [llength $iterms]}]
    set y [expr {$y + double($py) / [llength $iterms]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Splits pins into runs of at most max_count whose box spans (width plus
# height) at most max_span, halving the longer side of the box each time.
proc split_runs {iterms max_count max_span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_count && $dx + $dy <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [concat [split_runs $low $max_count $max_span] [split_runs $high $max_count $max_span]]
}

split_clock_gates $cluster_size $cluster_diameter
detailed_placement
estimate_parasitics -placement

# The copies load the enable and test-enable nets, which are buffered again.
with_test_ports_free {repair_design}
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# One tree reaches the SRAMs, the gates and the ungated registers. The
# builder's own balancing (a register tree split from the macro tree, then
# delay buffers up to the latest sink's insertion delay) is left out: with the
# gates beside their registers it still added 232 delay buffers and left the
# registers at a median of 491 ps; without it the median was 421 ps, with
# 403 to 458 ps from the tenth to the ninetieth centile and no delay buffer
# (probes on run 24's placement). The next stage pads the early groups.
#
# The builder's dummy loads are left out. It hung 215 on the leaves of run
# 42 (96 of them CKINVDCx20 in SLVT, 12.9 fF each at TT), which switch with the clock
# and serve only to even out leaf loads that the next stage balances anyway.
# Without them the pads fell from 2,938 to 2,294 (run 43).
set_cts_config -skip_nets $direct_nets
puts "clock gates: [llength $direct_nets] gated nets driven directly"
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets -no_insertion_delay -dont_use_dummy_load

# The tree builder fails its characterization when run twice in one
# session, so the pads and repairs follow in a session of their own.
write_db $build_dir/5_1_cts_lower.odb
