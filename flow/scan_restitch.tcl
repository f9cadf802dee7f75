# ------------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains stitched again along the clock leaves
# ------------------------------------------------------------------------------

source flow/scan_common.tcl

set block        [ord::get_db_block]
set chain_clocks [concat [lrepeat 15 clk] pclk]
set leaf_band    [dbu 20.0]

# Scan links were stitched by placement alone, so neighbours in a chain often
# hung on different clock leaves, and nearly every link took a hold buffer at
# the tree stage (11,078 of 12,308 in the rebuild of release 1.0). Once the
# tree is built each chain is stitched again: the flops of one leaf driver
# follow each other, the leaves of one unit follow each other, and a link
# crosses leaves only where a leaf ends.

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# Net that feeds the first scan input of a chain, past the port's buffer
proc chain_head {index} {
  set net [port_net "scan_in\[$index\]"]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        return $net
      }
      if {[string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan_in\[$index\] reaches no scan flop"
    }
    set net $next
  }
}

# Pin that the last flop of a chain drives: the input of the scan_out port's
# buffer, or the port itself
proc chain_tail {index} {
  set net [port_net "scan_out\[$index\]"]
  set source [net_driver $net]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    return [list iterm [[$source getInst] findITerm A]]
  }
  return [list bterm [lindex [$net getBTerms] 0]]
}

# ------------------------------------------------------------------------------
# Flops by clock, leaf and unit
# ------------------------------------------------------------------------------

proc unit_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^(.*?u_[^./]+)[./]} $plain -> unit]} {
    return $unit
  }
  return top
}

proc leaf_of {inst} {
  set source [net_driver [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has an undriven clock pin"
  }
  return [[$source getInst] getName]
}

# Serpentine key in bands of the given height
proc serpentine {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Nearest-neighbour walk through some flops, from the one nearest a start
proc walk {flops start} {
  set order {}
  set left $flops
  set here $start
  while {[llength $left] > 0} {
    set best 0
    if {$here ne ""} {
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $here [lindex $left $i]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  return $order
}

proc centre {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] px py
    set x [expr {$x + double($px) / [llength $flops]}]
    set y [expr {$y + double($py) / [llength $flops]}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc chain_length {chain} {
  set total 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr total [distance [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
  }
  return $total
}

set leaves [dict create clk {} pclk {}]
set old_chains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $leaves $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk"
  }
  set leaf [leaf_of $inst]
  set unit [unit_of [$inst getName]]
  dict set leaves $clock $unit $leaf [concat [expr {[dict exists $leaves $clock $unit $leaf] ? [dict get $leaves $clock $unit $leaf] : {}}] [list $inst]]
}

# Scan wire before, as the Manhattan distance between linked flops
proc link_length {} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set visited 0
    while {$net ne "NULL" && $visited < 20} {
      set source [net_driver $net]
      if {$source eq ""} {
        break
      }
      set previous [$source getInst]
      set master [[$previous getMaster] getName]
      if {[string match SDF* $master]} {
        incr total [distance $previous $inst]
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set net [[$previous findITerm A] getNet]
      incr visited
    }
  }
  return $total
}
set length_before [link_length]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Units in a serpentine of their centres over three bands of the core, leaves
# of a unit in a serpentine of 20 um bands, flops of a leaf by nearest
# neighbour from the end of the leaf before.
set core [$block getCoreArea]
set unit_band [expr {([$core dy] + 2) / 3}]
set ordered [dict create]
dict for {clock units} $leaves {
  set unit_keys {}
  dict for {unit by_leaf} $units {
    set members [concat {*}[dict values $by_leaf]]
    lassign [centre $members] x y
    lappend unit_keys [list {*}[serpentine $x [expr {$y - [$core yMin]}] $unit_band] $unit]
  }
  set unit_keys [lsort -integer -index 1 $unit_keys]
  set unit_keys [lsort -integer -index 0 $unit_keys]
  set sequence {}
  set here ""
  foreach entry $unit_keys {
    set unit [lindex $entry 2]
    set leaf_keys {}
    dict for {leaf members} [dict get $units $unit] {
      lassign [centre $members] x y
      lappend leaf_keys [list {*}[serpentine $x [expr {$y - [$core yMin]}] $leaf_band] $leaf]
    }
    set leaf_keys [lsort -integer -index 1 $leaf_keys]
    set leaf_keys [lsort -integer -index 0 $leaf_keys]
    foreach leaf_entry $leaf_keys {
      set members [walk [dict get $units $unit [lindex $leaf_entry 2]] $here]
      lappend sequence {*}$members
      set here [lindex $members end]
    }
  }
  dict set ordered $clock $sequence
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains [split_chains $ordered $chain_clocks]

# Ends before any link is cut
set heads {}
set tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend heads [chain_head $index]
  lappend tails [chain_tail $index]
}

# Every scan input leaves its old link, then the chains are linked QN to SI.
set old_nets {}
foreach chain $chains {
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}

set report [open $report_dir/5_cts_scan.rpt w]
puts $report [format "%-6s %-6s %7s %7s %10s  %s" chain clock flops leaves "wire (um)" "first / last"]
foreach chain $chains clock $chain_clocks head $heads tail $tails index [lsearch -all [lrepeat 16 x] x] {
  set previous $head
  set leaf_count 0
  set last_leaf ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set leaf [leaf_of $inst]
    if {$leaf ne $last_leaf} {
      incr leaf_count
      set last_leaf $leaf
    }
  }
  lassign $tail kind term
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  $term disconnect
  $term connect $previous
  puts $report [format "%-6d %-6s %7d %7d %10.1f  %s / %s" $index $clock [llength $chain] $leaf_count \
    [microns [chain_length $chain]] \
    [string map {\\ {}} [[lindex $chain 0] getName]] \
    [string map {\\ {}} [[lindex $chain end] getName]]]
}

# Buffers that served only an old link go with it.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead $net]
  }
}
set length_after [link_length]
puts $report [format "scan wire before %.1f um, after %.1f um, %d buffers removed" \
  [microns $length_before] [microns $length_after] $removed]
close $report
puts [format "scan restitch: %d chains, wire %.1f um before and %.1f um after, %d buffers removed" \
  [llength $chains] [microns $length_before] [microns $length_after] $removed]
