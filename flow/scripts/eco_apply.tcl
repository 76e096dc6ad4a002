# =============================================================================
# eco_apply.tcl : listed swaps made, hold buffers out, nets routed
# =============================================================================

set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/6_1_eco.txt]
set removed {}
set swapped 0
foreach line [split [string trim [read $list]] "\n"] {
  switch -- [lindex $line 0] {
    remove { lappend removed [lindex $line 1] }
    swap {
      lassign $line kind name master_name
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} { error "eco: cannot swap $name to $master_name" }
      if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "eco: $master_name has another width" }
      $inst swapMaster $master
      incr swapped
    }
    "" {}
    default { error "eco: unread line '$line'" }
  }
}
close $list
puts "eco: $swapped threshold swaps made"

# Nets on both sides of each buffer; the one that stays loses its wires.
set touched {}
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
}

if {[llength $removed]} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

  set violations 0
  if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  if {$violations > 0} { error "eco: $violations router violations after the ECO route" }
  filler_placement $::env(ECO_FILL_CELLS)
}
puts "eco: [llength $removed] hold buffers removed"
