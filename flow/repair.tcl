# ------------------------------------------------------------------------------
# repair.tcl
# Loading and repair steps shared by the placement, clock tree, global routing,
# hold and ECO stages
# ------------------------------------------------------------------------------

# Reads a stage's database with every corner's libraries and the SDC. Once the
# tree is built, clocks are propagated and the SDC counts the port budgets
# from the registers' mean arrival. Scan flops stay free to resize once
# swapped in.
proc load_stage {name {tree_built 0}} {
  global platform_dir dont_use
  read_corners
  read_stage $name
  source $platform_dir/setRC.tcl
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
  }
  read_constraints $::env(SDC_FILE)
  set_dont_use [lsearch -all -inline -not $dont_use SDF*]
}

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

# Scan inputs whose link starts at a flop on the same clock net, through any
# hold cells already on the link. Links from a port or from another leaf
# are left out.
proc shared_leaf_scan_inputs {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    set si   [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
    set leaf [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    set net  [get_nets -of_objects $si]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set source [get_cells -of_objects $driver]
      set master [get_property $source ref_name]
      if {[string match SDF* $master]} {
        set source_leaf [get_nets -of_objects [get_pins -of_objects $source -filter "lib_pin_name == CLK"]]
        if {[get_full_name $source_leaf] eq [get_full_name $leaf]} {
          lappend pins $si
        }
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $source -filter "direction == input"]]
    }
  }
  return $pins
}

# Hold repair with one margin for data and another for scan links between
# flops of one clock leaf, with the test ports free. Data endpoints are
# repaired first with those scan inputs' hold checks set aside for that pass
# alone, then every endpoint to the scan margin, which only those links can
# still miss. A link from a scan_in port or across leaves takes the data
# margin. From the hold stage's estimate to extraction, the hold slack of
# the 13,823 links on one leaf moved by -2.9 ps at the first centile and
# -10.1 ps at worst, that of the 1,550 links across leaves by -10.7 and
# -31.0 ps, and that of the 16 links from the ports by up to -64.6 ps
# (run 37, worst over the corners).
#
# The resizer's pruned buffer list holds no HB delay cell, since the platform
# bars every *xp* cell, and hold repair took BUFx2 in RVT: 3,308 cells after
# the tree (run 37). Offered every RVT delay cell, it takes the largest,
# HB4xp67, whose 109 ps at SS is far more than most links need: 2,953 cells
# and 301.2 um2 after the tree of run 42, and on input ports the cell's
# delay fell on the setup path too. With HB1xp67 alone the same tree took
# 3,745 cells in 218.5 um2 (run 45).
proc repair_hold_split {data_margin_ps scan_margin_ps} {
  set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
  set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  unset_dont_use $delay_cells
  set_dont_use $other_buffers
  set_opt_config -disable_buffer_pruning true

  set scan_pins [shared_leaf_scan_inputs]
  set_false_path -hold -to $scan_pins
  with_test_ports_free [list repair_timing -hold -hold_margin $data_margin_ps]
  unset_path_exceptions -hold -to $scan_pins
  with_test_ports_free [list repair_timing -hold -hold_margin $scan_margin_ps]

  reset_opt_config -disable_buffer_pruning
  unset_dont_use $other_buffers
  set_dont_use $delay_cells
}

# A buffer beside each cloned clock gate, driving its SE pin alone, so that
# the net that the clone shares with the gate it copies ends at a small input
# near the clone. Returns the number of buffers added.
proc buffer_clone_enables {buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clone_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "buffer_clone_enables: [$inst getName]/SE is not connected"
    }
    lassign [$inst getLocation] x y
    set name [regsub -all {\W} [$inst getName] _]
    insert_buffer -load_pins [list [get_pins [$inst getName]/SE]] -buffer_cell $buffer_cell \
      -location [list [microns $x] [microns $y]] \
      -buffer_name se_buffer_${name} -net_name se_${name}
    incr added
  }
  puts "clone enables: $added cloned clock gates given a buffer on SE"
  return $added
}
