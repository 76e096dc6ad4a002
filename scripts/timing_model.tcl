# =============================================================================
# timing_model.tcl : Liberty model of the routed block, one corner
# =============================================================================

# Run in the router with PLATFORM_DIR, HANDOFF_CORNER, HANDOFF_DB,
# HANDOFF_SPEF, HANDOFF_SDC (functional mode) and HANDOFF_LIB in the
# environment. Only this corner's views are read: with several corners in one
# session, the fast model gets the slow clock-to-output delays.

source [file join [file dirname [info script]] corner_libraries.tcl]

set corner $::env(HANDOFF_CORNER)
read_corner_libraries $::env(PLATFORM_DIR) $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The model would count a driving cell on the clock ports into every arc,
# and the top times the drivers of its own nets, so the ports stay undriven.
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name okavango_mb_$corner -cell_name okavango_mb $::env(HANDOFF_LIB)
