# ------------------------------------------------------------------------------
# check_views.tcl
# Hand-off views against the flat netlist and SPEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set handoff_dir  [file normalize [setting VIEWS_DIR build/cbca/views]]
set out_dir      [file normalize [setting VIEWS_CHECK_OUT build/checks/views]]
set session      [setting VIEWS_CHECK_SESSION driver]
set corner       [setting VIEWS_CHECK_CORNER ""]
set mode         [setting VIEWS_CHECK_MODE func]
set script       [file normalize [info script]]
set top_name     cbca_views_top
set port_clock   views_port_clock

# A model figure passes within 10 ps of the flat figure: 1% of the clk period
# and a third of its setup uncertainty. Both come from the same timer on the
# same netlist and SPEF, so a larger difference is a fault of the view.
set tolerance    10.0

# Session limits (s)
set model_limit  600
set flat_limit   900

# Outline fixed at the RTL freeze (specification, section 11)
set outline      {332.262 256.770}

# Written constraints and their source, by mode
set modes {
  func  {cbca.sdc       constraints/func.sdc}
  shift {cbca_shift.sdc constraints/shift.sdc}
}

# The shift models hold the scan flops' SE pins at 1 in place of scan_en, so
# that the clock gates pass their clocks (flow/views.tcl), and the flat side
# of the shift mode does the same. Its scan ports must then all be timed.
set scan_enable_line {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]$}
set scan_flop_line   {set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {lib_pin_name == SE}]}

# ------------------------------------------------------------------------------
# Shared
# ------------------------------------------------------------------------------

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc some {names {count 4}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return [join $shown ", "]
}

# Warning and error lines of a command's log
proc faults_in {log} {
  set found {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*\[(WARNING|ERROR)\s} $line] || [regexp {^\s*(Warning|Error):} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Runs a command and returns the warnings and errors that it printed
proc quiet_run {command} {
  tee -quiet -variable log $command
  return [faults_in $log]
}

# A mode's view at a corner, named as its model: ss, shift_ss
proc view_name {mode corner} {
  if {$mode eq "func"} {
    return $corner
  }
  return ${mode}_$corner
}

# Constraints that the check writes for a mode: top.sdc, top_shift.sdc
proc mode_sdc {stem mode} {
  global out_dir
  if {$mode eq "func"} {
    return $out_dir/$stem.sdc
  }
  return $out_dir/${stem}_$mode.sdc
}

proc keep_worst {figures_name key value} {
  upvar $figures_name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# Port figures of the loaded design in ps, keyed {kind port clock}. They are
# taken as write_timing_model takes them. Setup is the arrival from the port,
# less the capture clock latency, plus the setup time. Hold is the capture
# clock latency, less the arrival, plus the hold time. Each is the worst over
# every endpoint that the port reaches. Clock to output is the latest arrival
# at the port after the launching clock edge.
proc port_figures {} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      foreach path_end [find_timing_paths -from $port -path_delay $delay \
                          -group_path_count 100 -endpoint_path_count 1] {
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} {
          error "$name reaches [get_full_name [$path_end pin]] on a path without a capture clock"
        }
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin  [$path_end margin]
        if {$kind eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        keep_worst figures [list $kind $name [get_full_name $clock]] [sta::time_sta_ui $value]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach path_end [find_timing_paths -to $port -unconstrained -path_delay max \
                        -group_path_count 1 -endpoint_path_count 10] {
      set clock [get_property $path_end startpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set launch [lindex [$clock waveform] 0]
      set value [expr {[$path_end data_arrival_time] - $launch}]
      keep_worst figures [list output $name [get_full_name $clock]] [sta::time_sta_ui $value]
    }
  }

  # Clock latency, with the model's own clock tree as internal latency
  tee -quiet -variable log {report_clock_latency -include_internal_latency -digits 3}
  set clock ""
  set edge  ""
  foreach line [split $log "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
    } elseif {$clock eq $::port_clock} {
    } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      dict set figures [list latency_min $clock $edge] $early
      dict set figures [list latency_max $clock $edge] $late
    }
  }
  return $figures
}

proc write_result {file figures} {
  dict for {key value} $figures {
    puts $file [list figure {*}$key [format %.3f $value]]
  }
}

# ------------------------------------------------------------------------------
# Model session: abstract and Liberty model in the small top
# ------------------------------------------------------------------------------

# Timing arcs of a Liberty model, keyed {kind pin clock}, and its pin directions
proc liberty_arcs {path} {
  set kinds {
    setup_rising          setup
    hold_rising           hold
    rising_edge           output
    min_clock_tree_path   latency
    max_clock_tree_path   latency
  }
  set arcs {}
  set directions {}
  set others {}
  set pin ""
  set related ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
      dict set directions $pin $direction
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {![dict exists $kinds $type]} {
        lappend others "$type at $pin"
      } elseif {[dict get $kinds $type] ne "latency"} {
        dict set arcs [list [dict get $kinds $type] $pin $related] 1
      }
    }
  }
  return [list $arcs $directions $others]
}

