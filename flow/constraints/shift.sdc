# =============================================================================
# shift.sdc : scan shift mode constraints
# =============================================================================

set ::constraint_mode shift
source [file join [file dirname [info script]] okavango_mb.sdc]
