# =============================================================================
# scan_stitch.tcl : sixteen scan chains by clock domain and clock branch
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The first stage of a synchronizer samples another clock's signal, so it must
# not drive a scan output or take a scan input directly.
set first_stage_pattern {\.stage1(\\?\[\d+\\?\])?(\$|$)}

# The prefetch registers are clocked ahead of the rest of core_clk by the skew
# schedule (post_cts.tcl).
set early_pattern {^u_prefetch\.}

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

proc driven_by_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Scan flops by domain, and by clock branch within it
# A branch is the net on the flops' clock pins: a clock-gate output, or the
# root net for ungated flops. Flops of one branch share the subtree that the
# tree builder grows below it, so a scan hop inside a branch sees almost no
# skew. A hop between branches sees their difference, and the timing derate
# on both of them, which reconvergence pessimism removal does not take back.
set domains [dict create]
set branches [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_source $clock_pin]
  if {$clock eq ""} {
    error "scan_stitch.tcl: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
  set net [$clock_pin getNet]
  set early [regexp $early_pattern [$inst getName]]
  dict lappend branches [list $clock [$net getName] $early] $inst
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

# Serpentine order of points {object x y}: strips of the given height,
# walked alternately west to east and back. Of the four ways through them,
# the one that starts nearest to the point given is taken.
proc strip_order {points strip from_x from_y} {
  set rows [dict create]
  foreach point $points {
    dict lappend rows [expr {[lindex $point 2] / $strip}] $point
  }
  set ways {}
  foreach first {-increasing -decreasing} {
    set way {}
    set order $first
    foreach row [lsort -integer [dict keys $rows]] {
      lappend way {*}[lsort -integer $order -index 1 [dict get $rows $row]]
      set order [expr {$order eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    lappend ways $way [lreverse $way]
  }
  set best ""
  set best_distance 0
  foreach way $ways {
    lassign [lindex $way 0] object x y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $way
      set best_distance $distance
    }
  }
  return $best
}

# Order within a domain
# Branches are taken in four classes, from the latest clock arrival to the
# earliest, so that a hop between classes goes from a late launch to an early
# capture, which costs setup time in shift and no hold buffer. Ungated flops
# come last out of the tree and the prefetch registers first (at FF the
# ungated flops were clocked 8 ps after the gated ones on average, and the
# gated prefetch registers 21 ps before them). Within a class the branches
# follow their centres in strips of 20 um, and the flops of a branch follow
# their own strips of 5 um, starting at the end nearest to the flop before.
proc branch_order {domain flops from} {
  upvar 1 dbu dbu branches branches
  set wanted [dict create]
  foreach inst $flops { dict set wanted $inst 1 }
  lassign [centre $from] at_x at_y

  set classes [dict create]
  dict for {key members} $branches {
    lassign $key clock net early
    if {$clock ne $domain} { continue }
    set points {}
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      if {![dict exists $wanted $inst]} { continue }
      lassign [centre $inst] x y
      lappend points [list $inst $x $y]
      incr sum_x $x
      incr sum_y $y
    }
    if {![llength $points]} { continue }
    set gated [driven_by_clock_gate [[ord::get_db_block] findNet $net]]
    set count [llength $points]
    dict lappend classes [expr {2 * $early + $gated}] \
      [list $points [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set order {}
  foreach class [lsort -integer [dict keys $classes]] {
    foreach group [strip_order [dict get $classes $class] [expr {20 * $dbu}] $at_x $at_y] {
      set points [lindex $group 0]
      foreach point [strip_order $points [expr {5 * $dbu}] $at_x $at_y] {
        lappend order [lindex $point 0]
      }
      lassign [centre [lindex $order end]] at_x at_y
    }
  }
  return $order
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

  # The domain's order is cut into pieces whose lengths differ by one flop
  # at most.
  set order [branch_order $clock $rest [dict get $ends $chain_index,in]]
  set count [llength $order]
  set pieces {}
  for {set k 0} {$k < $chain_total} {incr k} {
    lappend pieces [lrange $order [expr {$k * $count / $chain_total}] [expr {($k + 1) * $count / $chain_total - 1}]]
  }

  foreach middle $pieces {
    set chain [concat [list [dict get $ends $chain_index,in]] $middle [list [dict get $ends $chain_index,out]]]
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [scan_in_net $scan_in]
    set branch_changes 0
    set previous_branch ""
    foreach inst $chain {
      set branch [[[$inst findITerm CLK] getNet] getName]
      if {$previous_branch ne "" && $branch ne $previous_branch} { incr branch_changes }
      set previous_branch $branch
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
    lappend report [format "chain %2d  %-9s %5d flops %4d branch changes  %s (%.1f um) .. %s (%.1f um)" \
      $chain_index $clock [llength $chain] $branch_changes [[lindex $chain 0] getName] $in_distance \
      [[lindex $chain end] getName] $out_distance]
    incr chain_index
  }
}

# Supplies of the new buffers
global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