proc model_session {} {
  global handoff_dir out_dir corner mode top_name tech_lef cell_lefs
  set view [view_name $mode $corner]
  set result [open $out_dir/model_$view.txt w]

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set library $handoff_dir/cbca_$view.lib
  set messages {}
  foreach command [list \
      [list read_lef $handoff_dir/cbca.lef] \
      [list read_liberty $library] \
      [list read_verilog $out_dir/top.v] \
      [list link_design $top_name]] {
    lappend messages {*}[quiet_run $command]
  }

  # Ports, LEF pins and Liberty pins
  lassign [liberty_arcs $library] arcs lib_directions other_arcs
  set master [[ord::get_db] findMaster cbca]
  if {$master eq "NULL"} {
    error "cbca.lef gives no macro cbca"
  }
  if {[llength [get_lib_cells -quiet cbca_$view/cbca]] != 1} {
    error "cbca_$view.lib holds no cell cbca in a library cbca_$view"
  }
  set faults {}
  set ports {}
  foreach {direction objects} [list input [all_inputs] output [all_outputs]] {
    foreach port $objects {
      set name [get_full_name $port]
      dict set ports $name $direction
      set lib_pin [get_lib_pins -quiet [list cbca_$view/cbca/$name]]
      if {[llength [get_pins -quiet [list u_cbca/$name]]] != 1} {
        lappend faults "port $name is not joined to u_cbca"
      }
      if {[llength $lib_pin] != 1} {
        lappend faults "port $name has no Liberty pin"
      } elseif {[get_property $lib_pin direction] ne $direction} {
        lappend faults "Liberty pin $name is [get_property $lib_pin direction], the port $direction"
      }
    }
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
    }
    if {![dict exists $lib_directions $name]} {
      lappend faults "LEF pin $name has no Liberty pin"
    }
  }
  foreach name [dict keys $lib_directions] {
    if {![dict exists $ports $name] && $name ni $supplies} {
      lappend faults "Liberty pin $name is neither a port nor a LEF supply pin"
    }
  }
  set faults [concat $messages $faults]
  if {[llength $faults] > 0} {
    puts $result [list item link_$view FAIL [some $faults 3]]
  } else {
    puts $result [list item link_$view PASS \
      "the top links cbca_$view and the abstract, [dict size $ports] ports, each with a Liberty pin of its direction"]
  }

  # Arcs and figures
  dict for {key value} $arcs {
    puts $result [list arc {*}$key]
  }
  puts $result [list other_arcs $other_arcs]
  puts $result [list sdc [quiet_run [list read_sdc [mode_sdc top $mode]]]]
  write_result $result [port_figures]
  puts $result done
  close $result
}

# ------------------------------------------------------------------------------
# Flat session: netlist, SPEF and sign-off libraries
# ------------------------------------------------------------------------------

# Load pins and output ports on the net of a driver pin or input port
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}

