# =============================================================================
# pre_global_route.tcl : register file pin columns, clock layers
# =============================================================================

# The register file's pins stand 0.144 um apart on M4, three M4 tracks each.
# Where the router lifts them to M5 right at the pin edge, the via pads of
# neighbouring pins share one M5 track and break its end-of-line rules, most
# of all under the M6 straps. An M5 obstruction along each pin column, from
# 0.2 um inside the macro to 0.5 um into its halo, makes every pin leave on
# M4 and change layer in the channel. The flow deletes routing obstructions
# before it writes the final DEF.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]
set inside  [expr {round(0.2 * $dbu)}]
set outside [expr {round(0.5 * $dbu)}]
set margin  [expr {round(0.1 * $dbu)}]

proc gap_behind_pins {master} {
  set nearest [$master getWidth]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M4"} { set nearest [expr {min($nearest, [$box xMin])}] }
  }
  return [expr {$nearest > 0}]
}

set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![gap_behind_pins [$inst getMaster]]} { continue }

  # Pin column of the macro's signal pins
  set low 1e12
  set high -1e12
  set west 1e12
  set east -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    set low  [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
  set body [$inst getBBox]
  if {$west - [$body xMin] < [$body xMax] - $east} {
    set x0 [expr {[$body xMin] - $outside}]
    set x1 [expr {[$body xMin] + $inside}]
  } else {
    set x0 [expr {[$body xMax] - $inside}]
    set x1 [expr {[$body xMax] + $outside}]
  }
  odb::dbObstruction_create $block $m5 $x0 [expr {$low - $margin}] $x1 [expr {$high + $margin}]
  incr strips
}
puts "pre_global_route: $strips M5 strips along register file pins"

# Clock nets on the upper layers
# The tree's buffers are sized for M5's resistance. Routed on M2 and M3, the
# trunks took 60 to 70 ps a stage at SS and the latest sinks came within
# 1 ps of the insertion-delay limit.
set_routing_layers -clock M5-M7
