# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ------------------------------------------------------------------------------

source flow/common.tcl

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------

set final_odb  $build_dir/6_final.odb
if {[info exists ::env(VIEWS_ODB)]} {
  set final_odb $::env(VIEWS_ODB)
}
set out_dir    $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set out_dir $::env(VIEWS_DIR)
}
set func_sdc   constraints/func.sdc
set shift_sdc  constraints/shift.sdc
set rcx_rules  $platform_dir/rcx_patterns.rules

foreach path [list $final_odb $func_sdc $shift_sdc $rcx_rules] {
  if {![file exists $path]} {
    error "$path not found"
  }
}

# Views of an earlier run are removed first, so that none outlives a failure.
set view_names {
  cbca.lef cbca.v cbca_pg.v cbca.sdc cbca_shift.sdc
  cbca_ss.lib cbca_tt.lib cbca_ff.lib
  cbca_shift_ss.lib cbca_shift_tt.lib cbca_shift_ff.lib
  cbca_ss.spef cbca_tt.spef cbca_ff.spef
}
file mkdir $out_dir
foreach name $view_names {
  file delete -force $out_dir/$name
}

proc view {name} {
  global out_dir
  return $out_dir/$name
}

proc check_written {name} {
  if {![file exists [view $name]] || [file size [view $name]] == 0} {
    error "$name was not written or is empty"
  }
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# ------------------------------------------------------------------------------
# Design, ports and nets
# ------------------------------------------------------------------------------

read_db $final_odb
set block [ord::get_db_block]

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    lappend signal_ports [$bterm getName]
  }
}

# Signal nets that join two or more pins, each of which must carry wire
set joined_nets {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend joined_nets [$net getName]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] signal nets carry no routing, first: [lrange $unrouted 0 9]"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every occupied layer up to M7 is blocked over the whole block, so the top
# reaches the block's signals only at the edge pins. M8 and M9 carry the
# chip's power: their straps become shapes of the VDD and VSS pins and
# those layers are not blocked, so the chip's own straps can cross the block
# and join them.
write_abstract_lef -bloat_occupied_layers [view cbca.lef]
check_written cbca.lef

# Strap shapes of a supply net on one layer, as LEF RECT lines
proc strap_rects {net_name layer_name} {
  set block [ord::get_db_block]
  set rects {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $rects
}

set lef_text [read_text [view cbca.lef]]
set split [string first "\n  OBS\n" $lef_text]
if {$split < 0} {
  error "cbca.lef has no obstruction section"
}
set obstructions [string range $lef_text $split end]
regsub -all -line {^\s*LAYER M[89] ;\n\s*RECT[^;]*;\n} $obstructions {} obstructions
set lef_text "[string range $lef_text 0 [expr {$split - 1}]]$obstructions"
foreach supply $supply_ports {
  set rects [strap_rects $supply M8]
  if {[llength $rects] == 0} {
    error "$supply has no M8 strap to publish as a pin shape"
  }
  set pin [string first "PIN $supply\n" $lef_text]
  set port [string first "PORT\n" $lef_text $pin]
  if {$pin < 0 || $port < 0} {
    error "cbca.lef has no port for $supply"
  }
  set at [expr {$port + 5}]
  set lef_text "[string range $lef_text 0 [expr {$at - 1}]]      LAYER M8 ;\n[join $rects \n]\n[string range $lef_text $at end]"
}
set handle [open [view cbca.lef] w]
puts -nonewline $handle $lef_text
close $handle

# The blocked layers are M1 to M7 exactly, and each supply pin has M8 and M9
regexp {\n\s*OBS\n(.*?)\n\s*END\n} $lef_text -> obstructions
set blocked [lsort -unique [lsearch -all -inline -regexp [regexp -all -inline {LAYER (M\d)} $obstructions] {^M\d$}]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "cbca.lef blocks metal layers {$blocked}, not M1 to M7"
}
foreach supply $supply_ports {
  set pin [string first "PIN $supply\n" $lef_text]
  set pin_text [string range $lef_text $pin [string first "END $supply\n" $lef_text $pin]]
  if {$pin < 0 || ![string match "*LAYER M8 ;*" $pin_text] || ![string match "*LAYER M9 ;*" $pin_text]} {
    error "cbca.lef gives $supply no shape on M8 and M9"
  }
}
set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef_text]
set lef_pin_names {}
foreach {line name} $lef_pins {
  lappend lef_pin_names $name
}
set ports [concat $signal_ports $supply_ports]
if {[lsort $lef_pin_names] ne [lsort $ports]} {
  set absent {}
  foreach port $ports {
    if {$port ni $lef_pin_names} {
      lappend absent $port
    }
  }
  error "cbca.lef has [llength $lef_pin_names] pins for [llength $ports] ports, lacking {$absent}"
}
set die [$block getDieArea]
set die_x [microns [$die dx]]
set die_y [microns [$die dy]]
if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> size_x size_y]
    || abs($size_x - $die_x) > 0.001 || abs($size_y - $die_y) > 0.001} {
  error "cbca.lef does not give the die size $die_x x $die_y um"
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and stay out of the logic
# netlist. The supply netlist keeps them for LVS at the top.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_masters [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_masters [view cbca.v]
write_verilog -include_pwr_gnd [view cbca_pg.v]

set logic_count 0
set all_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr masters $master
  incr all_count
  if {$master ni $physical_masters} {
    incr logic_count
  }
}