proc flat_session {} {
  global handoff_dir out_dir corner mode tech_lef cell_lefs macro_lefs
  set view [view_name $mode $corner]
  set result [open $out_dir/flat_$view.txt w]

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set messages {}
  foreach lib [concat [kit_liberty $corner] [macro_liberty $corner]] {
    lappend messages {*}[quiet_run [list read_liberty $lib]]
  }
  lappend messages {*}[quiet_run [list read_verilog $handoff_dir/cbca.v]]
  lappend messages {*}[quiet_run [list link_design cbca]]
  set instances [llength [get_cells *]]
  if {[llength $messages] > 0} {
    puts $result [list item netlist_$view FAIL [some $messages 3]]
  } else {
    puts $result [list item netlist_$view PASS \
      "cbca.v links with the kit and macro libraries at $corner, $instances instances"]
  }

  # Annotation
  set spef_messages [quiet_run [list read_spef $handoff_dir/cbca_$corner.spef]]
  tee -quiet -variable log {report_parasitic_annotation -report_unannotated}
  set counts {}
  set drivers {}
  set list ""
  foreach line [split $log "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count list]} {
      dict set counts $list $count
    } elseif {$list eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend drivers $name
    }
  }
  set faults $spef_messages
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    lappend faults "report_parasitic_annotation gave no counts"
  } else {
    if {[dict get $counts unannotated] != [llength $drivers]} {
      lappend faults "[dict get $counts unannotated] unannotated drivers counted, [llength $drivers] listed"
    }
    if {[dict get $counts "partially unannotated"] > 0} {
      lappend faults "[dict get $counts {partially unannotated}] partially unannotated drivers"
    }
  }

  # A driver with no load has nothing to extract, so only loaded ones count.
  set loaded {}
  foreach name $drivers {
    if {[driver_loads $name] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    lappend faults "unannotated drivers with a load: [some $loaded]"
  }
  if {[llength $faults] > 0} {
    puts $result [list item spef_$view FAIL [some $faults 3]]
  } else {
    puts $result [list item spef_$view PASS \
      "every driver with a load annotated, [llength $drivers] drivers without a load and without parasitics"]
  }

  puts $result [list sdc [quiet_run [list read_sdc [mode_sdc flat $mode]]]]
  write_result $result [port_figures]
  puts $result done
  close $result
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

if {$session ne "driver"} {
  source $platform_dir/liberty_suppressions.tcl
  if {$corner ni $corners} {
    error "unknown corner '$corner'"
  }
  if {![dict exists $modes $mode]} {
    error "unknown mode '$mode'"
  }
  switch $session {
    model   { model_session }
    flat    { flat_session }
    default { error "unknown session $session" }
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set failures 0
set items    0

proc report {verdict item text} {
  global failures items
  incr items
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%-4s %-16s %s" $verdict $item $text]
}

# Runs one check in the global scope. The body returns {verdict text}, and an
# error inside it fails the item, so that nothing unread can pass.
proc check {item body} {
  if {[catch {uplevel #0 $body} result]} {
    report FAIL $item "could not be evaluated: [lindex [split $result \n] 0]"
  } elseif {[llength $result] != 2 || [lindex $result 0] ni {PASS FAIL}} {
    report FAIL $item "gave no verdict"
  } else {
    report [lindex $result 0] $item [lindex $result 1]
  }
}

file mkdir $out_dir
foreach name {top.v top.sdc flat.sdc top_shift.sdc flat_shift.sdc views_check.rpt} {
  file delete -force $out_dir/$name
}
puts "views: $handoff_dir"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

set view_names {
  cbca.lef cbca.v cbca_pg.v cbca.sdc cbca_shift.sdc
  cbca_ss.lib cbca_tt.lib cbca_ff.lib
  cbca_shift_ss.lib cbca_shift_tt.lib cbca_shift_ff.lib
  cbca_ss.spef cbca_tt.spef cbca_ff.spef
}

check files {
  set absent {}
  foreach name $view_names {
    if {![file readable $handoff_dir/$name] || [file size $handoff_dir/$name] == 0} {
      lappend absent $name
    }
  }
  if {[llength $absent] > 0} {
    list FAIL "missing or empty: [join $absent {, }]"
  } else {
    list PASS "[llength $view_names] views present"
  }
}

# ------------------------------------------------------------------------------
# Netlist ports and the small top
# ------------------------------------------------------------------------------

# Port declarations stand before the first wire of cbca.v.
set declarations {}
set port_bits {}
check ports {
  set file [open $handoff_dir/cbca.v r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\b} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $msb $lsb $name]
      if {$msb eq ""} {
        dict set port_bits $name $direction
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          dict set port_bits "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $file
  if {[dict size $port_bits] == 0} {
    error "no port declarations in cbca.v"
  }
  set names [lmap declaration $declarations {lindex $declaration 3}]
  set top "module $top_name ([join $names {, }]);\n"
  foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
    append top "  $direction $range$name;\n"
  }
  append top "  cbca u_cbca ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\n"
  append top "endmodule\n"
  write_text $out_dir/top.v $top
  list PASS "[dict size $port_bits] port bits in [llength $declarations] declarations, top written"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# What each command of a mode's written SDC becomes in the flat and the top
# constraints. write_timing_model measures without derates, uncertainty and
# port budgets, and views.tcl drops only the clock driving cell, so the flat
# side keeps the data drivers. The model's input search does not apply
# set_max_delay (its rst_n and presetn arcs are plain setup checks) but does
# apply set_false_path (they have no hold arc). The top drives nothing,
# because the arcs already hold the data drivers. Both sides keep the output
# load, which is the load the top is expected to present.
set sdc_rules {
  current_design         {drop drop}
  create_clock           {keep keep}
  set_propagated_clock   {keep keep}
  set_clock_uncertainty  {drop drop}
  set_case_analysis      {keep drop}
  set_driving_cell       {data drop}
  set_load               {keep keep}
  set_timing_derate      {drop drop}
  set_input_delay        {drop drop}
  set_output_delay       {drop drop}
  set_max_delay          {drop drop}
  set_false_path         {keep drop}
}

# Flat and top constraints of one mode, from the SDC that views.tcl wrote
proc split_constraints {mode} {
  global handoff_dir modes sdc_rules port_bits port_clock scan_enable_line scan_flop_line
  lassign [dict get $modes $mode] written source
  set text [read_text $handoff_dir/$written]
  regsub -all {\\\n\s*} $text " " text
  set commands {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lappend commands $line
  }
  set clock_periods {}
  set clock_ports {}
  foreach line $commands {
    if {[regexp {^create_clock\s.*-name\s+(\S+)\s.*-period\s+(\S+)\s.*\[get_ports \{?([^\}\]]+)\}?\]} $line -> clock period port]} {
      dict set clock_periods $clock $period
      lappend clock_ports $port
    }
  }

  # Input figures start from a virtual clock, as write_timing_model starts each
  # input from an unclocked arrival, so that no exception on clk or pclk applies.
  set longest [tcl::mathfunc::max {*}[dict values $clock_periods]]
  set inputs {}
  dict for {name direction} $port_bits {
    if {$direction eq "input" && $name ni $clock_ports} {
      lappend inputs $name
    }
  }
  set budget [list "create_clock -name $port_clock -period $longest" \
    "set_input_delay 0 -clock $port_clock \[get_ports {$inputs}\]"]

  set flat {}
  set top {}
  set unknown {}
  set scan_enables 0
  foreach line $commands {
    if {$mode eq "shift" && [regexp $scan_enable_line $line]} {
      incr scan_enables
      set line $scan_flop_line
    }
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {![dict exists $sdc_rules $command]} {
      lappend unknown $command
      continue
    }
    lassign [dict get $sdc_rules $command] flat_rule top_rule
    set object ""
    regexp {\[get_ports \{?([^\}\]]+)\}?\]\s*$} $line -> object
    if {$flat_rule eq "keep" || ($flat_rule eq "data" && $object ni $clock_ports)} {
      lappend flat $line
    }
    if {$top_rule eq "keep"} {
      lappend top $line
    }
  }
  set header "# Written by scripts/check_views.tcl from $handoff_dir/$written"
  write_text [mode_sdc flat $mode] [join [concat [list $header] $flat $budget] "\n"]\n
  write_text [mode_sdc top $mode] [join [concat [list $header] $top $budget] "\n"]\n

  # Clock periods as the mode's own constraints give them
  set faults {}
  foreach line [split [read_text $source] "\n"] {
    if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $line -> clock period]} {
      if {![dict exists $clock_periods $clock]} {
        lappend faults "no clock $clock"
      } elseif {abs([dict get $clock_periods $clock] - $period) > 0.001} {
        lappend faults "$clock period [dict get $clock_periods $clock], [file tail $source] $period"
      }
    }
  }
  if {[dict size $clock_periods] == 0} {
    lappend faults "no clocks"
  }
  if {[llength $unknown] > 0} {
    lappend faults "commands without a rule: [lsort -unique $unknown]"
  }
  if {$mode eq "shift" && $scan_enables != 1} {
    lappend faults "$scan_enables case analysis lines on scan_en, not 1"
  }
  if {[llength $faults] > 0} {
    return [list FAIL [join $faults "; "]]
  }
  return [list PASS "clocks [join [lmap {clock period} $clock_periods {format "%s %g ps" $clock $period}] {, }] as [file tail $source], flat and top constraints written"]
}

