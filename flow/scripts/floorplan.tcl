# =============================================================================
# floorplan.tcl : die and core from the floorplan plan
# =============================================================================

# Plan values
set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) ne ""} {
  set plan_file $::env(FLOORPLAN_PLAN)
} else {
  set plan_file $::env(OBJECTS_DIR)/floorplan_plan.tcl
}

# The plan is sized from the synthesized netlist, so it is written afresh with
# each floorplan run, never taken over from an older netlist.
set lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
puts [exec python3 $script_dir/floorplan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --lef {*}$lefs \
  --halo $halo \
  --output $plan_file]
source $plan_file

# Die and rows
initialize_floorplan \
  -die_area  $fp_die_area \
  -core_area $fp_core_area \
  -site      $::env(PLACE_SITE)

# Tracks
source $::env(MAKE_TRACKS)
