# =============================================================================
# func.sdc : functional mode constraints
# =============================================================================

set ::constraint_mode func
source [file join [file dirname [info script]] okavango_mb.sdc]