check sdc {
  split_constraints func
}

check sdc_shift {
  split_constraints shift
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set lef_messages {}
if {[file readable $handoff_dir/cbca.lef]} {
  set lef_messages [quiet_run [list read_lef $handoff_dir/cbca.lef]]
}
set master [[ord::get_db] findMaster cbca]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]

check lef_outline {
  if {$master eq "NULL"} {
    error "cbca.lef gives no macro cbca"
  }
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  lassign $outline want_width want_height
  set faults $lef_messages
  if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
  }
  if {[$master getOrigin] ne {0 0}} {
    lappend faults "origin [$master getOrigin]"
  }
  if {abs($width - $want_width) > 0.0005 || abs($height - $want_height) > 0.0005} {
    lappend faults "size $width x $height um, not $want_width x $want_height um"
  }
  set outside {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          lappend outside [$mterm getName]
        }
      }
    }
  }
  if {[llength $outside] > 0} {
    lappend faults "pin shapes outside the size: [some [lsort -unique $outside]]"
  }
  if {[llength $faults] > 0} {
    list FAIL [join $faults "; "]
  } else {
    list PASS [format "class BLOCK, %.3f x %.3f um as the outline, every pin shape inside" $width $height]
  }
}

check lef_pins {
  if {$master eq "NULL"} {
    error "cbca.lef gives no macro cbca"
  }
  if {[dict size $port_bits] == 0} {
    error "no netlist ports"
  }
  set faults {}
  dict for {name direction} $port_bits {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend faults "$name missing"
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
      lappend faults "$name is [$mterm getIoType]"
    }
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
    } elseif {![dict exists $port_bits $name]} {
      lappend faults "$name is no netlist port"
    }
  }
  if {[llength $faults] > 0} {
    list FAIL [some $faults]
  } else {
    list PASS "[dict size $port_bits] signal ports, each a LEF pin of its direction, and supply pins [join $supplies {, }]"
  }
}

