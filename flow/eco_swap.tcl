# ------------------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps in place on the routed database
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
