# =============================================================================
# post_cts.tcl : macro clocks, skew schedule, then timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------

# A tree stage is a buffer or an inverter.
proc tree_stage {inst} {
  set cell [[sta::db_inst_to_sta $inst] liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Leaf stages of one clock's tree: stages that drive at least one sink that is
# not a stage. The walk stops at clock gates.
proc leaf_stages {clock} {
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  set leaves {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![tree_stage [$iterm getInst]]} { continue }
        set inst [$iterm getInst]
        set out [output_net $inst]
        if {$out eq "NULL"} { continue }
        lappend next $out
        foreach sink [$out getITerms] {
          if {[$sink isInputSignal] && ![tree_stage [$sink getInst]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# The net that feeds a leaf stage and those further up that a buffer of the
# tree drives; the port's own net is left out.
proc feed_nets {leaf} {
  set nets [list [[input_term $leaf] getNet]]
  set stage $leaf
  while {1} {
    set parent [driver_inst [[input_term $stage] getNet]]
    if {$parent eq "NULL" || ![tree_stage $parent]} { break }
    if {[[[sta::db_inst_to_sta $parent] liberty_cell] is_inverter]} { break }
    set net [[input_term $parent] getNet]
    if {[driver_inst $net] eq "NULL"} { break }
    lappend nets $net
    set stage $parent
  }
  return $nets
}

# Buffer sizes that a spill bank's stage may take
set ::stage_masters {}
foreach size {2 3 4 5 6f 8 10 12} {
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
  if {$master ne "NULL"} { lappend ::stage_masters $master }
}

# A copy of a leaf stage, fed from a net of the tree, driving the given sinks
proc hang_sinks {leaf feed sinks name} {
  set block [ord::get_db_block]
  set stage [odb::dbInst_create $block [$leaf getMaster] ${name}_stage]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [input_term $stage] connect $feed
  foreach iterm [$stage getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  set x 0
  set y 0
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $stage setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $stage setPlacementStatus PLACED
  return $stage
}

# A stage that taps a net higher in the tree stands beside the nearest cell
# that the net already reaches, so that the stage's own wire, and not the
# tapped net, spans the distance to its sinks. A stage placed beside its sinks
# lengthened the tapped net instead, and taps on the nets near the root then
# slowed the whole tree: the spill banks' stages alone raised the estimated
# mean arrival of the core_clk registers from 310.7 to 372.4 ps.
proc near_feed {feed stage} {
  lassign [$stage getLocation] sx sy
  set best ""
  set best_distance 1e30
  foreach iterm [$feed getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {$inst eq $stage} { continue }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $sx) + abs($iy - $sy)}]
    if {$distance < $best_distance} { set best_distance $distance; set best [list $ix $iy] }
  }
  return $best
}

# The stage goes on a feed net, beside the net's cell nearest to the sinks'
# centre, and the place is returned
proc tap_feed {stage feed centre} {
  [input_term $stage] disconnect
  [input_term $stage] connect $feed
  $stage setLocation {*}$centre
  set spot [near_feed $feed $stage]
  if {$spot ne ""} { $stage setLocation {*}$spot }
  return [$stage getLocation]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max_rise])}]
  }
  return $worst
}

# A stage is judged at one pin (a spill bank) or by the mean of the registers
# that it clocks.
proc stage_arrival {measure} {
  lassign $measure kind items
  if {$kind eq "pin"} { return [arrival $items] }
  return [mean_arrival $items]
}

# A buffer between the feed net and a stage, where the stage stood. Its delay
# falls between none and a whole tree level, which a stage alone cannot reach.
proc insert_lead {stage feed name} {
  set block [ord::get_db_block]
  set lead [odb::dbInst_create $block [lindex $::stage_masters 0] ${name}_lead]
  set net [odb::dbNet_create $block ${name}_lead_net]
  $net setSigType CLOCK
  [input_term $stage] disconnect
  [input_term $lead] connect $feed
  [output_term $lead] connect $net
  [input_term $stage] connect $net
  $lead setLocation {*}[$stage getLocation]
  $lead setPlacementStatus PLACED
  return $lead
}

proc remove_lead {stage lead feed} {
  set net [output_net $lead]
  [input_term $stage] disconnect
  odb::dbInst_destroy $lead
  odb::dbNet_destroy $net
  [input_term $stage] connect $feed
}

