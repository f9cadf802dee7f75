# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ------------------------------------------------------------------------------

source flow/scan_common.tcl

set block        [ord::get_db_block]
set band_height  [dbu 10.0]

# Chains 0 to 14 on clk and 15 on pclk, so no chain crosses a domain
set chain_clocks [concat [lrepeat 15 clk] pclk]

# ------------------------------------------------------------------------------
# Flops by clock, in serpentine order
# ------------------------------------------------------------------------------

# Bands of the die are walked east and west in turn, so that neighbours in a
# chain are neighbours in the layout.
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key  [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $clock [list $band $key $inst]
}

set ordered [dict create]
dict for {clock entries} $flops {
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  dict set ordered $clock [lmap entry $entries {lindex $entry 2}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains [split_chains $ordered $chain_clocks]

# Links run QN to SI, so every link inverts (SDFH has only QN).
set old_ties {}
set report [open $report_dir/4_place_scan.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock flops "first / last"]
set index 0
foreach chain $chains clock $chain_clocks {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_ties [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # scan_out is tied low in the RTL; its port moves onto the last QN.
  set port_net [port_net "scan_out\[$index\]"]
  set port [lindex [$port_net getBTerms] 0]
  $port disconnect
  $port connect $previous
  lappend old_ties $port_net

  puts $report [format "%-6d %-6s %7d  %s / %s" $index $clock [llength $chain] \
    [string map {\\ {}} [[lindex $chain 0] getName]] \
    [string map {\\ {}} [[lindex $chain end] getName]]]
  incr index
}
close $report

# Nets go by name, since one walk can remove a net that is listed later.
set removed 0
foreach name [lsort -unique [lmap net $old_ties {$net getName}]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead $net]
  }
}
puts "scan stitch: [llength $chains] chains, $removed ties and buffers removed"
