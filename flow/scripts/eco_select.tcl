# =============================================================================
# eco_select.tcl : ECO edits chosen on the routed layout
# =============================================================================

# The extraction drops the router's patches from the database in memory, so
# this step only writes the list of edits; the final report's step makes them
# on the saved database.

set block [ord::get_db_block]
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_target $::env(ECO_SETUP_TARGET)

# Timing of the routed layout
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The larger of a cell's rise and fall delays, early or late. Hold is judged
# with the larger early delay, since either edge may be the one that binds.
proc cell_delay {cell side} {
  set input  [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set delays {}
  foreach edge {rise fall} {
    lappend delays [expr {[get_property $output arrival_${side}_$edge] - [get_property $input arrival_${side}_$edge]}]
  }
  return [tcl::mathfunc::max {*}$delays]
}

report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay min -group_path_count 6 -format end -digits 1
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: worst hold %.1f ps before the edits" [expr {$hold_before * 1e12}]]

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# A hold buffer on a path within the setup target, whose paths keep the hold
# margin without its early delay
set candidates {}
foreach cell [get_cells -quiet hold*] {
  if {![[get_property $cell liberty_cell] is_buffer]} { continue }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $output slack_max]
  if {$setup >= $setup_target} { continue }
  set hold [get_property $output slack_min]
  set early [cell_delay $cell min]
  set late  [cell_delay $cell max]
  lappend candidates [list [get_full_name $cell] $setup $hold $early $late]
}
set candidates [lsort -real -index 1 $candidates]
puts "eco: [llength $candidates] hold buffers on paths under $setup_target ps of setup slack"

# Hold slack left on each candidate's paths as buffers are taken out. A buffer
# in the cone of a removed one loses that one's early delay too, and a buffer
# is taken only if every removed one in its cone keeps the margin as well.
foreach entry $candidates {
  lassign $entry name setup hold early late
  set left($name) $hold
  set cone($name) {}
  set output [get_pins $name/* -filter "direction == output"]
  set input  [get_pins $name/* -filter "direction == input"]
  foreach other [get_fanout -from $output -only_cells -flat] { dict set cone($name) [get_full_name $other] 1 }
  foreach other [get_fanin -to $input -only_cells -flat]     { dict set cone($name) [get_full_name $other] 1 }
}

set removed {}
foreach entry $candidates {
  lassign $entry name setup hold early late
  set sharing [list $name]
  foreach other $removed {
    if {[dict exists $cone($name) $other]} { lappend sharing $other }
  }
  set least [tcl::mathfunc::min {*}[lmap other $sharing { set left($other) }]]
  if {$least - $early < $hold_margin} {
    puts [format "eco: keep  %-14s setup %6.1f hold %6.1f early %5.1f" $name $setup $least $early]
    continue
  }
  lappend removed $name
  foreach other [array names left] {
    if {$other eq $name || [dict exists $cone($name) $other]} {
      set left($other) [expr {$left($other) - $early}]
    }
  }
  puts [format "eco: take  %-14s setup %6.1f hold %6.1f early %5.1f late %5.1f" $name $setup $hold $early $late]
}

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

# With the buffers out, setup repair may only swap threshold voltages. A swap
# keeps the footprint and the pins, so the routing stays as it is. The merged
# nets keep their old wires here.
if {[llength $removed]} { remove_buffers {*}$removed }
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Registers and hold buffers keep their cells: a faster flop or hold buffer
# takes hold slack from scan hops that have little.
set kept [concat [all_registers] [get_cells -quiet hold*]]
set_dont_touch $kept
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap
unset_dont_touch $kept
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco: setup repair added $name" }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} { error "eco: setup repair removed cells" }
puts "eco: [llength $swaps] threshold swaps"
report_checks -path_delay max -group_path_count 12 -format end -digits 1
report_checks -path_delay min -group_path_count 6 -format end -digits 1

# The merged nets miss the wires beyond the old buffers here, which reads
# their hold short, so no end may fall below the worst hold before the edits.
set hold_after [sta::worst_slack_cmd min]
puts [format "eco: worst hold %.1f ps after the edits" [expr {$hold_after * 1e12}]]
if {$hold_after < min($hold_before, $hold_margin * 1e-12)} {
  error [format "eco: the edits take hold to %.1f ps" [expr {$hold_after * 1e12}]]
}

set list [open $::env(RESULTS_DIR)/6_1_eco.txt w]
foreach name $removed { puts $list "remove $name" }
foreach swap $swaps { puts $list "swap [join $swap]" }
close $list
puts "eco: [llength $removed] hold buffers to remove"
