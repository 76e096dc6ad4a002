# =============================================================================
# macros.tcl : port FIFO and spill bank placement
# =============================================================================

if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) ne ""} {
  source $::env(FLOORPLAN_PLAN)
} else {
  source $::env(OBJECTS_DIR)/floorplan_plan.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin edges on an M5 track
# The register file's M4 obstruction leaves a 0.1 um gap behind its pins, in
# which its M4 supply pins begin. With an M5 track inside that gap, the router
# drops pin vias there and shorts them to the supply pins. Each macro with
# such a gap is shifted by less than one pitch to put an M5 track on its pin
# edge. Macros whose obstruction covers their pins stay on their slots, since
# the spill banks abut.
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_origin}]
proc on_m5_track {edge} {
  upvar 1 m5_origin origin m5_pitch pitch
  return [expr {$origin + round(double($edge - $origin) / $pitch) * $pitch}]
}

proc gap_behind_pins {master} {
  set nearest [$master getWidth]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} { set nearest [expr {min($nearest, [$box xMin])}] }
  }
  return [expr {$nearest > 0}]
}

# Slots by instance name
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeregfile_128x64 {
      if {![regexp {u_port_fifo\\?\[(\d+)\\?\]\.u_ram_(low|high)\.} $name -> port half]} {
        error "macros.tcl: port FIFO macro $name has no port and half in its name"
      }
      set slot fifo,$port,$half
    }
    fakeram_256x128 {
      if {![regexp {u_spill\.u_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
        error "macros.tcl: spill macro $name has no bank in its name"
      }
      set slot bank,$bank
    }
    default {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        error "macros.tcl: no slot for macro $name ($master)"
      }
      continue
    }
  }
  if {![dict exists $fp_macro_slots $slot] || [dict exists $placed $slot]} {
    error "macros.tcl: slot $slot is unknown or taken, for $name"
  }
  lassign [dict get $fp_macro_slots $slot] x y orient
  if {[gap_behind_pins [$inst getMaster]]} {
    set x_dbu [expr {round($x * $dbu)}]
    if {$orient eq "MY"} {
      set width [[$inst getMaster] getWidth]
      set x_dbu [expr {[on_m5_track [expr {$x_dbu + $width}]] - $width}]
    } else {
      set x_dbu [on_m5_track $x_dbu]
    }
    set x [expr {double($x_dbu) / $dbu}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $slot $name
}
if {[dict size $placed] != [dict size $fp_macro_slots]} {
  error "macros.tcl: [dict size $placed] macros placed, [dict size $fp_macro_slots] planned"
}

# Halos
set halo [expr {round($fp_macro_halo * $dbu)}]
foreach slot [dict keys $placed] {
  set inst [$block findInst [dict get $placed $slot]]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Short rows beside macros
# Rows under the tap minimum get no tap cell, so each gap that narrow between
# a macro's halo and its neighbour or the core edge is closed to placement.
set core [$block getCoreArea]
set min_row [expr {round($fp_min_row * $dbu)}]
set boxes {}
set gaps [dict create]
foreach name [dict values $placed] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set west_limit [$core xMin]
  set east_limit [$core xMax]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box || $oy1 <= $y0 || $oy0 >= $y1} { continue }
    if {$ox1 <= $x0 && $ox1 > $west_limit} { set west_limit $ox1 }
    if {$ox0 >= $x1 && $ox0 < $east_limit} { set east_limit $ox0 }
  }
  set low  [expr {max($y0, [$core yMin])}]
  set high [expr {min($y1, [$core yMax])}]
  if {$x0 - $west_limit > 0 && $x0 - $west_limit < $min_row} {
    dict set gaps [list $west_limit $low $x0 $high] 1
  }
  if {$east_limit - $x1 > 0 && $east_limit - $x1 < $min_row} {
    dict set gaps [list $x1 $low $east_limit $high] 1
  }
}
foreach gap [dict keys $gaps] {
  odb::dbBlockage_create $block {*}$gap
}
