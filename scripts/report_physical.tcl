# ------------------------------------------------------------------------------
# report_physical.tcl
# Area, outline, cell, clock tree and added-cell report
# ------------------------------------------------------------------------------

# The database is the one opened by openroad -db, else REPORT_ODB. Any figure
# that cannot be read stops the report with exit status 1. REPORT_PLACED_ODB
# adds the cells that the flow placed after that database, by kind.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "REPORT FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc um2 {width height} {
  return [expr {double($width) * $height / ($::dbu * $::dbu)}]
}

proc line {label text} {
  puts [format "%-24s %s" $label $text]
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

set sdc_path [setting REPORT_SDC constraints/func.sdc]

# Inputs of the added cells, checked before anything is read
set placed_path [setting REPORT_PLACED_ODB ""]
if {$placed_path ne ""} {
  if {![file readable $placed_path]} {
    stop "no placed database at $placed_path (REPORT_PLACED_ODB)"
  }
  set stage_dir   [setting REPORT_STAGE_DIR [file dirname $placed_path]]
  set stage_names [setting REPORT_STAGES "5_1_cts_lower 5_cts 6_1_grt 6_1_hold 6_2_route 6_3_eco"]
  if {$stage_names eq "none"} {
    set stage_names {}
  }
  foreach stage $stage_names {
    if {![file readable $stage_dir/$stage.odb]} {
      stop "no stage database at $stage_dir/$stage.odb (REPORT_STAGES)"
    }
  }
  set power_path [setting REPORT_POWER ""]
  if {$power_path eq ""} {
    stop "no power file named for the added cells (REPORT_POWER, or none)"
  }
  if {$power_path ne "none"} {
    if {![file readable $power_path]} {
      stop "no power file at $power_path (REPORT_POWER)"
    }
    set figures_path [setting REPORT_FIGURES [file dirname [file dirname $power_path]]/report.json]
    if {![file readable $figures_path]} {
      stop "no sign-off figures at $figures_path (REPORT_FIGURES)"
    }
  }
}

# Cell and power in mW of each instance, from the table that the sign-off
# power check leaves, which gives watts. It is read before the databases,
# so that a damaged table stops the report at once.
proc read_power_table {path} {
  set file [open $path]
  set header [split [gets $file] \t]
  foreach column {instance cell total_w} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      close $file
      stop "$path has no column $column in its header \"[join $header { }]\""
    }
  }
  set table [dict create]
  set number 1
  while {[gets $file text] >= 0} {
    incr number
    set fields [split $text \t]
    set name  [string map {\\ {}} [lindex $fields $index(instance)]]
    set power [lindex $fields $index(total_w)]
    if {[llength $fields] != [llength $header] || $name eq "" || ![string is double -strict $power]} {
      close $file
      stop "$path line $number cannot be read: \"$text\""
    }
    if {[dict exists $table $name]} {
      close $file
      stop "$path names $name twice (line $number)"
    }
    dict set table $name [list [lindex $fields $index(cell)] [expr {1e3 * $power}]]
  }
  close $file
  return $table
}

# A figure of the sign-off run, from the list at the top of its report.json
proc signoff_figure {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\"$name\": (\[-+0-9.eE\]+)\[,\n\]" $text -> value] || ![string is double -strict $value]} {
    stop "$path gives no figure $name"
  }
  return $value
}

if {$placed_path ne "" && $power_path ne "none"} {
  set power_table [read_power_table $power_path]
  set total_power [signoff_figure $figures_path power_mw]
  set macro_power [signoff_figure $figures_path macro_power_mw]
  set cell_power  [expr {$total_power - $macro_power}]
  if {$cell_power <= 0} {
    stop "$figures_path gives $total_power mW in all and $macro_power mW in macros"
  }
}

