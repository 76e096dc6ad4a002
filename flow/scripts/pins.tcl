# =============================================================================
# pins.tcl : port pins by interface and edge
# =============================================================================

if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) ne ""} {
  source $::env(FLOORPLAN_PLAN)
} else {
  source $::env(OBJECTS_DIR)/floorplan_plan.tcl
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bits of a bus in ascending order, single ports as they are
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      } else {
        lappend bits [list -1 $name]
      }
    }
    if {$bits eq ""} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Spreads pins evenly over a span of one edge, first pin at the span's start.
# West and east spans run from north to south, north and south spans from west
# to east.
proc place_on_edge {edge layer low high names} {
  upvar 1 die_width die_width die_height die_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "west" || $edge eq "east" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]

  # Pins 84 nm long, the least the layer allows, centred on a track
  set half 0.042
  set size [expr {$edge eq "west" || $edge eq "east" ? {0.084 0.024} : {0.024 0.084}}]
  set index 0
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      set along [expr {$high - ($index + 0.5) * $step}]
    } else {
      set along [expr {$low + ($index + 0.5) * $step}]
    }
    set along [expr {($origin + round(($along * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      west  { set location [list $half $along] }
      east  { set location [list [expr {$die_width - $half}] $along] }
      north { set location [list $along [expr {$die_height - $half}]] }
      south { set location [list $along $half] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# West: ingress in the MAC's order, port 0 north, rx clock and reset between
# ports 1 and 2
lassign [dict get $fp_pin_spans west] low high
set quarter [expr {($high - $low) / 4.0}]
set middle  [expr {($high + $low) / 2.0}]
set gap 1.0
foreach port {0 1 2 3} {
  set top [expr {$high - $port * $quarter}]
  set bottom [expr {$top - $quarter}]
  if {$port == 1} { set bottom [expr {$bottom + $gap}] }
  if {$port == 2} { set top [expr {$top - $gap}] }
  set names [ports_in_order [list rx${port}_tvalid rx${port}_tdata* rx${port}_tkeep* rx${port}_tlast rx${port}_tuser*]]
  place_on_edge west M4 $bottom $top $names
}
place_on_edge west M4 [expr {$middle - $gap}] [expr {$middle + $gap}] {rx_clk rx_rst_n}

# East: egress above the spill banks, tx_tready in the middle of the span
lassign [dict get $fp_pin_spans east] low high
set names [ports_in_order {tx_tvalid tx_tlast tx_tkeep* tx_tdata* tx_tuser*}]
set egress [linsert $names [expr {[llength $names] / 2}] tx_tready]
place_on_edge east M4 $low $high $egress

# North: AHB-Lite, inputs west of hclk and outputs east of it
lassign [dict get $fp_pin_spans north] low high
set middle [expr {($low + $high) / 2.0}]
set inputs [ports_in_order {hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hready ahb_haddr* ahb_hwdata*}]
set outputs [ports_in_order {ahb_hreadyout ahb_hresp ahb_hrdata*}]
place_on_edge north M5 $low [expr {$middle - 0.5}] $inputs
place_on_edge north M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] {hclk}
place_on_edge north M5 [expr {$middle + 0.5}] $high $outputs

# South: core clock and reset at the southwest corner, test ports beside them
lassign [dict get $fp_pin_spans south_clock] low high
place_on_edge south M5 $low $high {core_clk core_rst_n}
lassign [dict get $fp_pin_spans south_test] low high
set names [ports_in_order {scan_en test_mode scan_in* scan_out*}]
place_on_edge south M5 $low $high $names

# -----------------------------------------------------------------------------
# Port registers beside their pins
# -----------------------------------------------------------------------------

# Registers behind a port, through inverters and buffers
proc port_registers {bterm} {
  set registers {}
  set pending [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set output [$iterm isOutputSignal]
        if {([$bterm getIoType] eq "OUTPUT") != $output} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
        }
      }
    }
    set pending $next
  }
  return [lsort -unique $registers]
}

# The registers of each run of pins along an edge are fenced into a box
# beside that run, deep enough that they fill at most a third of it. The box
# is inclusive, so the logic around the registers may share it.
proc fence_port_registers {name edge ports run} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * $dbu)}]
  set row [expr {round(0.27 * $dbu)}]

  set pins {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    if {$edge eq "west" || $edge eq "east"} {
      lappend pins [list $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend pins [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set pins [lsort -integer -index 1 $pins]

  set runs {}
  set current {}
  foreach pin $pins {
    if {[llength $current] && [lindex $pin 1] - [lindex $current 0 1] >= $run * $dbu} {
      lappend runs $current
      set current {}
    }
    lappend current $pin
  }
  if {[llength $current]} { lappend runs $current }

  # Along the edge on the row or site grid, across it to the needed depth
  if {$edge eq "west" || $edge eq "east"} {
    set grid $row
    set first [$core yMin]
    set last [$core yMax]
    set across $site
  } else {
    set grid $site
    set first [$core xMin]
    set last [$core xMax]
    set across $row
  }

  # Neighbouring boxes meet halfway between their runs.
  set limits [list $first]
  for {set k 1} {$k < [llength $runs]} {incr k} {
    set middle [expr {([lindex $runs $k-1 end 1] + [lindex $runs $k 0 1]) / 2}]
    lappend limits [expr {$first + ($middle - $first) / $grid * $grid}]
  }
  lappend limits $last

  set fenced 0
  set index 0
  foreach members $runs low [lrange $limits 0 end-1] high [lrange $limits 1 end] {
    set registers {}
    foreach pin $members {
      lappend registers {*}[port_registers [lindex $pin 0]]
    }
    if {![llength $registers]} { continue }
    set area 0.0
    foreach inst $registers {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set low [expr {max($low, $first + ([lindex $members 0 1] - $dbu - $first) / $grid * $grid)}]
    set high [expr {min($high, $first + ([lindex $members end 1] + $dbu - $first) / $grid * $grid + $grid)}]
    set depth [expr {int(ceil(3.0 * $area / ($high - $low) / $across)) * $across}]
    switch $edge {
      west  { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
      east  { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
      north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
      south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
    }

    set region [odb::dbRegion_create $block ${name}_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${name}_$index]
    foreach inst [lsort -unique $registers] {
      if {[$inst getGroup] ne "NULL"} { continue }
      $group addInst $inst
      incr fenced
    }
    incr index
  }
  puts "pins.tcl: $fenced $name registers fenced in $index boxes"
}

fence_port_registers egress east [ports_in_order {tx_tvalid tx_tlast tx_tkeep* tx_tdata* tx_tuser*}] 10.0
fence_port_registers ingress west [ports_in_order {rx0_* rx1_* rx2_* rx3_*}] 10.0
fence_port_registers ahb north [ports_in_order {ahb_hreadyout ahb_hresp ahb_hrdata*}] 10.0
