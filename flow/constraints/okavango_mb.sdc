# =============================================================================
# okavango_mb.sdc : clocks, port budgets and crossings of every mode
# =============================================================================

# Times in ps, loads in fF. constraint_mode is func, shift or flow; the mode
# files set it before they source this one.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$::constraint_mode eq "shift"} {
  set period(core_clk) 10000
  set period(rx_clk)   10000
  set period(hclk)     10000
} else {
  set period(core_clk) 909
  set period(rx_clk)   1250
  set period(hclk)     2500
}

set setup_uncertainty(core_clk) 27
set setup_uncertainty(rx_clk)   35
set setup_uncertainty(hclk)     75

foreach clock {core_clk rx_clk hclk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold  8                          [get_clocks $clock]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

if {$::constraint_mode eq "func"} {
  # Functional mode: scan multiplexers select functional data.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: clock gates follow their functional enables.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::constraint_mode eq "shift"} {
  # Shift mode: every scan multiplexer selects its chain input.
  set_case_analysis 1 [get_ports scan_en]
}

# test_mode stays free in shift mode. Held at 1 it would open every clock
# gate, but the timer then passes no clock edge through an ICG whose test
# enable is constant, and the registers behind the gates would go untimed.
# An open gate delays the clock as an enabled one does, so the shift paths are
# timed alike, and the test enable's own path into the gates is timed too.

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The two macros have a typical view only, so they take a wider derate.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

proc port_budget {direction clock max ports} {
  if {$::constraint_mode eq "shift"} { set max 3000 }
  set outside [at_mean_arrival $clock]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $max $ports
    set_input_delay {*}$outside -min 0    $ports
  } else {
    set_output_delay {*}$outside -max $max $ports
    set_output_delay {*}$outside -min 0    $ports
  }
}

# Ingress, west edge
port_budget input rx_clk 500 [get_ports {rx0_* rx1_* rx2_* rx3_*}]

# Egress, east edge
port_budget input  core_clk 455 [get_ports tx_tready]
port_budget output core_clk 410 [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast tx_tuser*}]

# AHB-Lite, north edge; the fabric releases hresetn on an hclk edge.
port_budget input  hclk 1250 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
port_budget output hclk 1375 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Test controls. Sign-off holds scan_en in both modes and test_mode in the
# functional one, so their paths matter only to the flow, which leaves them
# free and builds their trees against the core clock with the whole cycle.
# The other domains' ends fall under the crossing bounds below.
if {$::constraint_mode eq "flow"} {
  set test_control_budget 0
} else {
  set test_control_budget 500
}
if {$::constraint_mode eq "shift"} {
  port_budget input core_clk $test_control_budget [get_ports scan_en]

  # test_mode is static while the chains shift and reaches the clock gates of
  # all three domains, so a budget against one clock would fall under the
  # crossing bounds. It is bounded like the reset pins instead, with an input
  # delay of 0 that only gives it a launching clock. Bound its wire:
  set_input_delay 0 -clock core_clk [get_ports test_mode]
  set_max_delay 900 -ignore_clock_latency -from [get_ports test_mode]
  # test_mode does not change during a shift, so it has no hold relation:
  set_false_path -hold -from [get_ports test_mode]
} else {
  port_budget input core_clk $test_control_budget [get_ports {scan_en test_mode}]
}

# Each chain stays in one clock domain, found from the registers it reaches.
# A chain that is not stitched yet counts as a core_clk chain.
proc chain_clock {pins} {
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks]} { return [get_name [lindex $clocks 0]] }
    }
  }
  return core_clk
}
foreach port [get_ports scan_in*] {
  set clock [chain_clock [get_pins -quiet [get_fanout -from $port -endpoints_only -flat]]]
  port_budget input $clock 500 $port
}
foreach port [get_ports scan_out*] {
  set clock [chain_clock [get_pins -quiet [get_fanin -to $port -startpoints_only -flat]]]
  port_budget output $clock 500 $port
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# core_rst_n and rx_rst_n are asynchronous to every clock and reach only the
# first stage of their reset synchronizer: bound the wire, check no hold. The
# input delay of 0 only gives that stage a launching clock.
foreach {reset clock} {core_rst_n core_clk rx_rst_n rx_clk} {
  set_input_delay 0 -clock $clock [get_ports $reset]
  set_max_delay 900 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing is a Gray pointer or a
# handshake level into a two-flop synchronizer, or a descriptor, snapshot or
# configuration word that a synchronized level qualifies, so each path is
# bounded to 900 ps, below the shortest period, and has no hold relation.
foreach launch {core_clk rx_clk hclk} {
  foreach capture {core_clk rx_clk hclk} {
    if {$launch eq $capture} continue
    # Asynchronous crossing: bounded, see above.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing: no hold relation, see above.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