if {[ord::get_db_block] eq "NULL"} {
  set odb_path [setting REPORT_ODB ""]
  if {$odb_path eq "" || ![file readable $odb_path]} {
    stop "no database: open one with -db or name it in REPORT_ODB ($odb_path)"
  }
  if {[catch {read_db $odb_path} message]} {
    stop "read_db $odb_path: $message"
  }
} else {
  set odb_path "(opened with -db)"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_path holds no block"
}
set tech [[ord::get_db] getTech]
set dbu  [$tech getDbUnitsPerMicron]
line database "$odb_path, block [$block getName]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [um2 [expr {[$core xMax] - [$core xMin]}] [expr {[$core yMax] - [$core yMin]}]]
if {$core_area <= 0} {
  stop "the block has no core area"
}
foreach {label box} [list die $die core $core] {
  line $label [format "(%.3f, %.3f) to (%.3f, %.3f) um, %.3f x %.3f um, %.0f um2" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]] \
    [um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Groups by LEF class, with decap told from fill by its name
foreach group {cells taps fill decap macros} {
  set count($group) 0
  set area($group)  0.0
}
set macro_masters [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} {
    set group macros
    dict incr macro_masters [$master getName]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set group taps
  } elseif {[string match DECAP* [$master getName]]} {
    set group decap
  } elseif {$type eq "CORE_SPACER"} {
    set group fill
  } else {
    set group cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr count($group)
  set area($group) [expr {$area($group) + [um2 [$master getWidth] [$master getHeight]]}]
}

set used [expr {$area(cells) + $area(taps) + $area(macros)}]
line utilization [format "%.2f%% (cells %.0f + taps %.0f + macros %.0f um2 over core %.0f um2)" \
  [expr {100.0 * $used / $core_area}] $area(cells) $area(taps) $area(macros) $core_area]
line standard_cells [format "%d, %.1f um2 (no tap, fill or decap)" $count(cells) $area(cells)]
line taps           [format "%d, %.1f um2" $count(taps) $area(taps)]
line fill_decap     [format "%d fill, %d decap (%.1f um2)" $count(fill) $count(decap) [expr {$area(fill) + $area(decap)}]]
set listed {}
dict for {name number} $macro_masters {
  lappend listed "$number $name"
}
line macros [format "%d, %.1f um2 (%s)" $count(macros) $area(macros) [join $listed ", "]]
line unplaced_instances $unplaced

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# One corner, SS unless REPORT_CORNER names another
set corner [setting REPORT_CORNER ss]
if {[catch {
  source flow/settings.tcl
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [kit_liberty $corner] [macro_liberty $corner]] {
    read_liberty $lib
  }
} message]} {
  stop "$corner Liberty: $message"
}

# Flops
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![dict exists $macro_masters [get_property $cell ref_name]]} {
    incr flops
  }
}
if {$flops == 0} {
  stop "no flops found, so the Liberty does not match the netlist"
}
line flops $flops

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The buffers and inverters between a register clock pin and its clock port,
# through clock gates, or "stop" where the trace meets anything else.
proc repeaters {pin} {
  set found {}
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return stop
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return $found
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return stop
    }
    set cell     [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      return stop
    }
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend found [get_full_name $cell]
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      return stop
    }
  }
  return stop
}

if {[catch {read_sdc $sdc_path} message]} {
  stop "read_sdc $sdc_path: $message"
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  stop "$sdc_path defines no clock"
}

# A port buffer alone is no tree, so a tree needs more than one repeater on
# the sampled paths of some clock.
set tree 0
set traced 0
foreach clock $clocks {
  set name [get_name $clock]
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  set stride [expr {max(1, [llength $pins] / 200)}]
  set seen [dict create]
  set deepest 0
  set sampled 0
  for {set index 0} {$index < [llength $pins]} {incr index $stride} {
    set path [repeaters [lindex $pins $index]]
    if {$path eq "stop"} {
      continue
    }
    incr sampled
    set deepest [expr {max($deepest, [llength $path])}]
    foreach cell $path {
      dict set seen $cell 1
    }
  }
  incr traced $sampled
  if {[dict size $seen] > 1} {
    set tree 1
  }
  line "clock_tree $name" "[dict size $seen] repeaters on $sampled sampled paths to flops, up to $deepest levels"
}
if {$traced == 0} {
  stop "no register clock pin traces back to a clock port"
}
if {!$tree} {
  if {$placed_path ne ""} {
    stop "the database has no clock tree, so no cell was added after placement"
  }
  line clock_tree "none yet, so no insertion delay is reported"
  puts "REPORT DONE"
  exit 0
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Whether a clock pin sits behind a clock gate, through buffers
proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return 1
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    if {$input eq ""} {
      return 0
    }
    set net [get_nets -of_objects $input]
  }
}

