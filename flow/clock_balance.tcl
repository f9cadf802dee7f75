# ------------------------------------------------------------------------------
# clock_balance.tcl
# Leaf buffer and clock gate sizes chosen by arrival
# ------------------------------------------------------------------------------

# Register clock pins that a net reaches directly or through one clock gate.
# Returns {} when the net drives anything else (a buffer, an SRAM, a gate with
# a tree of its own), so that only whole leaves are sized.
proc leaf_registers {net} {
  set registers {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
      foreach pin [get_pins -quiet -of_objects $out -filter "direction==input"] {
        if {[regexp {^(BUF|ICG|fakeram|pvt_monitor)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          return {}
        }
        lappend registers $pin
      }
    } elseif {[regexp {^(BUF|fakeram|pvt_monitor)} $master]} {
      return {}
    } else {
      lappend registers $load
    }
  }
  return $registers
}

# Mean late arrival of some pins and the worst slew among them, in ps
proc arrival_and_slew {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$sum / [llength $pins]}] $slew]
}

# Arrival that share of the registers reaches, in ps
proc share_arrival {entries share} {
  set total 0
  foreach entry $entries {
    incr total [lindex $entry 1]
  }
  set seen 0
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry arrival count
    incr seen $count
    if {$seen >= $share * $total} {
      return $arrival
    }
  }
  return [lindex [lsort -real -index 0 $entries] end 0]
}

# Steps each cell, a key of the registers dictionary, through its masters,
# listed from the weakest to the strongest, until the mean arrival of its
# registers lies within the window around the target or no step is left: an
# early cell takes a weaker master, a late one a stronger one. A cell whose
# driven pins already reach the slew bar (SS) is not made weaker. Cells are
# stepped together and timed again after each round, since a cell's size
# moves the load, and so the arrival, of the level above. A swapped cell's
# nets lose their estimated parasitics, so they are estimated again before
# each round is timed. Returns the number of cells whose master changed.
proc step_sizes {registers masters target window_ps max_slew_ps rounds} {
  set db [ord::get_db]
  set cells [dict keys $registers]
  set original {}
  foreach cell $cells {
    dict set original $cell [get_property $cell ref_name]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set stepped {}
    foreach cell $cells {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      lassign [arrival_and_slew [dict get $registers $cell]] arrival
      set index [lsearch -exact $masters [get_property $cell ref_name]]
      if {$index < 0} {
        continue
      }
      if {$arrival < $target - $window_ps && $index > 0} {
        lassign [arrival_and_slew [get_pins -of_objects $net -filter "direction==input"]] unused slew
        if {$slew < $max_slew_ps} {
          lappend stepped [list $cell [lindex $masters [expr {$index - 1}]]]
        }
      } elseif {$arrival > $target + $window_ps && $index < [llength $masters] - 1} {
        lappend stepped [list $cell [lindex $masters [expr {$index + 1}]]]
      }
    }
    foreach entry $stepped {
      lassign $entry cell master
      [sta::sta_to_db_inst $cell] swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    puts [format "size round %d: %d cells stepped" $round [llength $stepped]]
    if {[llength $stepped] == 0} {
      break
    }
  }
  set changed 0
  foreach cell $cells {
    if {[get_property $cell ref_name] ne [dict get $original $cell]} {
      incr changed
    }
  }
  return $changed
}

# Steps every leaf cell whose driven pins are over the slew bar (SS) to the
# next stronger master of its kind, for some rounds. Returns the number of
# cells made stronger.
proc strengthen_leaves {buffer_masters gate_masters max_slew_ps rounds} {
  set db [ord::get_db]
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_leaves] buffers gates
    set stepped 0
    foreach cell [concat $buffers $gates] {
      set masters [expr {[string match ICG* [get_property $cell ref_name]] ? $gate_masters : $buffer_masters}]
      set index [lsearch -exact $masters [get_property $cell ref_name]]
      if {$index < 0 || $index == [llength $masters] - 1} {
        continue
      }
      set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      lassign [arrival_and_slew [get_pins -of_objects $out -filter "direction==input"]] unused slew
      if {$slew > $max_slew_ps} {
        [sta::sta_to_db_inst $cell] swapMaster [$db findMaster [lindex $masters [expr {$index + 1}]]]
        dict set changed [get_full_name $cell] 1
        incr stepped
      }
    }
    estimate_parasitics -placement
    puts [format "slew round %d: %d cells made stronger" $round $stepped]
    if {$stepped == 0} {
      break
    }
  }
  return [dict size $changed]
}

# Leaf buffers and clock gates of the clock trees whose nets end on registers
proc clock_leaves {} {
  set buffers {}
  set gates {}
  foreach cell [get_cells -filter "ref_name=~BUF* || ref_name=~ICG*"] {
    set out [get_pins -of_objects $cell -filter "direction==output"]
    set net [sta::sta_to_db_net [get_nets -of_objects $out]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [leaf_registers [get_nets -of_objects $out]]] == 0} {
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    } else {
      lappend buffers $cell
    }
  }
  return [list $buffers $gates]
}

# Register arrivals of every leaf, as {arrival count} entries
proc leaf_arrivals {cells} {
  set entries {}
  foreach cell $cells {
    set registers [leaf_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    lassign [arrival_and_slew $registers] arrival
    lappend entries [list $arrival [llength $registers]]
  }
  return $entries
}

# Registers of each cell, as a dictionary
proc registers_of {cells} {
  set registers {}
  foreach cell $cells {
    dict set registers $cell [leaf_registers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
  }
  return $registers
}

# Buffers one level above the leaf buffers: those that drive leaf buffers
# and nothing else, with the registers of all their leaves
proc leaf_parents {leaf_registers} {
  set parents {}
  foreach leaf [dict keys $leaf_registers] {
    set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      continue
    }
    set parent [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $parent ref_name]] || [dict exists $parents $parent]} {
      continue
    }
    set registers {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {![dict exists $leaf_registers $cell]} {
        set registers {}
        break
      }
      lappend registers {*}[dict get $leaf_registers $cell]
    }
    if {[llength $registers] > 0} {
      dict set parents $parent $registers
    }
  }
  return $parents
}
