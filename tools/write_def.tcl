# =============================================================================
# write_def.tcl : a layout database of the router written as DEF
# =============================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
