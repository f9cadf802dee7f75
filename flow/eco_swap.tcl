# ------------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps in place on the routed database, and splits of nets
# over the slew limit by their loads' positions
# ------------------------------------------------------------------------------

# Slew and capacitance misses
proc drive_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A swap keeps the cell's size, so outline, pins and wires stay as routed.
# The flavours run SL, L, R from fastest to slowest.
proc flavour_master {inst direction} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_(SL|L|R)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${base}_[lindex $order $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return NULL
  }
  return $other
}

# Registers, clock gates and macros are never swapped.
proc swappable {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|pvt_monitor)} $name]
                && ![$inst isBlock]}]
}

# Worst slack through a pin over every corner, in ps
proc slack_through {pin kind} {
  set ends [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# A pin or port by name
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}

# Names of the endpoints whose worst slack is under a target, in ps. Names
# only: a swap rebuilds the cell's timing arcs, and a path found before it
# must not be read after it.
proc failing_endpoints {kind target_ps limit} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $target_ps \
                      -group_path_count $limit -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

# Combinational cells on an endpoint's worst path, from the endpoint back to
# the launching register (the order of the path's pins), each as the names of
# the cell and of its output pin
proc data_path_cells {endpoint kind} {
  set cells {}
  set path_end [lindex [find_timing_paths -to [pin_or_port $endpoint] -path_delay $kind] 0]
  if {$path_end eq ""} {
    return {}
  }
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![swappable $inst]} {
      break
    }
    lappend cells [list [$inst getName] [get_full_name $pin]]
  }
  return $cells
}

# Swaps the cells on each failing path to the next flavour in one direction,
# nearest the endpoint first, until the endpoint meets the target. A swap
# stands only if the other check through the cell keeps its margin and no
# slew or capacitance miss is added; otherwise it is undone.
proc swap_on_paths {kind direction target_ps other_margin_ps limit} {
  set other [expr {$kind eq "min" ? "max" : "min"}]
  set block [ord::get_db_block]
  set swaps 0
  set tried [dict create]
  set drive [drive_violations]
  foreach endpoint [failing_endpoints $kind $target_ps $limit] {
    foreach item [data_path_cells $endpoint $kind] {
      lassign $item name pin
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set swapped [flavour_master $inst $direction]
      if {$swapped eq "NULL"} {
        continue
      }
      $inst swapMaster $swapped
      if {[slack_through [get_pins $pin] $other] < $other_margin_ps || [drive_violations] > $drive} {
        $inst swapMaster $master
        continue
      }
      incr swaps
      puts "eco: [$master getName] to [$swapped getName] at $name, for [expr {$kind eq "min" ? "hold" : "setup"}] at $endpoint"
      if {[slack_through [pin_or_port $endpoint] $kind] >= $target_ps} {
        break
      }
    }
  }
  return $swaps
}

# Hold takes slower cells while setup keeps its margin, and setup faster
# cells while hold keeps its margin.
proc swap_for_hold {target_ps setup_margin_ps {limit 400}} {
  return [swap_on_paths min slower $target_ps $setup_margin_ps $limit]
}

proc swap_for_setup {target_ps hold_margin_ps {limit 400}} {
  return [swap_on_paths max faster $target_ps $hold_margin_ps $limit]
}

# ------------------------------------------------------------------------------
# Splits of nets over the slew limit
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
