# ------------------------------------------------------------------------------
# settings.tcl
# Kit and cell settings shared by every stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir   $platform_dir/lib/NLDM
set kit_lef_dir   $platform_dir/lef
set tech_lef      $kit_lef_dir/asap7_tech_1x_201209.lef
set site_name     asap7sc7p5t

# The first flavour named gives the flops, ties, taps and clock buffers.
set flavours      {L R SL}
set primary       [lindex $flavours 0]

set corners       {ss tt ff}
set corner_files  {ss SS tt TT ff FF}

set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $kit_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Kit Liberty of every flavour at one corner
proc kit_liberty {corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  global kit_lib_dir flavours corner_files
  set tag [dict get $corner_files $corner]
  set files {}
  foreach flavour $flavours {
    foreach group $groups {
      set pattern $kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*
      set found [lsort [glob -nocomplain $pattern]]
      if {[llength $found] == 0} {
        error "no Liberty matches $pattern"
      }
      # SIMPLE RVT at FF ships under two dates, the older name being a link
      # to the newer file; the older name is the one the platform lists.
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set sram_masters  {fakeram7_64x256 fakeram_256x128}
set monitor_name  pvt_monitor
set views_dir     views

set macro_lefs [list \
  $kit_lef_dir/fakeram7_64x256.lef \
  $kit_lef_dir/fakeram_256x128.lef \
  $views_dir/pvt_monitor.lef]

# The SRAMs have a typical view only, used at every corner.
proc macro_liberty {corner} {
  global kit_lib_dir views_dir
  return [list \
    $kit_lib_dir/fakeram7_64x256.lib \
    $kit_lib_dir/fakeram_256x128.lib \
    $views_dir/pvt_monitor_${corner}.lib]
}

# Macro halo (um)
set macro_halo    2.0

# ------------------------------------------------------------------------------
# Cell use
# ------------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin. SDF and ICG cells enter only by RTL
# or by the scan swap.
set dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*]

set tie_high      [list TIEHIx1_ASAP7_75t_$primary H]
set tie_low       [list TIELOx1_ASAP7_75t_$primary L]
set buffer_cell   BUFx2_ASAP7_75t_$primary
set tap_cell      TAPCELL_ASAP7_75t_$primary
