# Okavango-MB: limits from the specification (locked)

kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling: twice the estimate of 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.9                   # every crossing bound

# functional clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["rx_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# egress, east edge
[[timing.port]]
name     = ["tx_tready"]
modes    = ["func"]
input_ns = [0.0, 0.455]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
output_ns = [0.0, 0.41]
load_ff   = 10.0

# ingress, west edge
[[timing.port]]
name     = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes    = ["func"]
input_ns = [0.0, 0.5]
driver   = "BUFx4_ASAP7_75t_R"

# AHB-Lite, north edge
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# remaining ports in each mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[power]
macro_mw.fakeram_256x128    = 3.0    # estimate per spill bank
macro_mw.fakeregfile_128x64 = 1.5    # estimate per FIFO macro

# sustained workload: one egress beat per cycle while tx_tready is high
# drain of a stall backlog
[[goal]]
figure = "bench_egress_beats_per_cycle"
min    = 1.0

# continuing overload, 64 to 1,518 byte mix, after the backlog has drained
[[goal]]
figure = "bench_steady_egress_beats_per_cycle"
min    = 1.0

# continuing overload, back-to-back 64 B packets on all four ports
[[goal]]
figure = "bench_steady_64b_egress_beats_per_cycle"
min    = 1.0

# continuing overload, one port of back-to-back 64 B packets against three of 1,518 B
[[goal]]
figure = "bench_steady_one_port_egress_beats_per_cycle"
min    = 1.0

# outline at RTL freeze: 265.68 x 177.12 um, 3:2, for 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 47060
