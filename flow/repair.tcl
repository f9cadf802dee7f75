# ------------------------------------------------------------------------------
# repair.tcl
# Repair steps shared by the clock tree, global routing and ECO stages
# ------------------------------------------------------------------------------

# Hold repair with the test ports free, so that the scan links, which shift
# mode alone times, get their buffers too. Case analysis is restored after.
proc repair_hold_free {margin_ps} {
  set held {}
  foreach port [get_ports {test_mode scan_en}] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  repair_timing -hold -hold_margin $margin_ps
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}
