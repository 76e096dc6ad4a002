# =============================================================================
# port_timing.tcl : flat timing of the block at its ports
# =============================================================================

# Run in sta with PLATFORM_DIR, PORT_CORNER, PORT_NETLIST, PORT_SPEF,
# PORT_SDC (functional mode) and PORT_OUT in the environment. Writes one line
# a port, clock, kind and edge, in ps and fF and in the terms of a timing
# model, with the slews at the data and clock ports and the load outside.

source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries $::env(PLATFORM_DIR) $::env(PORT_CORNER)
read_verilog $::env(PORT_NETLIST)
link_design okavango_mb
read_spef $::env(PORT_SPEF)
report_parasitic_annotation

# Constraints, as for the model
proc set_driving_cell {args} {}
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set scene [sta::cmd_scene]
set out [open $::env(PORT_OUT) w]
puts $out "port\tclock\tkind\tedge\tvalue\tdata_slew\tclock_slew\tload"

proc ff {farads} { format %.4f [expr {$farads * 1e15}] }

proc clock_slew {clock} {
  set source [lindex [get_property $clock sources] 0]
  return [get_property $source slew_max_rise]
}

# Largest value for each key, kept in the array named by table
proc keep_worst {table key value} {
  upvar 1 $table worst
  if {![info exists worst($key)] || $value > $worst($key)} { set worst($key) $value }
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Setup and hold: data delay against the capture clock's latency, with the
# library check, the worst over the registers that a rising or falling edge
# at the port reaches. The derates stay on, since the check arcs of a model
# carry them. An input that reaches an output without a register is written
# as kind combinational, which no model arc stands for.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach {option edge} {-rise_from rise -fall_from fall} {
    array unset worst
    foreach end [find_timing_paths $option $port -path_delay min_max \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {[$end is_output_delay]} {
        keep_worst worst [list [get_name [get_property $end endpoint_clock]] combinational] $delay
        continue
      }
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set role [$end check_role]
      if {[$end min_max] eq "max"} {
        set value [expr {$delay - $latency + $margin}]
      } else {
        set value [expr {$latency - $delay + $margin}]
      }
      set kind [expr {$role in {setup recovery} ? "setup" : "hold"}]
      keep_worst worst [list [get_name [$end target_clk]] $kind] $value
    }
    set data_slew [get_property $port slew_max_$edge]
    foreach key [lsort [array names worst]] {
      lassign $key clock kind
      puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t0" $name $clock $kind $edge $worst($key) \
                   $data_slew [clock_slew [get_clocks $clock]]]
    }
  }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Late and early clock port to output time, for a rising or falling output.
# The timer of the top derates the delay arcs of a model itself, so these are
# taken without derates.
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  foreach {side kind} {max late min early} {
    foreach {option edge} {-rise_to rise -fall_to fall} {
      foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        set points [get_property $end points]
        puts $out [format "%s\t%s\t%s\t%s\t%.3f\t0\t%.3f\t%s" $name [get_name $clock] $kind $edge \
                     [get_property [lindex $points end] arrival] [clock_slew $clock] [ff $load]]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Capacitance
# -----------------------------------------------------------------------------

# Net capacitance inside each port, without the load outside
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set outside [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  set inside [expr {[$net capacitance $scene max] - $outside}]
  puts $out [format "%s\t-\tcapacitance\t-\t%s\t0\t0\t0" $name [ff $inside]]
}
close $out