# Read again with the tree counted, since the SDC places its port budgets at
# the registers' mean clock arrival.
set ::clock_tree_built 1
set spef_path [setting REPORT_SPEF ""]
if {[catch {
  read_sdc $sdc_path
  if {$spef_path ne ""} {
    read_spef $spef_path
    set parasitics "parasitics from $spef_path"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
  }
  set_propagated_clock [all_clocks]
} message]} {
  stop "timing setup: $message"
}
line corner "[string toupper $corner], $sdc_path, $parasitics"

# Latency is the late arrival of the rising edge at each register clock pin,
# OCV derates included. Skew is the spread of that figure.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set flop_times  {}
  set macro_times {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      stop "no arrival at [get_full_name $pin] for $name"
    }
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_times $arrival
    } else {
      lappend flop_times $arrival
    }
  }
  if {[llength $flop_times] == 0} {
    stop "clock $name reaches no flop"
  }
  set low  [tcl::mathfunc::min {*}$flop_times]
  set high [tcl::mathfunc::max {*}$flop_times]
  set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  line "latency $name" [format "min %.1f, mean %.1f, max %.1f ps over %d flop clock pins (period %.0f ps)" \
    $low $mean $high [llength $flop_times] $period]
  line "skew $name" [format "%.1f ps (max - min latency)" [expr {$high - $low}]]
  if {[llength $macro_times]} {
    line "macro latency $name" [format "min %.1f, max %.1f ps over %d macro clock pins" \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] [llength $macro_times]]
  }

  # By unit and by gating
  set groups [dict create]
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_masters [get_property $cell ref_name]]} {
      continue
    }
    set unit [lindex [split [get_full_name $cell] .] 0]
    regsub {\[\d+\]$} $unit {} unit
    if {![string match *.* [get_full_name $cell]]} {
      set unit top
    }
    set gated [expr {[behind_gate $pin] ? "gated" : "ungated"}]
    dict lappend groups "$unit $gated" [get_property $pin arrival_max_rise]
  }
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    line "  $name [lindex $key 0]" [format "%-8s %6d pins, latency %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      [lindex $key 1] [llength $times] $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {$high - $low}]]
  }
}

# ------------------------------------------------------------------------------
# Cells added after placement
# ------------------------------------------------------------------------------

if {$placed_path eq ""} {
  puts "REPORT DONE"
  exit 0
}

# Instance names and masters of another stage, read beside the open database
proc database_names {path} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "read_db $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$path holds no block"
  }
  set names [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $database
  return $names
}

set placed_names [database_names $placed_path]
if {[dict size $placed_names] == 0} {
  stop "$placed_path holds no instance"
}

# Added standard cells, and fill, taps and decap apart from them
set added [dict create]
set added_fill 0
set added_fill_area 0.0
set macro_keys [dict create]
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  dict set final_names $name 1
  if {[$master isBlock]} {
    dict set macro_keys [string map {\\ {}} $name] 1
  }
  if {[dict exists $placed_names $name]} {
    continue
  }
  set type [$master getType]
  if {[$master isBlock]} {
    stop "macro $name is not in $placed_path, so that database is not this layout's"
  }
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]
      || [string match DECAP* [$master getName]]} {
    incr added_fill
    set added_fill_area [expr {$added_fill_area + [um2 [$master getWidth] [$master getHeight]]}]
    continue
  }
  dict set added $name $inst
}
set removed 0
dict for {name master} $placed_names {
  if {![dict exists $final_names $name]} {
    incr removed
  }
}
unset final_names

