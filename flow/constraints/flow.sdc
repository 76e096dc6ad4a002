# =============================================================================
# flow.sdc : constraints for the layout flow
# =============================================================================

# Test controls stay free, so that shift paths get hold repair.
set ::constraint_mode flow
source [file join [file dirname [info script]] okavango_mb.sdc]