# Every size of the stage, and of its lead buffer where it has one, against
# the target. The best sizes are left in place and returned with their error.
proc size_stage {stage lead masters measure sinks slew_limit target} {
  set lead_masters [list ""]
  if {$lead ne ""} { set lead_masters $::stage_masters }
  set best [list 1e30 "" ""]
  foreach lead_master $lead_masters {
    if {$lead_master ne ""} { $lead swapMaster $lead_master }
    foreach master $masters {
      $stage swapMaster $master
      if {[llength $sinks] && [worst_slew $sinks] > $slew_limit} { continue }
      set error [expr {abs([stage_arrival $measure] - $target)}]
      if {$error < [lindex $best 0]} { set best [list $error $master $lead_master] }
    }
  }
  lassign $best error master lead_master
  if {$master ne ""} { $stage swapMaster $master }
  if {$lead_master ne ""} { $lead swapMaster $lead_master }
  return $best
}

# The stage is tried on the feed nets up the tree, alone and then behind a
# lead buffer, in each size. The lowest net within 3 ps of the target is taken,
# because a tap near the root loads the whole tree below it; failing that, the
# best. The target is read again from the unscheduled registers for each net.
# A lead buffer stands beside the tapped net and its stage beside the sinks,
# so that the long wire drives one buffer input and not the sinks.
proc tune_stage {stage name feeds centre masters measure sinks slew_limit offset} {
  set best [list 1e30 [lindex $feeds 0] $centre [$stage getMaster] ""]
  foreach with_lead {0 1} {
    foreach feed $feeds {
      set location [tap_feed $stage $feed $centre]
      set lead ""
      if {$with_lead} {
        set lead [insert_lead $stage $feed $name]
        $stage setLocation {*}$centre
      }
      estimate_parasitics -placement
      set target [expr {[mean_arrival $::level_pins] - $offset}]
      lassign [size_stage $stage $lead $masters $measure $sinks $slew_limit $target] error master lead_master
      if {$lead ne ""} { remove_lead $stage $lead $feed }
      if {$error < [lindex $best 0]} { set best [list $error $feed $location $master $lead_master] }
      if {[lindex $best 0] <= 3.0} { break }
    }
    if {[lindex $best 0] <= 3.0} { break }
  }

  lassign $best error feed location master lead_master
  tap_feed $stage $feed $location
  $stage setLocation {*}$location
  $stage swapMaster $master
  set lead ""
  if {$lead_master ne ""} {
    set lead [insert_lead $stage $feed $name]
    $lead swapMaster $lead_master
    $stage setLocation {*}$centre
  }
  estimate_parasitics -placement
  return [list $error $feed $lead]
}

proc lead_text {lead} {
  if {$lead eq ""} { return "" }
  return " behind [[$lead getMaster] getName]"
}

set_propagated_clock [all_clocks]

# Schedule wires
# The estimate prices the clock nets below the trunks, the stages' own wires
# among them, by the signal wire values, which the platform sets near M2. The
# router takes a spill bank's 100 um stage wire to the upper layers, so the
# schedule prices signal wires as M6. The banks of signoff_25 then read within
# 5 ps of their sign-off offsets, against up to 17 ps with the platform's
# values, which are put back before timing repair.
set_wire_rc -signal -layer M6
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Skew schedule
# -----------------------------------------------------------------------------

# Offsets are written in ps at SS after extraction. The estimate of this
# stage reads the tree slower, so each offset is scaled by the ratio of the
# estimated to the measured L0 before a feed net is chosen.
set core_pins [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]
set estimated_level [mean_arrival $core_pins]
set scale [expr {$estimated_level / $::env(CLOCK_SCHEDULE_L0)}]
set spill_offset    [expr {$::env(CLOCK_SCHEDULE_SPILL) * $scale}]
set prefetch_offset [expr {$::env(CLOCK_SCHEDULE_PREFETCH) * $scale}]
puts [format "post_cts: estimated L0 %.1f ps, offsets %.1f and %.1f ps in the estimate" \
  $estimated_level $spill_offset $prefetch_offset]