# Power of the added cells. Every instance must have its row, and the rows of
# the standard cells must add up to the run's figures, whose macro power also
# holds what the sign-off configuration adds to the macros' Liberty power.
if {$power_path ne "none"} {
  set power_of [dict create]
  dict for {name inst} $added {
    set key [string map {\\ {}} $name]
    if {![dict exists $power_table $key]} {
      stop "$power_path has no row for the added cell $name"
    }
    lassign [dict get $power_table $key] cell power
    if {$cell ne [[$inst getMaster] getName]} {
      stop "$power_path gives $name as $cell, the database as [[$inst getMaster] getName]"
    }
    dict set power_of $name $power
  }
  set instances [llength [$block getInsts]]
  if {[dict size $power_table] != $instances} {
    stop "$power_path has [dict size $power_table] rows for the database's $instances instances"
  }
  set table_cells 0.0
  dict for {key row} $power_table {
    if {![dict exists $macro_keys $key]} {
      set table_cells [expr {$table_cells + [lindex $row 1]}]
    }
  }
  if {abs($table_cells - $cell_power) > 0.01} {
    stop [format "the standard cells of %s give %.3f mW, the figures of %s %.3f mW" \
      $power_path $table_cells $figures_path $cell_power]
  }
  unset power_table
}

# Stage of each added cell: the first stage database that holds it
set stage_of [dict create]
foreach stage $stage_names {
  set names [database_names $stage_dir/$stage.odb]
  dict for {name inst} $added {
    if {![dict exists $stage_of $name] && [dict exists $names $name]} {
      dict set stage_of $name $stage
    }
  }
  unset names
}
set later [expr {[llength $stage_names] ? "later" : "unsplit"}]
dict for {name inst} $added {
  if {![dict exists $stage_of $name]} {
    dict set stage_of $name $later
  }
}

# ------------------------------------------------------------------------------
# Kinds by name
# ------------------------------------------------------------------------------

# Rows in print order, as {key label}
set kinds {
  tree_buffer      "clock buffers, tree builder"
  tree_load        "clock dummy loads, tree builder"
  tree_repair      "clock net repair, tree builder"
  clock_pad        "clock pads"
  split_leaf       "split-leaf buffers"
  gate_copy        "clock-gate copies"
  enable_buffer    "enable buffers, clock gates"
  hold_scan        "hold, scan link"
  hold_inside      "hold, register to register in a unit"
  hold_between     "hold, register to register between units"
  hold_input       "hold, input port"
  hold_sram        "hold, SRAM pin"
  hold_other       "hold, other"
  setup_rebuffer   "setup, rebuffering"
  setup_split      "setup, load splitting"
  setup_clone      "setup, gate cloning"
  drive_wire       "slew and capacitance, long wires"
  drive_load       "slew and capacitance, loads"
  port_buffer      "port buffers"
  other            "other"
}

# First signal pin of a cell in one direction
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# OpenROAD names its repair cells by a prefix and a number, and the flow's own
# steps name theirs (flow/cts_lower.tcl, flow/cts.tcl, flow/repair.tcl).
proc kind_of {inst} {
  set name [$inst getName]
  set rules {
    {^clkbuf_}                            tree_buffer
    {^clkload[0-9]+$}                     tree_load
    {^clkpad_[0-9]+_[0-9]+$}              clock_pad
    {^clksplit_[0-9]+$}                   split_leaf
    {^gatecopy_[0-9]+$}                   gate_copy
    {^se_buffer_}                         enable_buffer
    {^hold[0-9]+$}                        hold
    {^rebuffer[0-9]+$}                    setup_rebuffer
    {^split[0-9]+$}                       setup_split
    {^clone[0-9]+$}                       setup_clone
    {^wire[0-9]+$}                        drive_wire
    {^(load_slew|max_cap|fanout|gain)[0-9]+$} drive_load
    {^(input|output)[0-9]+$}              port_buffer
    {_port_buffer[0-9]*$}                 port_buffer
  }
  set kind other
  foreach {pattern rule_kind} $rules {
    if {[regexp $pattern $name]} {
      set kind $rule_kind
      break
    }
  }

  # The tree builder repairs its own nets with the repair_design names.
  if {[string match drive_* $kind]} {
    set input [[signal_iterm $inst input] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      set kind tree_repair
    }
  }

  # Repair buffers on a clock gate's enable or test-enable net are enable
  # buffers. Most come from the lower tree stage, whose gate copies load
  # those nets.
  if {[string match drive_* $kind] && [drives_gate_enable $inst]} {
    set kind enable_buffer
  }
  return $kind
}

