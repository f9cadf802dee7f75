# ------------------------------------------------------------------------------
# report_monitor.tcl
# Interface slack at the PVT monitor's pins
# ------------------------------------------------------------------------------

source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl

set odb_path    $::env(MONITOR_ODB)
set spef_path   [expr {[info exists ::env(MONITOR_SPEF)] ? $::env(MONITOR_SPEF) : ""}]
set sdc_path    $::env(MONITOR_SDC)
set corner      $::env(MONITOR_CORNER)
set mode        [file rootname [file tail $sdc_path]]
set instance    u_pvt_monitor

foreach path [concat $odb_path $spef_path $sdc_path] {
  if {![file readable $path]} {
    puts "MONITOR REPORT FAIL: $path not readable"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

# One corner a session, so that no clock latency mixes corners.
foreach lib [concat [kit_liberty $corner] [macro_liberty $corner]] {
  read_liberty $lib
}
read_db $odb_path

# Without a SPEF the figures are global-routing estimates, and say so.
if {$spef_path ne ""} {
  read_spef $spef_path
  puts "parasitics: $spef_path"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  puts "parasitics: estimated from global routing"
}
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack by pin group
# ------------------------------------------------------------------------------

# Inputs end at the monitor's own setup and hold checks, and outputs start at
# its clock-to-output arcs.
set groups [list \
  inputs  -to      [get_pins "$instance/start $instance/sel*"] \
  outputs -through [get_pins "$instance/count* $instance/done $instance/alarm"]]

set missing 0
foreach {group direction pins} $groups {
  if {[llength $pins] == 0} {
    puts "MONITOR REPORT FAIL: no $group pins on $instance"
    exit 1
  }
  foreach check {max min} {
    set paths [find_timing_paths $direction $pins -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
      puts [format "%-6s %-3s %-8s %-6s %s" $mode $corner $group $label "no constrained path"]
      incr missing
      continue
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path $path
      }
    }
    puts [format "%-6s %-3s %-8s %-6s %8.1f ps  %4d paths  worst %s to %s" $mode $corner $group $label \
      $worst [llength $paths] \
      [get_full_name [get_property $worst_path startpoint]] \
      [get_full_name [get_property $worst_path endpoint]]]
  }
}

# Functional mode must time every pin group; shift mode may block some by its
# case analysis.
if {$missing > 0 && $mode eq "func"} {
  puts "MONITOR REPORT FAIL: $missing groups without a constrained path in $mode"
  exit 1
}
puts "MONITOR REPORT DONE"
