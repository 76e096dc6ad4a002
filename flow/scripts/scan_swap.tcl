# =============================================================================
# scan_swap.tcl : every flop replaced by its scan twin
# =============================================================================

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# The twins have more pins than the plain flops, so swapMaster refuses them.
# Each flop is made again under its own name, place and nets. SDFH has only QN,
# like DFFHQN, so functional logic is unchanged. Until the chains are stitched
# each SI takes the flop's own QN (or D, where QN is unused).
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    set twin_name SDFH${drive}_$suffix
  } elseif {[regexp {^DFFLQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    set twin_name SDFL${drive}_$suffix
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
  } else {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: library cell $twin_name is not loaded"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  } else {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}
puts "scan_swap.tcl: $swapped flops replaced by scan flops"