# Whether a repair buffer reaches a clock gate's ENA or SE pin, through
# further repair buffers
proc drives_gate_enable {inst} {
  set queue [list $inst]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set queue [lassign $queue current]
    set net [[signal_iterm $current output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {ENA SE}} {
        return 1
      }
      if {[regexp {^(wire|load_slew|max_cap|fanout)[0-9]+$} [$load getName]]} {
        lappend queue $load
      }
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Hold buffers by the path they fix
# ------------------------------------------------------------------------------

# Role of a pin, from its cell and name: scan (a scan flop's SI), sram,
# register, monitor, port or logic
proc pin_role {inst_name master pin} {
  global sram_masters monitor_name
  if {$inst_name eq ""} {
    return port
  }
  if {[regexp {^SDF} $master] && $pin eq "SI"} {
    return scan
  }
  if {[lsearch -exact $sram_masters $master] >= 0} {
    return sram
  }
  if {$master eq $monitor_name} {
    return monitor
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master]} {
    return register
  }
  return logic
}

# Unit of an instance: its first level of hierarchy, with the instance below
# a generate scope (g_slice[4].u_cost_slice)
proc unit_of {inst_name} {
  set parts [split [string map {\\ {}} $inst_name] .]
  if {[llength $parts] < 2} {
    return top
  }
  set unit [lindex $parts 0]
  if {[string match g_* $unit] && [llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

# {role unit name} of an odb pin
proc odb_end {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [list [pin_role [$inst getName] [[$inst getMaster] getName] $pin] \
    [unit_of [$inst getName]] [$inst getName]/$pin]
}

# {role unit name} of a timing pin or port
proc sta_end {object} {
  set name [get_full_name $object]
  if {![string match */* $name] && [llength [get_ports -quiet $name]]} {
    return [list port top $name]
  }
  set cell [get_cells -of_objects $object]
  return [list [pin_role [get_full_name $cell] [get_property $cell ref_name] [lindex [split $name /] end]] \
    [unit_of [get_full_name $cell]] $name]
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Start of a hold buffer's string: the driver before the first hold buffer,
# or the input port, with the odb pin, as {{role unit name} iterm}
proc string_head {inst} {
  for {set step 0} {$step < 1000} {incr step} {
    set net [[signal_iterm $inst input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [list port top [$bterm getName]] NULL]
        }
      }
      return {}
    }
    if {![is_hold [$driver getInst]]} {
      return [list [odb_end $driver] $driver]
    }
    set inst [$driver getInst]
  }
  return {}
}

# Pins that a hold buffer's output reaches through further hold buffers, as
# a list of {{role unit name} iterm}
proc string_ends {inst} {
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [[signal_iterm $current output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends [list [odb_end $iterm] $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list [list port top [$bterm getName]] NULL]
      }
    }
  }
  return $ends
}

# Registers, SRAMs, monitor pins and ports that a logic pin reaches through
# logic alone, forwards from an input or backwards from an output. Returns
# "wide" past a cone of limit cells.
proc cone_ends {iterm direction {limit 32}} {
  set ends {}
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {[dict size $seen] > $limit} {
      return wide
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {$direction eq "forward" && [$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set end [odb_end $load]
          if {[lindex $end 0] eq "logic"} {
            lappend queue [$load getInst]
          } else {
            lappend ends $end
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port top [$bterm getName]]
          }
        }
      } elseif {$direction eq "backward" && [$pin isInputSignal]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
              lappend ends [list port top [$bterm getName]]
            }
          }
          continue
        }
        set end [odb_end $driver]
        if {[lindex $end 0] eq "logic"} {
          lappend queue [$driver getInst]
        } else {
          lappend ends $end
        }
      }
    }
  }
  return $ends
}

# Class of one start and end pair
proc path_class {start end} {
  lassign $start start_role start_unit
  lassign $end end_role end_unit
  if {$end_role eq "scan"} {
    return hold_scan
  }
  if {$end_role eq "sram" || $start_role eq "sram"} {
    return hold_sram
  }
  if {$start_role eq "port"} {
    return hold_input
  }
  if {$start_role eq "register" && $end_role eq "register"} {
    return [expr {$start_unit eq $end_unit ? "hold_inside" : "hold_between"}]
  }
  return [list hold_other "$start_role to $end_role"]
}

# Worst hold path of every endpoint. Each hold buffer takes the class of the
# tightest of these paths through it, because a buffer on a shared net (a
# flop driving its scan neighbour and an SRAM data pin) serves paths of more
# than one class.
proc worst_hold_paths {} {
  set worst [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    incr ends
    set buffers {}
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/} [get_full_name $pin] -> buffer]} {
        lappend buffers $buffer
      }
    }
    if {[llength $buffers] == 0} {
      continue
    }
    set slack [$path_end slack]
    set class ""
    foreach buffer [lsort -unique $buffers] {
      if {[dict exists $worst $buffer] && [lindex [dict get $worst $buffer] 0] <= $slack} {
        continue
      }
      if {$class eq ""} {
        set class [path_class [sta_end [get_property $path_end startpoint]] [sta_end [$path_end pin]]]
      }
      dict set worst $buffer [list $slack $class]
    }
  }
  if {$ends == 0} {
    stop "no hold path is timed"
  }
  return $worst
}


# Class of the tightest hold path through one buffer, or "" if none is timed
proc hold_path_class {inst} {
  set output [get_pins [$inst getName]/[[[signal_iterm $inst output] getMTerm] getName]]
  set path_end [lindex [find_timing_paths -through $output -path_delay min \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return ""
  }
  return [path_class [sta_end [get_property $path_end startpoint]] [sta_end [$path_end pin]]]
}

# Class of a hold buffer. One on no endpoint's worst path takes the class of
# the tightest path through it. One on no timed path at all takes the one
# class of every path from the head of its string to each pin past it, with
# logic on either side followed to the registers, SRAMs and ports behind it.
set hold_timed 0
set hold_queried 0
set hold_traced 0
proc hold_class {inst} {
  global worst_hold hold_timed hold_queried hold_traced
  if {[dict exists $worst_hold [$inst getName]]} {
    incr hold_timed
    return [lindex [dict get $worst_hold [$inst getName]] 1]
  }
  set class [hold_path_class $inst]
  if {$class ne ""} {
    incr hold_queried
    return $class
  }
  incr hold_traced
  set head [string_head $inst]
  if {$head eq ""} {
    return [list hold_other "undriven input"]
  }
  lassign $head start start_iterm
  set starts [list $start]
  if {[lindex $start 0] eq "logic"} {
    set starts [cone_ends $start_iterm backward]
  }
  set classes {}
  foreach item [string_ends $inst] {
    lassign $item end end_iterm
    set ends [list $end]
    if {[lindex $end 0] eq "logic"} {
      set ends [cone_ends $end_iterm forward]
    }
    if {$starts eq "wide" || $ends eq "wide"} {
      return [list hold_other "on no timed path, logic too wide to follow"]
    }
    foreach from $starts {
      foreach to $ends {
        lappend classes [path_class $from $to]
      }
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    return [list hold_other "on no timed path, drives nothing"]
  }
  if {[llength $classes] > 1} {
    return [list hold_other "on no timed path, ends of several classes"]
  }
  return [lindex $classes 0]
}

# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

# Hold paths are timed with the test ports free, as in hold repair.
source flow/repair.tcl
set kind_of_cell [dict create]
set others [dict create]
with_test_ports_free {
  set worst_hold [worst_hold_paths]
  dict for {name inst} $added {
    set kind [kind_of $inst]
    if {$kind eq "hold"} {
      lassign [hold_class $inst] kind detail
      if {$kind eq "hold_other"} {
        dict lappend others "hold buffer, $detail" $name
      }
    } elseif {$kind eq "other"} {
      regsub -all {[0-9]+} $name N pattern
      dict lappend others "$pattern ([[$inst getMaster] getName])" $name
    }
    dict set kind_of_cell $name $kind
  }
}

# ------------------------------------------------------------------------------
# Added cells by kind
# ------------------------------------------------------------------------------

foreach {kind label} $kinds {
  set kind_count($kind) 0
  set kind_area($kind)  0.0
  set kind_power($kind) 0.0
}
set stages_seen {}
set by_stage [dict create]
dict for {name kind} $kind_of_cell {
  set master [[dict get $added $name] getMaster]
  incr kind_count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + [um2 [$master getWidth] [$master getHeight]]}]
  if {$power_path ne "none"} {
    set kind_power($kind) [expr {$kind_power($kind) + [dict get $power_of $name]}]
  }
  set stage [dict get $stage_of $name]
  if {$stage ni $stages_seen} {
    lappend stages_seen $stage
  }
  dict incr by_stage "$kind $stage"
}
set stages_seen [lsort $stages_seen]

line placed_database "$placed_path, [dict size $placed_names] instances"
line added_cells [format "%d standard cells after placement, %d placed cells removed since" \
  [dict size $added] $removed]
line added_fill [format "%d fill, tap and decap cells, %.1f um2 (not counted below)" $added_fill $added_fill_area]
if {$power_path ne "none"} {
  line power_tt [format "%.2f mW in all, %.2f mW in macros, %.2f mW in standard cells (%s)" \
    $total_power $macro_power $cell_power $figures_path]
  line power_cells "each added cell's row of $power_path, summed by kind"
} else {
  line power_tt "not given (REPORT_POWER=none)"
}
line hold_classes [format "%d by an endpoint's worst hold path at %s, %d by their own worst, %d untimed by their strings' ends" \
  $hold_timed [string toupper $corner] $hold_queried $hold_traced]

# Power, share of all and share of the standard cells, or dashes
proc power_text {power} {
  global power_path total_power cell_power
  if {$power_path eq "none"} {
    return [format "%10s %9s %9s" - - -]
  }
  return [format "%10.3f %8.2f%% %8.2f%%" $power [expr {100.0 * $power / $total_power}] \
    [expr {100.0 * $power / $cell_power}]]
}

puts [format "  %-44s %7s %10s %10s %9s %9s" kind cells "area um2" "power mW" "of all" "of cells"]
set cells 0
set cells_area 0.0
set cells_power 0.0
foreach {kind label} $kinds {
  puts [format "  %-44s %7d %10.1f %s" $label $kind_count($kind) $kind_area($kind) [power_text $kind_power($kind)]]
  incr cells $kind_count($kind)
  set cells_area  [expr {$cells_area + $kind_area($kind)}]
  set cells_power [expr {$cells_power + $kind_power($kind)}]
}
puts [format "  %-44s %7d %10.1f %s" "all added cells" $cells $cells_area [power_text $cells_power]]
if {$cells != [dict size $added]} {
  stop "the kinds hold $cells cells, not [dict size $added]"
}

foreach key [lsort [dict keys $others]] {
  set names [lsort -dictionary [dict get $others $key]]
  line "  other" [format "%d x %s, such as %s" [llength $names] $key [join [lrange $names 0 2] {, }]]
}

# Counts by the stage database that first holds them
if {[llength $stage_names]} {
  line stages "[join $stage_names {, }] from $stage_dir, later for a cell that none holds"
} else {
  line stages "none read (REPORT_STAGES=none), so the cells are not split by stage"
}
puts [format "  %-44s %s" "by stage" [join [lmap stage $stages_seen {format %15s $stage}] ""]]
foreach {kind label} $kinds {
  if {$kind_count($kind) == 0} {
    continue
  }
  set counts {}
  foreach stage $stages_seen {
    set number [expr {[dict exists $by_stage "$kind $stage"] ? [dict get $by_stage "$kind $stage"] : 0}]
    append counts [format %15d $number]
  }
  puts [format "  %-44s %s" $label $counts]
}

puts "REPORT DONE"
