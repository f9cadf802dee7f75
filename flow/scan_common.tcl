# ------------------------------------------------------------------------------
# scan_common.tcl
# Net and chain helpers of the scan stitch steps
# ------------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
  error "no port $name"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [net_driver $net]
    if {$source eq ""} {
      break
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A tie left without a load goes, with any buffer between it and the port
# that moved. A buffer left behind would drive a net that keeps the port's
# name, and the netlist would then show two drivers on the port.
proc remove_dead {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set source [net_driver $net]
    if {$source eq ""} {
      break
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Flops of each clock in order, cut into equal chains by the chain clocks.
# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port, so such a flop moves to the chain's front.
proc split_chains {ordered chain_clocks} {
  set chains {}
  foreach clock {clk pclk} {
    set members [dict get $ordered $clock]
    set count   [llength [lsearch -all $chain_clocks $clock]]
    if {[llength $members] < $count} {
      error "[llength $members] $clock flops for $count chains"
    }
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * [llength $members] / $count}]
      set last  [expr {($i + 1) * [llength $members] / $count - 1}]
      set chain [lrange $members $first $last]
      for {set turn 0} {[string match *meta_q* [[lindex $chain end] getName]]} {incr turn} {
        if {$turn == [llength $chain]} {
          error "chain $i holds only synchronizer first stages"
        }
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }
      lappend chains $chain
    }
  }
  return $chains
}
