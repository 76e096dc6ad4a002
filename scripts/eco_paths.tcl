# =============================================================================
# eco_paths.tcl : setup and hold paths through the patched logic
# =============================================================================

# Run in sta with PLATFORM_DIR, PATHS_CORNER, PATHS_NETLIST, PATHS_SPEF,
# PATHS_SDC, PATHS_REGISTERS and PATHS_OUT in the environment.

source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries $::env(PLATFORM_DIR) $::env(PATHS_CORNER)
read_verilog $::env(PATHS_NETLIST)
link_design okavango_mb
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Paths into the patched registers, and through the patch's outputs
set ends {}
foreach name $::env(PATHS_REGISTERS) {
  set cell [get_cells -quiet $name]
  if {[llength $cell] == 0} { error "eco_paths: no register $name" }
  lappend ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
set patch [get_cells -quiet eco_*]
if {[llength $patch] == 0} { error "eco_paths: the netlist holds no patch cell" }
set outputs [get_pins -of_objects $patch -filter "direction == output"]

set out [open $::env(PATHS_OUT) w]
puts $out "corner\tcheck\tgroup\tslack_ps\tstart\tend"
foreach {group option pins} [list "into the patched registers" -to $ends "through the patch" -through $outputs] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { error "eco_paths: no $check path $group" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%s" $::env(PATHS_CORNER) $check $group \
      [expr {[$path slack] * 1e12}] $start $end]
  }
}
close $out
