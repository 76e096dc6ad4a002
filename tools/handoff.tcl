# =============================================================================
# handoff.tcl : router settings for the hand-off scripts
# =============================================================================

# Sign-off's timer takes the inputs of a gate that share one net one at a
# time. The router takes them as switching together unless told otherwise,
# which put 9 ps more on the SS model's setup arc of tx_tready than the flat
# timing gave.
set_joint_inputs 0

source $::env(LAYOUT_SCRIPT)
