{
  "top": "okavango_mb",
  "files": [
    "rtl/okavango_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/fifo_ram.sv",
    "rtl/spill_ram.sv",
    "rtl/config_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/ingress_port.sv",
    "rtl/port_fifo.sv",
    "rtl/first_merge.sv",
    "rtl/copy_engine.sv",
    "rtl/run_manager.sv",
    "rtl/spill_buffer.sv",
    "rtl/prefetcher.sv",
    "rtl/second_merge.sv",
    "rtl/egress_streamer.sv",
    "rtl/ahb_registers.sv",
    "rtl/okavango_mb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "rx_clk",   "period_ns": 1.25,  "target_ns": 1.25},
    {"port": "hclk",     "period_ns": 2.5,   "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn",  "active": "low", "sync": true}
  ],
  "bench": {
    "top": "okavango_mb_tb",
    "files": ["tb/okavango_mb_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=drops",
      "+test=back_to_back",
      "+test=bursts",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_min",
      "+test=long_stall",
      "+test=late_commit",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/okavango_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_egress_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
