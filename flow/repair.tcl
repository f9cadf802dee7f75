# ------------------------------------------------------------------------------
# repair.tcl
# Repair steps shared by the placement, clock tree, global routing and ECO
# stages
# ------------------------------------------------------------------------------

# Runs a script with the test ports free of case analysis and holds them
# again after. repair_design leaves a net held by case analysis alone, and
# the SDC holds scan_en, which reaches every flop and the clock gates' SE
# pins; hold repair needs the scan links, which shift mode alone times.
proc with_test_ports_free {script} {
  set held {}
  foreach port [get_ports {test_mode scan_en}] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  set code [catch {uplevel 1 $script} result options]
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  return -options $options $result
}

# Hold repair with the test ports free, so that the scan links get their
# buffers too.
proc repair_hold_free {margin_ps} {
  with_test_ports_free [list repair_timing -hold -hold_margin $margin_ps]
}
