# =============================================================================
# okavango_mb.toml : sign-off configuration of okavango_mb
# =============================================================================

include = "signoff/okavango_mb.limits.toml"
design  = "design.json"

# The timing audit traces each of the 1,300 ports twice, one thread at a time,
# and ran past the default time-out at 85,000 cells.
patience = 3

[files]
synth = "build/flow/synth/okavango_mb.v"
def   = "build/flow/final/okavango_mb.def"
gds   = "build/flow/final/okavango_mb.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled only by its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port_fifo[*].desc_write_gray", "u_port_fifo[*].data_read_gray", "u_port_fifo[*].desc_read_gray"]
reason = "Gray pointers of the port FIFOs, each stepping by at most one count at an edge of its clock, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_core.request", "u_config_core.acknowledge", "u_snapshot_core.capture_request", "u_snapshot_core.acknowledge", "u_snapshot_rx.capture_request", "u_snapshot_rx.acknowledge"]
reason = "toggle handshake levels of the configuration and snapshot crossings"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port_fifo[*].written_request", "u_port_fifo[*].written_acknowledge", "u_port_fifo[*].commit_request", "u_port_fifo[*].commit_acknowledge"]
reason = "toggle request and acknowledge of each port FIFO's two handshakes, one for the written pointer, drop count and arriving-beat count and one for the committed pointer, each through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_port_fifo[*].flush_ack"]
reason = "the core reset seen in the rx domain and the FIFO flush acknowledge seen in the core domain, each through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_port_fifo[*].g_entry[*].ts", "u_port_fifo[*].g_entry[*].bytes", "u_port_fifo[*].g_entry[*].start",
          "u_port_fifo[*].g_entry[*].epoch"]
to     = ["u_port_fifo[*].head_ts", "u_port_fifo[*].head_bytes", "u_port_fifo[*].head_start",
          "u_port_fifo[*].next_ts", "u_port_fifo[*].next_bytes", "u_port_fifo[*].next_start",
          "u_port_fifo[*].walk_bytes_here", "u_port_fifo[*].walk_bytes_after",
          "u_port_fifo[*].walk_epoch_here", "u_port_fifo[*].walk_epoch_after"]
reason = "descriptor words, read only behind the synchronized descriptor write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_core.launch_data"]
to     = ["u_config_core.dst_data"]
reason = "configuration word, held while its request level crosses and loaded on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_port_fifo[*].launch_written", "u_port_fifo[*].launch_drops", "u_port_fifo[*].launch_offered", "u_port_fifo[*].launch_committed"]
to     = ["u_port_fifo[*].written_pointer", "u_port_fifo[*].written_drops", "u_port_fifo[*].written_offered", "u_port_fifo[*].committed_pointer"]
reason = "written pointer, drop count and arriving-beat count, and the committed pointer, each held from its launch until its acknowledge returns and loaded on its synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_core.held_data", "u_snapshot_rx.held_data"]
to     = ["u_registers.core_snapshot", "u_registers.rx_snapshot"]
reason = "snapshot words, held until the AHB side loads them on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and never answers with an error, so HREADYOUT is 1 and HRESP is OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]",
          "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access acts on a whole 32-bit word whatever its size, burst or protection; HTRANS[0] only tells SEQ from NONSEQ; no register holds bits 31:24"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# One point per bump of the chip grid, 50 um apart on each rail, the VSS array
# 25 um east of the VDD array. Each point lies on the M9 strap of its rail
# nearest to the bump, at most 2 um away.
[power]
sources.VDD = [["M9",  12.56,  33.2], ["M9",  62.96,  33.2], ["M9", 113.36,  33.2], ["M9", 163.76,  33.2], ["M9", 214.16,  33.2],
               ["M9",  12.56,  83.2], ["M9",  62.96,  83.2], ["M9", 113.36,  83.2], ["M9", 163.76,  83.2], ["M9", 214.16,  83.2],
               ["M9",  12.56, 133.2], ["M9",  62.96, 133.2], ["M9", 113.36, 133.2], ["M9", 163.76, 133.2], ["M9", 214.16, 133.2]]
sources.VSS = [["M9",  37.76,  33.2], ["M9",  88.16,  33.2], ["M9", 138.56,  33.2], ["M9", 188.96,  33.2], ["M9", 239.36,  33.2],
               ["M9",  37.76,  83.2], ["M9",  88.16,  83.2], ["M9", 138.56,  83.2], ["M9", 188.96,  83.2], ["M9", 239.36,  83.2],
               ["M9",  37.76, 133.2], ["M9",  88.16, 133.2], ["M9", 138.56, 133.2], ["M9", 188.96, 133.2], ["M9", 239.36, 133.2]]