# ------------------------------------------------------------------------------
# Corner sessions
# ------------------------------------------------------------------------------

# One mode's three corners at a time, one thread each
proc run_sessions {kind mode limit} {
  global corners out_dir script
  set running {}
  foreach corner $corners {
    set view [view_name $mode $corner]
    file delete -force $out_dir/${kind}_$view.txt $out_dir/${kind}_$view.log
    set ::env(VIEWS_CHECK_SESSION) $kind
    set ::env(VIEWS_CHECK_MODE)    $mode
    set ::env(VIEWS_CHECK_CORNER)  $corner
    set log $out_dir/${kind}_$view.log
    set command [list timeout -k 30 $limit openroad -exit -no_init -threads 1 $script >& $log]
    lappend running [list $view [open |$command w]]
  }
  set statuses {}
  foreach session $running {
    lassign $session view channel
    set status 0
    if {[catch {close $channel} message options]} {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    dict set statuses $view $status
  }
  return $statuses
}

# Items, arcs, figures and constraint messages of one session
proc read_result {kind view statuses} {
  global out_dir
  set path $out_dir/${kind}_$view.txt
  set log  $out_dir/${kind}_$view.log
  if {![dict exists $statuses $view]} {
    error "$kind session not run, for want of the top or its constraints"
  }
  set status [dict get $statuses $view]
  if {$status == 124 || $status == 137} {
    error "$kind session timed out, see $log"
  }
  if {![file readable $path]} {
    error "$kind session ended with status $status and no result, see $log"
  }
  set result [dict create items {} arcs {} figures {} sdc {} other_arcs {} done 0]
  foreach line [split [read_text $path] "\n"] {
    switch [lindex $line 0] {
      item       { dict set result items [lindex $line 1] [lrange $line 2 3] }
      arc        { dict set result arcs [lrange $line 1 3] 1 }
      figure     { dict set result figures [lrange $line 1 3] [lindex $line 4] }
      sdc        { dict set result sdc [lindex $line 1] }
      other_arcs { dict set result other_arcs [lindex $line 1] }
      done       { dict set result done 1 }
    }
  }
  if {$status != 0 || ![dict get $result done]} {
    set last [lindex [faults_in [read_text $log]] end]
    error "$kind session ended with status $status before its figures ($last), see $log"
  }
  return $result
}

proc session_item {result name} {
  if {![dict exists $result items $name]} {
    error "session wrote no item $name"
  }
  return [dict get $result items $name]
}

set model_status {}
set flat_status  {}
foreach mode [dict keys $modes] {
  if {[file exists $out_dir/top.v] && [file exists [mode_sdc top $mode]] && [file exists [mode_sdc flat $mode]]} {
    set model_status [dict merge $model_status [run_sessions model $mode $model_limit]]
    set flat_status  [dict merge $flat_status [run_sessions flat $mode $flat_limit]]
  }
}

# ------------------------------------------------------------------------------
# Model against flat
# ------------------------------------------------------------------------------

set views {}
foreach mode [dict keys $modes] {
  foreach corner $corners {
    lappend views $mode $corner
  }
}

set table {}
set worst_lines {}
foreach {mode corner} $views {
  set view  [view_name $mode $corner]
  set model {}
  set flat  {}
  check link_$view {
    set model [read_result model $view $model_status]
    session_item $model link_$view
  }
  check netlist_$view {
    set flat [read_result flat $view $flat_status]
    session_item $flat netlist_$view
  }
  check spef_$view {
    session_item $flat spef_$view
  }

  check timing_$view {
    if {$model eq "" || $flat eq ""} {
      error "no figures"
    }
    set faults {}
    foreach side {model flat} {
      set messages [dict get [set $side] sdc]
      if {[llength $messages] > 0} {
        lappend faults "$side constraints: [some $messages 2]"
      }
    }
    if {[llength [dict get $model other_arcs]] > 0} {
      lappend faults "arcs not compared: [some [dict get $model other_arcs]]"
    }

    # Every model arc must be timed in the top.
    set model_figures [dict get $model figures]
    set flat_figures  [dict get $flat figures]
    set untimed {}
    dict for {key value} [dict get $model arcs] {
      if {![dict exists $model_figures $key]} {
        lappend untimed [join $key]
      }
    }
    if {[llength $untimed] > 0} {
      lappend faults "arcs untimed in the top: [some $untimed]"
    }

    # Shift mode must time every scan port on both sides.
    if {$mode eq "shift"} {
      set needed {}
      dict for {name direction} $port_bits {
        if {[string match {scan_in\[*} $name]} {
          lappend needed [list setup $name] [list hold $name]
        } elseif {[string match {scan_out\[*} $name]} {
          lappend needed [list output $name]
        }
      }
      set timed {}
      foreach side {model flat} {
        foreach key [dict keys [set ${side}_figures]] {
          dict set timed $side [lrange $key 0 1] 1
        }
      }
      set missing {}
      foreach need $needed {
        foreach side {model flat} {
          if {![dict exists $timed $side $need]} {
            lappend missing "[join $need] in the $side"
          }
        }
      }
      if {[llength $needed] == 0} {
        lappend faults "no scan ports"
      }
      if {[llength $missing] > 0} {
        lappend faults "[llength $missing] scan port figures missing: [some $missing]"
      }
    }

    set keys [lsort -unique [concat [dict keys $model_figures] [dict keys $flat_figures]]]
    set worst {}
    set outside {}
    set beyond {}
    set count 0
    set kinds {}
    foreach key $keys {
      lassign $key kind port clock
      set model_value [expr {[dict exists $model_figures $key] ? [dict get $model_figures $key] : ""}]
      set flat_value  [expr {[dict exists $flat_figures $key] ? [dict get $flat_figures $key] : ""}]
      if {$model_value eq "" || $flat_value eq ""} {
        lappend outside "[join $key] only in the [expr {$model_value eq "" ? "flat" : "model"}]"
        lappend table [format "%-8s %-12s %-16s %-10s %10s %10s %9s" $view $kind $port $clock \
          [expr {$model_value eq "" ? "-" : $model_value}] [expr {$flat_value eq "" ? "-" : $flat_value}] -]
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      incr count
      dict incr kinds $kind
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $key]
      }
      if {abs($difference) > $tolerance} {
        lappend beyond [list [expr {abs($difference)}] [format "%s %+.1f ps" [join [lrange $key 0 1]] $difference]]
      }
      lappend table [format "%-8s %-12s %-16s %-10s %10.3f %10.3f %+9.3f" $view $kind $port $clock \
        $model_value $flat_value $difference]
    }
    foreach kind {setup hold output latency_min latency_max} {
      if {![dict exists $kinds $kind]} {
        lappend faults "no $kind figure compared"
      }
    }
    if {[llength $outside] > 0} {
      lappend faults "figures on one side only: [some $outside]"
    }
    if {[llength $beyond] > 0} {
      set beyond [lmap entry [lsort -real -decreasing -index 0 $beyond] {lindex $entry 1}]
      lappend faults "[llength $beyond] beyond $tolerance ps: [some $beyond]"
    }
    set summary "$count figures ([join [lmap {kind number} $kinds {string cat $number " " $kind}] {, }])"
    if {$worst ne ""} {
      lassign $worst difference key
      append summary [format ", worst %+.2f ps at %s" $difference [join $key]]
      lappend worst_lines [format "%-8s %+9.3f ps  %s" $view $difference [join $key]]
    }
    if {[llength $faults] > 0} {
      list FAIL "$summary; [join $faults {; }]"
    } else {
      list PASS "$summary, all within $tolerance ps"
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $out_dir/views_check.rpt w]
puts $report "views      $handoff_dir"
puts $report "tolerance  $tolerance ps, model less flat"
puts $report ""
puts $report "worst difference by mode and corner"
foreach line $worst_lines {
  puts $report "  $line"
}
puts $report ""
puts $report [format "%-8s %-12s %-16s %-10s %10s %10s %9s" view kind port clock model_ps flat_ps diff_ps]
foreach line $table {
  puts $report $line
}
close $report
puts "report: $out_dir/views_check.rpt"

if {$failures > 0} {
  puts "VIEWS CHECK FAIL: $failures of $items items"
  exit 1
}
puts "VIEWS CHECK PASS: $items items"
exit 0
