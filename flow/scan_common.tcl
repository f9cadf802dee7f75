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