# -----------------------------------------------------------------------------
# Faults of the project's own checks
# -----------------------------------------------------------------------------

# Every command reads the copied build as it stands, and none goes through the
# flow's make prerequisites, whose dates the copy may change: the layout checks
# take DEF, the simulations have no prerequisites, and check-eco runs the ECO
# stage in a folder of its own. Two checks have no entry, and their failing
# cases are in the Python tests instead. check-handoff reads views that make
# handoff writes only after a sign-off run (tests/test_check_timing_model.py).
# check-clocks needs the parasitics of a sign-off run, which a fault's copy
# of the build never holds, and on the timer's own extraction the clean
# layout misses the spill and prefetch groups at SS
# (tests/test_clock_schedule.py).

# Hold-buffer area and SLVT share
[[fault]]
name    = "hold_buffers_upsized"
build   = "python3 tests/faults/plant.py hold-upsize build/flow/final/okavango_mb.def"
command = "make check-cells DEF=build/flow/final/okavango_mb.def"
says    = "MISS  hold buffers"
needs   = ["build/flow/final/okavango_mb.def"]

[[fault]]
name    = "rvt_cells_to_slvt"
build   = "python3 tests/faults/plant.py slvt-swap build/flow/final/okavango_mb.def"
command = "make check-cells DEF=build/flow/final/okavango_mb.def"
says    = "MISS  SLVT"
needs   = ["build/flow/final/okavango_mb.def"]

# Scan chains of the final netlist
[[fault]]
name    = "scan_hop_unjoined"
build   = "python3 tests/faults/plant.py unjoin-scan-hop build/flow/orfs/results/asap7/okavango_mb/base/6_final.v"
command = "make scan-sim"
says    = "has no driver"
needs   = ["build/flow/orfs/results/asap7/okavango_mb/base/6_final.v"]

[[fault]]
name    = "scan_enable_tied_low"
build   = "python3 tests/faults/plant.py scan-enable-low build/flow/orfs/results/asap7/okavango_mb/base/6_final.v"
command = "make scan-sim"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/orfs/results/asap7/okavango_mb/base/6_final.v"]

# Reset simulation of the RTL and of the synthesized netlist
[[fault]]
name    = "skid_count_without_reset"
patch   = "tests/faults/skid_count_reset.patch"
command = "make reset-sim"
says    = "tx_tvalid unknown"

[[fault]]
name    = "egress_valid_without_reset"
build   = "python3 tests/faults/plant.py lost-reset build/flow/synth/okavango_mb.v u_streamer.tx_tvalid"
command = "make reset-sim NETLIST=build/flow/synth/okavango_mb.v"
says    = "tx_tvalid x while core_rst_n is low"
needs   = ["build/flow/synth/okavango_mb.v"]

# ECO guards on the routed layout. The damaged list needs only the apply step
# (seconds); the selection faults run the whole stage, about a minute and a half.
# Neither a router violation after the ECO route nor a cell that repair adds
# or removes could be planted: repair with buffering, cloning and splitting
# allowed changed no cell count on this layout.
[[fault]]
name    = "eco_list_unread_line"
build   = "python3 tests/faults/plant.py eco-line build/flow/orfs/results/asap7/okavango_mb/base/6_1_eco.txt"
command = "make check-eco THREADS=4 ECO_LIST=build/flow/orfs/results/asap7/okavango_mb/base/6_1_eco.txt"
says    = "eco: unread line"
needs   = ["build/flow/orfs/results/asap7/okavango_mb/base/6_1_fill.odb",
           "build/flow/orfs/results/asap7/okavango_mb/base/6_1_fill.sdc",
           "build/flow/orfs/results/asap7/okavango_mb/base/6_1_eco.txt"]

[[fault]]
name    = "eco_hold_without_own_delay"
patch   = "tests/faults/eco_own_delay.patch"
command = "make check-eco THREADS=4"
says    = "eco: the edits take hold to"
needs   = ["build/flow/orfs/results/asap7/okavango_mb/base/5_route.odb",
           "build/flow/orfs/results/asap7/okavango_mb/base/5_route.sdc"]

[[fault]]
name    = "eco_repair_resizes"
patch   = "tests/faults/eco_repair_moves.patch"
command = "make check-eco THREADS=4"
says    = "has another width"
needs   = ["build/flow/orfs/results/asap7/okavango_mb/base/5_route.odb",
           "build/flow/orfs/results/asap7/okavango_mb/base/5_route.sdc"]
