# =============================================================================
# policy_paths.tcl : worst setup paths of the live-rate logic
# =============================================================================

# Run in sta with PLATFORM_DIR, PATHS_CORNER, PATHS_NETLIST, PATHS_SPEF,
# PATHS_SDC and PATHS_OUT in the environment.

source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries $::env(PLATFORM_DIR) $::env(PATHS_CORNER)
read_verilog $::env(PATHS_NETLIST)
link_design okavango_mb
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Register groups, by the data pins that a path ends on or the clock pins
# that it starts from
proc register_pins {pattern pin} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "policy_paths: no register matches $pattern"
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

set groups {
  "into u_streamer.live_beat"        to   {u_streamer.live_beat[*}
  "shedding in the first merge"      from {u_merge1.shedding*}
  "early half copies (walker)"       to   {u_copy[*].walk_*}
  "written pointer and drop count"   from {u_port_fifo[*].written_pointer*}
  "live stretch ahead (streamer)"    to   {u_streamer.ahead_*}
}

set out [open $::env(PATHS_OUT) w]
puts $out "group\tslack_ps\tstart\tend\tend_clock_ps"
foreach {name direction pattern} $groups {
  if {$direction eq "to"} {
    set pins [register_pins $pattern D]
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  } else {
    set pins [register_pins $pattern CLK]
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "policy_paths: no path for $name"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%.1f\t%s\t%s\t%.1f" $name [expr {[$path slack] * 1e12}] \
    $start $end [expr {[$path target_clk_delay] * 1e12}]]
}
close $out
