# =============================================================================
# pre_final_report.tcl : ECO edits, then M8 and M9 resistance
# =============================================================================

# The functional patch runs after the ECO stage, and its final report makes no
# edits of its own.
if {$::env(ECO_APPLY_TCL) ne ""} { source $::env(ECO_APPLY_TCL) }

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# a grid that reaches them. The resistances are the extraction rules'; no
# signal runs there, so M7's capacitance stands in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
