# =============================================================================
# pre_floorplan.tcl : cells barred before the floorplan's timing repair
# =============================================================================

# The stock floorplan step resizes cells before any step has read the list of
# barred cells, which let it use the platform's barred small cells.
set_dont_use $::env(DONT_USE_CELLS)
