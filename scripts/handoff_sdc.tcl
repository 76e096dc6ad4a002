# =============================================================================
# handoff_sdc.tcl : constraints of one mode, as the timer holds them
# =============================================================================

# Run in the router with PLATFORM_DIR, HANDOFF_CORNER, HANDOFF_DB,
# HANDOFF_SPEF, HANDOFF_SDC (the mode's file) and HANDOFF_SDC_OUT in the
# environment. The written file stands alone. Its port budgets refer to the
# register nearest this corner's mean clock arrival, as in sign-off, which
# times one corner a session. With both corners loaded, the driving cell is
# written with the slow library's name, which the fast corner lacks.

source [file join [file dirname [info script]] corner_libraries.tcl]

read_corner_libraries $::env(PLATFORM_DIR) $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
