# ------------------------------------------------------------------------------
# late_repair.tcl
# Repairs of the hold stage and the ECO that the general repair leaves: nets
# whose slew the routed layout raises, and hold on paths from input ports
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Splits of nets by their loads' positions
# ------------------------------------------------------------------------------

# On run 42's routed layout 18 SE pins of clock gates reached up to 339 ps of
# slew at SS against 320 ps. Each hung on a net of up to 64 test-enable loads
# spread over the core behind one BUFx16f or BUFx24, so the slew came from
# the wire, not the driver, and a larger or faster driver could not mend it.
# The ECO's general repair met the limit there but left hold at -37.2 ps.
# Here such a net keeps its driver and gets one buffer for each compact
# group of its loads, placed at the group's centre, so that each buffer
# drives a short net and the driver's own net reaches a few buffer inputs
# instead of every load.

# Position of a pin in um
proc pin_position {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Groups of at most group_size loads, each within max_span_um of half
# perimeter, by halving a group along its longer side at the median. Each
# load is {name x y}. The order is fixed by the names, so a run repeats.
proc split_groups {loads group_size max_span_um} {
  set groups {}
  set stack [list [lsort -index 0 $loads]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack group]
    set xs {}
    set ys {}
    foreach load $group {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] == 1 || ([llength $group] <= $group_size && $dx + $dy <= $max_span_um)} {
      lappend groups $group
      continue
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $index [lsort -index 0 $group]]
    set half [expr {[llength $sorted] / 2}]
    lappend stack [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Nets that drive a pin over its slew limit in the current timing, by name,
# with the clock nets left out (the tree stage owns them).
proc slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  return [lsort [dict keys $nets]]
}

# One buffer for each group of a net's loads, for every named net with two
# loads or more. Returns the number of buffers added; a net with a single
# load is left to the general repair.
proc split_nets {net_names buffer_cell group_size max_span_um} {
  set added 0
  set split 0
  foreach net_name $net_names {
    set net [get_nets $net_name]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_position $pin] x y
      lappend loads [list [get_full_name $pin] $x $y]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set groups [split_groups $loads $group_size $max_span_um]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set base [regsub -all {\W} $net_name _]
    set number 0
    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        lappend pins [lindex $load 0]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer_cell \
        -location [list $x $y] -buffer_name split_${base}_$number -net_name split_${base}_$number
      incr number
      incr added
    }
    puts "split: $net_name, [llength $loads] loads in [llength $groups] groups"
  }
  puts "split: $split nets, $added buffers"
  return $added
}

# ------------------------------------------------------------------------------
# Nets whose routed slew outgrows the estimate
# ------------------------------------------------------------------------------

# From the hold stage's global-routing estimate to the routed extraction of
# run 47, the slew at SS grew from 187.2 to 322.8 ps on net10980 (86 loads
# behind a BUFx10, the same 22 fF of wire in both) and from 239.3 to 331.6 ps
# on net18508 (a hold cell HB1xp67 driving one load 50 um away). Both had
# passed global routing's repair at a 25% margin. Nets with many loads and
# nets that a hold cell drives are therefore held to a tighter target here.

# Signal nets, by name, that have at least min_loads loads or a delay cell
# (HB*) as driver, with a load over its target of slew at any corner: a list
# of the wide nets, to split, and one of the nets behind a delay cell, to
# buffer at the driver. Clock nets are left out.
proc nets_over_target {min_loads wide_target_ps weak_target_ps} {
  set wide {}
  set weak {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set held 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
        set held 1
      }
    }
    if {$loads == 0 || ($loads < $min_loads && !$held)} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= ($held || $loads < 2 ? $weak_target_ps : $wide_target_ps)} {
      continue
    }
    if {$held || $loads < 2} {
      lappend weak [$net getName]
    } else {
      lappend wide [$net getName]
    }
  }
  return [list [lsort $wide] [lsort $weak]]
}

# A buffer beside the driver of each named net, taking all of its loads, so
# that a weak driver sees one small input. Returns the number added.
proc buffer_at_drivers {net_names buffer_cell} {
  set added 0
  foreach net_name $net_names {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [pin_position $driver] x y
    set base [regsub -all {\W} $net_name _]
    insert_buffer -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name drive_$base -net_name drive_$base
    incr added
  }
  puts "drive: $added weak drivers given a buffer"
  return $added
}

# ------------------------------------------------------------------------------
# Hold on paths from input ports
# ------------------------------------------------------------------------------

# Hold repair on the paths that start at an input port alone, to a margin of
# their own: every path that starts at a register, an SRAM or the monitor is
# set aside for this pass. Such a path runs from its port's buffer to the
# first flop of its chain or unit, which can lie far from the port.
#
# The registers of the clock-domain crossing (u_cdc) are not set aside: the
# SDC cuts hold from some of them, and taking this pass's exception off again
# took those cuts off too, which left -197.8 ps of hold at SS on the
# committed bank's crossing in a first try (run 48). Their paths take this
# pass's margin instead. Without them, setting and taking off the exception
# leaves every hold miss of run 47's global routing as it was.
#
# The pass takes the delay cell HB1xp67 alone, as the hold stage's other
# passes do (repair_hold_split), and keeps setup above a margin: a port's
# short and long paths share its input buffer, and without the margin three
# delay cells ahead of left_data[0]'s buffer took setup at SS from +49.3 to
# +6.8 ps (run 48, second try).
proc repair_port_hold {margin_ps setup_margin_ps} {
  set crossing [get_cells -quiet u_cdc.*]
  set starts {}
  foreach cell [concat [all_registers] \
                  [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                  [get_cells -hierarchical -filter "ref_name =~ pvt_monitor*"]] {
    if {$cell ni $crossing} {
      lappend starts $cell
    }
  }
  set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
  set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  unset_dont_use $delay_cells
  set_dont_use $other_buffers
  set_opt_config -disable_buffer_pruning true
  set_false_path -hold -from $starts
  with_test_ports_free [list repair_timing -hold -hold_margin $margin_ps -setup_margin $setup_margin_ps]
  unset_path_exceptions -hold -from $starts
  reset_opt_config -disable_buffer_pruning
  unset_dont_use $other_buffers
  set_dont_use $delay_cells
}
