# =============================================================================
# scan_stitch.tcl : sixteen scan chains by clock domain and location
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The first stage of a synchronizer samples another clock's signal, so it must
# not drive a scan output or take a scan input directly.
set first_stage_pattern {\.stage1(\\?\[\d+\\?\])?(\$|$)}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set term [$inst findITerm $input]
      if {$term ne "NULL"} { set next $term; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} { continue }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch.tcl: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# Chains shared out by flop count, at least one per domain
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }
set shares [dict create]
set remainders [dict create]
set given 0
dict for {clock flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set share [expr {max(1, int($exact))}]
  dict set shares $clock $share
  dict set remainders $clock [expr {$exact - $share}]
  incr given $share
}
while {$given < $chain_count} {
  set best [lindex [lsort -real -decreasing -stride 2 -index 1 $remainders] 0]
  dict incr shares $best
  dict set remainders $best -1.0
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

# Centre of an instance or pin
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order within a domain
# The domain is cut into horizontal bands of equal flop count, one per chain.
# Each band is walked in strips of 5 um, alternately west to east and back.
proc location_order {flops bands} {
  upvar 1 dbu dbu
  set points {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set chains {}
  set count [llength $points]
  set strip [expr {5 * $dbu}]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set rows [dict create]
    foreach point [lrange $points $first $last] {
      dict lappend rows [expr {[lindex $point 2] / $strip}] $point
    }
    set chain {}
    set index 0
    foreach row [lsort -integer [dict keys $rows]] {
      set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
      foreach point [lsort -integer $order -index 1 [dict get $rows $row]] {
        lappend chain [lindex $point 0]
      }
      incr index
    }
    lappend chains $chain
  }
  return $chains
}

# Chain ends beside the scan pins
# The first and last flop of each chain are the free flops of its domain
# nearest to its scan_in and scan_out pins, so that the port paths stay short.
# A synchronizer's first stage is never taken.
proc nearest_flop {flops taken bterm pattern} {
  lassign [centre $bterm] px py
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {[dict exists $taken $inst] || [regexp $pattern [$inst getName]]} { continue }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan_stitch.tcl: no flop left to end a chain at [$bterm getName]"
  }
  return $best
}

# Port nets, past any port buffer
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The last flop drives its scan_out pin through a buffer of its own beside it,
# so that the wire to the pin stays off the flop's functional net.
proc drive_scan_out {bterm net flop index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} { error "scan_stitch.tcl: BUFx2_ASAP7_75t_R is not loaded" }
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  set buffered [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED

  set port_net [$bterm getNet]
  set driver ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $buffered
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $buffered
  }

  # Tie cells left without a load go.
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        break
      }
    }
  }
}

# Stitching
set report {}
set chain_index 0
set new_nets 0
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  set chain_total [dict get $shares $clock]
  set ends [dict create]
  set taken [dict create]
  for {set k 0} {$k < $chain_total} {incr k} {
    set index [expr {$chain_index + $k}]
    foreach side {in out} {
      set bterm [$block findBTerm "scan_${side}\[$index\]"]
      if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: scan_${side}\[$index\] is missing"
      }
      set inst [nearest_flop $flops $taken $bterm $first_stage_pattern]
      dict set taken $inst 1
      dict set ends $index,$side $inst
    }
  }
  set rest {}
  foreach inst $flops {
    if {![dict exists $taken $inst]} { lappend rest $inst }
  }

  foreach middle [location_order $rest $chain_total] {
    set chain [concat [list [dict get $ends $chain_index,in]] $middle [list [dict get $ends $chain_index,out]]]
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [scan_in_net $scan_in]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[incr new_nets]"]
        $qn connect $previous
      }
    }
    drive_scan_out $scan_out $previous [lindex $chain end] $chain_index

    lassign [centre $scan_in] ix iy
    lassign [centre [lindex $chain 0]] fx fy
    lassign [centre $scan_out] ox oy
    lassign [centre [lindex $chain end]] lx ly
    set in_distance [expr {(abs($fx - $ix) + abs($fy - $iy)) / double($dbu)}]
    set out_distance [expr {(abs($lx - $ox) + abs($ly - $oy)) / double($dbu)}]
    lappend report [format "chain %2d  %-9s %5d flops  %s (%.1f um) .. %s (%.1f um)" $chain_index $clock \
      [llength $chain] [[lindex $chain 0] getName] $in_distance [[lindex $chain end] getName] $out_distance]
    incr chain_index
  }
}

# Supplies of the new buffers
global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