set ::level_pins {}
set prefetch_pins {}
foreach pin $core_pins {
  set name [get_full_name $pin]
  if {[string match u_prefetch.* $name]} {
    lappend prefetch_pins $pin
  } elseif {![string match u_merge2.* $name]} {
    lappend ::level_pins $pin
  }
}

# Feed nets of a leaf stage that may be tapped, all but the root buffer's
proc tap_nets {leaf} {
  set feeds {}
  foreach feed [feed_nets $leaf] {
    if {[driver_inst [[input_term [driver_inst $feed]] getNet]] ne "NULL"} { lappend feeds $feed }
  }
  return $feeds
}

# Stages of the early groups, sized again once every tap is made
set scheduled {}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Each macro clock pin gets a stage of its own beside it, a copy of the
# nearest leaf stage. The FIFO macros are fed from the net of that leaf, at
# L0. The spill banks are fed from higher up, by the spill offset.
set count 0
foreach clock [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]] {
  set leaves [leaf_stages $clock]
  foreach entry $::macro_clock_pins {
    lassign $entry pin_name pin_clock
    if {$pin_clock ne $clock} { continue }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} { set best $distance; set nearest $leaf }
    }

    if {![string match u_spill.u_bank* $pin_name]} {
      set feed [[input_term $nearest] getNet]
      hang_sinks $nearest $feed [list $iterm] macro_clock_[incr count]
      puts "post_cts: $pin_name beside [$nearest getName], fed from [$feed getName]"
      continue
    }

    # A spill bank's stage is tuned as tune_stage describes, since one tree
    # level is as long as the 15 ps window.
    set name macro_clock_[incr count]
    set stage [hang_sinks $nearest [[input_term $nearest] getNet] [list $iterm] $name]
    set measure [list pin $iterm]
    lassign [tune_stage $stage $name [tap_nets $nearest] [$stage getLocation] $::stage_masters \
      $measure {} 0.0 $spill_offset] error feed lead
    lappend scheduled [list $stage $lead $::stage_masters $measure {} 0.0 $spill_offset]
    puts [format "post_cts: %s beside %s, fed from %s by %s%s, %.1f ps from its estimated target" \
      $pin_name [$nearest getName] [$feed getName] [[$stage getMaster] getName] \
      [lead_text $lead] $error]
  }
}

# -----------------------------------------------------------------------------
# Prefetch registers
# -----------------------------------------------------------------------------

# Register clock pins that a clock sink reaches, through clock gates and the
# tree that the builder put below them
foreach pin $core_pins { dict set ::register_pins [get_full_name $pin] 1 }

proc clocked_registers {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  if {[dict exists $::register_pins [get_full_name $pin]]} { return [list $pin] }
  if {![tree_stage [$iterm getInst]] && ![get_property $pin is_clock]} { return {} }
  set pins {}
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend pins {*}[clocked_registers $sink] }
    }
  }
  return $pins
}

# The u_prefetch sinks of each leaf, registers and clock gates, move to a copy
# of that leaf, tuned as a spill bank's stage is but judged by the mean arrival
# at the registers that it clocks. The arrival at the feed net alone misjudges
# a copy that drives clock gates by about a tree level. The strong sizes come
# in every threshold voltage to give finer steps without slowing the slew at
# the sinks beyond the worst that the tree gives a register.
set slew_limit 0.0
foreach pin $core_pins { set slew_limit [expr {max($slew_limit, [get_property $pin slew_max_rise])}] }
set prefetch_masters $::stage_masters
foreach name {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
              BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} { lappend prefetch_masters $master }
}

