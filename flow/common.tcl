# ------------------------------------------------------------------------------
# common.tcl
# Loading and checks shared by the OpenROAD stages
# ------------------------------------------------------------------------------

source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
file mkdir $report_dir

# Fillers: the placer fills each gap with the filler of its neighbours'
# threshold voltage, so every flavour in use gives its fillers.
set filler_cells {}
foreach flavour $flavours {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

proc find_site {} {
  global site_name
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $site_name not found"
}

proc read_corners {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_liberty $corner] [macro_liberty $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
}


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# As the platform's global routing script
proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Reads the SDC and fails on any object it names that the design lacks, since
# OpenSTA only warns and drops the constraint.
proc read_constraints {path} {
  if {![file exists $path]} {
    error "SDC $path not found"
  }
  tee -variable sdc_log [list read_sdc $path]
  set misses {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\].*(not found|no valid objects)} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "[llength $misses] SDC constraints match nothing:\n[join $misses \n]"
  }
}

# Writes check_setup's report and fails on any unconstrained endpoint.
proc check_constrained {report} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set file [open $report w]
  puts $file $setup_log
  close $file
  set count 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoint} $line -> found]} {
      set count $found
    }
  }
  if {$count > 0} {
    error "$count unconstrained endpoints, see $report"
  }
}

# ------------------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Standard-cell and macro areas in um2, from the LEF sizes
proc layout_areas {} {
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Every SRAM signal pin centred on an M4 track. The pins are 24 nm high, and
# the router reaches one only on a track (DRT-0255 otherwise). Signal pins of
# both SRAMs share their offset from the pitch with the clock pin, so the clock
# pin stands for them.
proc check_sram_tracks {} {
  global sram_masters
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  if {$grid eq "NULL"} {
    error "no M4 tracks"
  }
  lassign [$grid getGridPatternY 0] origin count pitch
  set off {}
  foreach inst [macro_instances] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [[$inst findITerm clk] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $origin) % $pitch != 0} {
      lappend off "[$inst getName] ([expr {($centre - $origin) % $pitch}] dbu off)"
    }
  }
  if {[llength $off] > 0} {
    error "[llength $off] SRAMs have their pins between M4 tracks: [join $off {, }]"
  }
  puts "SRAM pins: every SRAM on the M4 tracks"
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Every macro fixed, inside the core, on the manufacturing grid and on a row,
# N or FN, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set site  [find_site]
  set macros [macro_instances]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the row grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient], not N or FN"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
  }
  return [llength $macros]
}

# Every supply pin of every instance on a net of its own kind.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected, first: [lrange $faults 0 9]"
  }
}