# Instances in a written netlist, by the master named at the head of each line
proc netlist_instances {name} {
  global masters
  set count 0
  foreach {line master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} [read_text [view $name]]] {
    if {[dict exists $masters $master]} {
      incr count
    }
  }
  return $count
}

foreach {name expected} [list cbca.v $logic_count cbca_pg.v $all_count] {
  check_written $name
  set found [netlist_instances $name]
  if {$found != $expected} {
    error "$name holds $found instances, the database $expected"
  }
}
if {![regexp -line {^\s*inout\s+VDD\s*;} [read_text [view cbca_pg.v]]]} {
  error "cbca_pg.v has no VDD port"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit ships one set of extraction rules, so the three corners carry the
# same nominal RC. Only the cell libraries differ between the timing views.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef [view cbca_ss.spef]
check_written cbca_ss.spef
file copy -force [view cbca_ss.spef] [view cbca_tt.spef]
file copy -force [view cbca_ss.spef] [view cbca_ff.spef]

# Every joined signal net must have its own parasitic network.
set name_map  {}
set spef_nets {}
set file [open [view cbca_ss.spef] r]
while {[gets $file line] >= 0} {
  if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
    dict set name_map $index $name
  } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    dict set spef_nets [string map {\\ {}} $name] 1
  }
}
close $file
set missing {}
foreach name $joined_nets {
  if {![dict exists $spef_nets [string map {\\ {}} $name]]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "cbca_ss.spef lacks [llength $missing] of [llength $joined_nets] signal nets, first: [lrange $missing 0 9]"
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, and an
# output load of the SDC to every clock-to-output table, which the top then
# counts a second time (6 to 16 ps too slow at the outputs, run 24). The
# models of each mode read a copy of its constraints without either, and
# with the lines of a replacement dictionary replaced.
proc model_constraints {sdc model_sdc {replacements {}}} {
  set dropped_driver 0
  set dropped_load 0
  set replaced 0
  set kept {}
  foreach line [split [read_text $sdc] "\n"] {
    if {[regexp {^\s*set_driving_cell\s.*\[get_ports\s+\{clk pclk\}\]} $line]} {
      incr dropped_driver
      continue
    }
    if {[regexp {^\s*set_load\s} $line]} {
      incr dropped_load
      continue
    }
    if {[dict exists $replacements $line]} {
      incr replaced
      set line [dict get $replacements $line]
    }
    lappend kept $line
  }
  if {$dropped_driver != 1 || $dropped_load != 1} {
    error "$sdc has $dropped_driver driving cell lines for the clocks and $dropped_load output loads, not 1 of each"
  }
  if {$replaced != [dict size $replacements]} {
    error "$sdc has $replaced of the [dict size $replacements] lines to replace"
  }
  set header "# Written by flow/views.tcl from $sdc without the clock driving cell and the output load"
  if {$replaced > 0} {
    append header ", $replaced lines replaced"
  }
  set file [open $model_sdc w]
  puts $file $header
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Loads of a port through its buffer tree, counted by master and pin
proc buffered_loads {port} {
  set block [ord::get_db_block]
  set loads {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        dict incr loads [regsub {_ASAP7_.*$} $master {}]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $loads
}

set model_sdc $build_dir/views_model.sdc
model_constraints $func_sdc $model_sdc

# In the shift mode scan_en holds the clock gates' SE pins at 1, and OpenSTA
# then passes no clock edge through a gate, so the registers behind the gates
# and most scan ports would get no arc in the model. The shift models hold
# the scan flops' SE pins at 1 in place of the port and leave the gates' SE
# pins free, which lets the gated clocks through as the gates do in shift.
# That is exact only while scan_en reaches nothing but those two kinds of pin
# and every scan flop.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set held_flops 0
set other_loads {}
dict for {load count} [buffered_loads scan_en] {
  if {[string match SDF*/SE $load]} {
    incr held_flops $count
  } elseif {![string match ICG*/SE $load]} {
    lappend other_loads $load
  }
}
if {[llength $other_loads] > 0 || $held_flops != $scan_flops} {
  error "scan_en reaches $held_flops of $scan_flops scan flops' SE pins and also {$other_loads}"
}
set shift_model_sdc $build_dir/views_model_shift.sdc
model_constraints $shift_sdc $shift_model_sdc [dict create \
  {set_case_analysis 1 [get_ports scan_en]} \
  {set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {lib_pin_name == SE}]}]

# Each view is written in an OpenROAD session of its own, since a timing
# model must see one corner only and the constraints of one mode only. Each
# model's library takes the name of its file (cbca_ss, cbca_shift_ss).
set jobs [list \
  [list model       ss         $model_sdc       cbca_ss.lib] \
  [list model       tt         $model_sdc       cbca_tt.lib] \
  [list model       ff         $model_sdc       cbca_ff.lib] \
  [list model       ss         $shift_model_sdc cbca_shift_ss.lib] \
  [list model       tt         $shift_model_sdc cbca_shift_tt.lib] \
  [list model       ff         $shift_model_sdc cbca_shift_ff.lib] \
  [list constraints $corners   $func_sdc        cbca.sdc] \
  [list constraints $corners   $shift_sdc       cbca_shift.sdc]]

set ::env(VIEWS_ODB)        $final_odb
set ::env(VIEWS_SPEF_STEM)  [view cbca]
set log_dir   $build_dir/logs
set threads   [ord::thread_count]
file mkdir $log_dir

# Sessions run side by side, as many at once as threads, and share them.
set failed {}
for {set first 0} {$first < [llength $jobs]} {incr first $threads} {
  set batch [lrange $jobs $first [expr {$first + $threads - 1}]]
  set session_threads [expr {max(1, $threads / [llength $batch])}]
  set running {}
  foreach job $batch {
    lassign $job kind session_corners sdc name
    set ::env(VIEWS_KIND)     $kind
    set ::env(VIEWS_CORNERS)  $session_corners
    set ::env(VIEWS_SDC)      $sdc
    set ::env(VIEWS_FILE)     [view $name]
    set log $log_dir/views_[string map {. _} $name].log
    set command [list openroad -exit -no_init -threads $session_threads flow/views_timing.tcl >& $log]
    lappend running [list $name $log [open |$command w]]
    puts "views: writing $name, log $log"
  }
  foreach session $running {
    lassign $session name log channel
    if {[catch {close $channel} message]} {
      lappend failed $name
      puts "views: $name failed, see $log"
    }
  }
}
if {[llength $failed] > 0} {
  error "timing views not written: $failed"
}

# ------------------------------------------------------------------------------
# Timing view checks
# ------------------------------------------------------------------------------

# Clock-to-output delay at the smallest load, by output pin, from one model
proc output_delays {name} {
  set delays {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split [read_text [view $name]] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*values\("([-0-9.eE+]+)} $line -> value] && $table ne ""} {
      if {$type eq "rising_edge" && $related in {clk pclk}} {
        dict set delays $pin,$table $value
      }
      set table ""
    }
  }
  return $delays
}

# Models by mode and corner, keyed as their file names
set models {}
foreach corner $corners {
  lappend models $corner "cbca_$corner" shift_$corner "cbca_shift_$corner"
}

foreach {model library} $models {
  set name $library.lib
  check_written $name
  set text [read_text [view $name]]
  if {![regexp -line "^\\s*library\\s*\\(\\s*\"?$library\"?\\s*\\)" $text]} {
    error "$name has no library $library"
  }
  if {![regexp -line {^\s*cell\s*\(\s*"?cbca"?\s*\)} $text]} {
    error "$name has no cell cbca"
  }
  foreach port $signal_ports {
    if {[string first "pin(\"$port\")" $text] < 0} {
      error "$name has no pin $port"
    }
  }
  set delays($model) [output_delays $name]
  if {[dict size $delays($model)] == 0} {
    error "$name has no clock-to-output arc"
  }
}

# A slower corner must give a longer clock-to-output delay on every arc, in
# each mode.
foreach prefix {"" shift_} {
  foreach {slow fast} {ss tt tt ff} {
    set slow_name cbca_$prefix$slow.lib
    set fast_name cbca_$prefix$fast.lib
    set slow_delays $delays($prefix$slow)
    set fast_delays $delays($prefix$fast)
    if {[lsort [dict keys $slow_delays]] ne [lsort [dict keys $fast_delays]]} {
      error "$slow_name and $fast_name have different clock-to-output arcs"
    }
    dict for {arc value} $slow_delays {
      if {$value <= [dict get $fast_delays $arc]} {
        error "clock-to-output $arc is $value ps in $slow_name, not above [dict get $fast_delays $arc] ps in $fast_name"
      }
    }
  }
}

# Each written SDC must define both clocks and hold its mode's case analysis.
foreach {name period value} {cbca.sdc 1000 0 cbca_shift.sdc 10000 1} {
  check_written $name
  set text [read_text [view $name]]
  foreach clock {clk pclk} {
    if {![regexp -line "^create_clock -name $clock -period (\\S+)" $text -> found]} {
      error "$name does not create clock $clock"
    }
    if {$clock eq "clk" && $found != $period} {
      error "$name gives clk a period of $found, not $period"
    }
  }
  foreach port {test_mode scan_en} {
    if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{?$port\\}?\\\]" $text]} {
      error "$name does not hold $port at $value"
    }
  }
  if {![regexp -line {^set_input_delay } $text] || ![regexp -line {^set_output_delay } $text]} {
    error "$name has no port budgets"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc span {values} {
  set values [lsort -real $values]
  return [format "%9.1f %9.1f" [lindex $values 0] [lindex $values end]]
}

set report [open $report_dir/views.rpt w]
puts $report [format "%-26s %12s" die_um [format "%.3f x %.3f" $die_x $die_y]]
puts $report [format "%-26s %12d" lef_pins [llength $lef_pin_names]]
puts $report [format "%-26s %12d" netlist_instances $logic_count]
puts $report [format "%-26s %12d" netlist_pg_instances $all_count]
puts $report [format "%-26s %12d" spef_nets [dict size $spef_nets]]
foreach {model library} $models {
  puts $report [format "%-26s %22s" clock_to_output_${model}_ps [span [dict values $delays($model)]]]
}
foreach name $view_names {
  puts $report [format "%-26s %12d" $name [file size [view $name]]]
}
close $report
puts [read_text $report_dir/views.rpt]
