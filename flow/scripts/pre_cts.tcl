# =============================================================================
# pre_cts.tcl : clock wire model and macro clock pins off the tree
# =============================================================================

# Clock wires
# The platform's clock wire estimate is near M2 (51 ohm/um). The tree's trunks
# run on M5 and above, so the builder is given M5's resistance instead.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The builder gives macros a tree of their own, clocked well before the
# registers, which turns their outputs into hold work. Each macro clock pin is
# taken off its net here and hung on the register tree once the tree is built
# (post_cts.tcl). The list holds the pin and the name of its clock.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if {![get_property $pin is_clock] || [get_property $pin clocks] eq ""} { continue }
    lappend ::macro_clock_pins [list [get_full_name $pin] [get_name [get_property $pin clocks]]]
    [sta::sta_to_db_pin $pin] disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"
