# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid of cbca
# ------------------------------------------------------------------------------

source flow/common.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set rail_width        0.018

#                     layer  width  spacing  pitch   offset
set core_straps {
                      {M5    0.120  0.072     5.40   0.300}
                      {M6    0.288  0.096     5.40   0.513}
                      {M7    0.544  0.160    10.80   2.000}
                      {M8    1.600  1.200    21.60   4.000}
                      {M9    1.600  1.200    21.60   4.000}
}
set sram_strap        {M5    0.120  0.072     2.16   1.000}
set monitor_strap     {M6    0.288  0.096     1.44   2.200}

# V6 and V8 arrays at pdngen's default pitch break the cut spacing rules, and
# M8 and M9 need 1.0 um between wide straps.
set cut_pitches       {M6-M7 0.078 M8-M9 0.114}

read_stage 2_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {grid spec args} {
  lassign $spec layer width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset {*}$args
}

proc add_connect {grid lower upper} {
  global cut_pitches
  set pitch {}
  if {[dict exists $cut_pitches $lower-$upper]} {
    set pitch [list -cut_pitch [dict get $cut_pitches $lower-$upper]]
  }
  add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$pitch
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M9 straps reach the die edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $core_straps {
  if {[lindex $strap 0] eq "M9"} {
    add_strap core $strap -extend_to_boundary
  } else {
    add_strap core $strap
  }
}
add_connect core M1 M2
add_connect core M2 M5
add_connect core M5 M6
add_connect core M6 M7
add_connect core M7 M8
add_connect core M8 M9

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps over each SRAM cross its M4 supply pins and meet the core M6.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_strap sram $sram_strap
add_connect sram M4 M5
add_connect sram M5 M6

# ------------------------------------------------------------------------------
# Monitor grid
# ------------------------------------------------------------------------------

# A denser M6 set over the monitor's M5 supply stripes, tied to the core M7.
define_pdn_grid -name monitor -macro -instances u_pvt_monitor \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_strap monitor $monitor_strap
add_connect monitor M5 M6
add_connect monitor M6 M7

pdngen

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

# Standard cells are not placed yet, so the grid check covers the rails, the
# macros and the taps.
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/3_pdn_$net.rpt} message]} {
    error "power grid check failed on $net: $message"
  }
}

write_db $build_dir/3_pdn.odb
