# ------------------------------------------------------------------------------
# scan_swap.tcl
# Swap of plain flops for their scan twins
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable and a low tie for SI until the chains are stitched
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_enable getNet]

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_net    [odb::dbNet_create $block scan_si_low]
set tie_inst   [odb::dbInst_create $block $tie_master scan_si_tie]
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# flavour. The reset synchronizers' asynchronous stages stay plain, since no
# scan flop has an asynchronous reset.
set swapped    0
set exempt     {}
set unscanned  {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *u_reset_sync* $name] && [string match *async* $name]} {
    lappend exempt $name
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $name ($master)"
    }
    # swapMaster needs equal pin lists, so the twin is a new instance of the
    # same name on the same nets.
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend unscanned "$name ($master)"
  }
}

# Any other flop left plain fails the stage.
if {[llength $unscanned] > 0} {
  error "[llength $unscanned] flops have no scan twin:\n[join $unscanned \n]"
}
puts "scan swap: $swapped flops swapped, [llength $exempt] left plain"
