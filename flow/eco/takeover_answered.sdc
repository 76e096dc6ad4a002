# =============================================================================
# takeover_answered.sdc : timing goal of the patch logic
# =============================================================================

# The patch sits between registers and the readiness logic, so it is built
# for speed against a virtual clock. issue comes late in the core cycle, about
# 470 ps after the clock edge at SS where the registers come at about 80 ps,
# so the compares are built ahead of it and issue only selects between them.
create_clock -name patch -period 200
set_input_delay 0 -clock patch [all_inputs]
set_input_delay 160 -clock patch [get_ports issue]
set_output_delay 0 -clock patch [all_outputs]