set moved 0
foreach leaf [leaf_stages core_clk] {
  set sinks {}
  foreach iterm [[output_net $leaf] getITerms] {
    if {[$iterm isInputSignal] && [string match u_prefetch.* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} { continue }
  set registers {}
  foreach sink $sinks { lappend registers {*}[clocked_registers $sink] }
  if {![llength $registers]} { continue }
  set sink_slew_limit [expr {max($slew_limit, [worst_slew $sinks])}]

  set feeds [tap_nets $leaf]
  set name prefetch_clock_[incr count]
  set stage [hang_sinks $leaf [lindex $feeds 0] $sinks $name]
  set measure [list registers $registers]
  lassign [tune_stage $stage $name $feeds [$stage getLocation] $prefetch_masters \
    $measure $sinks $sink_slew_limit $prefetch_offset] error feed lead
  lappend scheduled [list $stage $lead $prefetch_masters $measure $sinks $sink_slew_limit $prefetch_offset]
  incr moved [llength $sinks]
  puts [format "post_cts: %d prefetch clock sinks (%d registers) beside %s, fed from %s by %s%s, %.1f ps from their estimated target" \
    [llength $sinks] [llength $registers] [$leaf getName] [$feed getName] [[$stage getMaster] getName] \
    [lead_text $lead] $error]
}

# Sizes again, twice, against the final L0, since the later taps load the
# stages placed before them. The feed nets and lead buffers stay.
foreach pass {1 2} {
  estimate_parasitics -placement
  set level [mean_arrival $::level_pins]
  foreach entry $scheduled {
    lassign $entry stage lead masters measure sinks sink_slew_limit offset
    size_stage $stage $lead $masters $measure $sinks $sink_slew_limit [expr {$level - $offset}]
  }
}
estimate_parasitics -placement
set level [mean_arrival $::level_pins]
foreach entry $scheduled {
  lassign $entry stage lead masters measure sinks sink_slew_limit offset
  puts [format "post_cts: %s %s%s at %+.1f ps from L0 in the estimate, target %+.1f" \
    [$stage getName] [[$stage getMaster] getName] [lead_text $lead] \
    [expr {[stage_arrival $measure] - $level}] [expr {-$offset}]]
}
puts [format "post_cts: %d prefetch clock sinks moved, %d registers at %.1f ps, L0 %.1f ps in the estimate" \
  $moved [llength $prefetch_pins] [mean_arrival $prefetch_pins] $level]

# -----------------------------------------------------------------------------
# Merge registers
# -----------------------------------------------------------------------------

# The merge registers are scheduled at L0 sink by sink. The builder's tree
# spreads a group of a thousand registers over 35 ps, so the u_merge2 sinks of
# a leaf whose mean lies more than 6 ps from L0 move to a copy of that leaf,
# fed from the leaf's own net for a later arrival or from the nets above it,
# and sized as the prefetch stages are.
set merge_masters $prefetch_masters
set merge_moved 0
set target [mean_arrival $::level_pins]
foreach leaf [leaf_stages core_clk] {
  set sinks {}
  foreach iterm [[output_net $leaf] getITerms] {
    if {[$iterm isInputSignal] && [string match u_merge2.* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} { continue }
  set registers {}
  foreach sink $sinks { lappend registers {*}[clocked_registers $sink] }
  if {![llength $registers]} { continue }
  set before [expr {[mean_arrival $registers] - $target}]
  if {abs($before) <= 6.0} { continue }
  set sink_slew_limit [expr {max($slew_limit, [worst_slew $sinks])}]

  set feeds [list [output_net $leaf]]
  foreach feed [feed_nets $leaf] {
    if {[driver_inst [[input_term [driver_inst $feed]] getNet]] ne "NULL"} { lappend feeds $feed }
  }
  set stage [hang_sinks $leaf [lindex $feeds 0] $sinks merge_clock_[incr count]]
  set best [list [lindex $feeds 0] [$leaf getMaster]]
  set best_error 1e30
  foreach feed $feeds {
    [input_term $stage] disconnect
    [input_term $stage] connect $feed
    estimate_parasitics -placement
    foreach master $merge_masters {
      $stage swapMaster $master
      if {[worst_slew $sinks] > $sink_slew_limit} { continue }
      set error [expr {abs([mean_arrival $registers] - $target)}]
      if {$error < $best_error} { set best_error $error; set best [list $feed $master] }
    }
    if {$best_error <= 3.0} { break }
  }
  lassign $best feed master
  [input_term $stage] disconnect
  [input_term $stage] connect $feed
  $stage swapMaster $master
  incr merge_moved [llength $sinks]
  puts [format "post_cts: %d merge clock sinks beside %s, %.1f ps from L0, fed from %s by %s, %.1f ps from L0 in the estimate" \
    [llength $sinks] [$leaf getName] $before [$feed getName] [$master getName] $best_error]
}
estimate_parasitics -placement
puts [format "post_cts: %d merge clock sinks moved" $merge_moved]
global_connect

# Platform wire values for timing repair
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
