# =============================================================================
# config.mk : flow settings of okavango_mb, ASAP7
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
MACRO_NAMES := fakeregfile_128x64 fakeram_256x128

export PLATFORM    = asap7
export DESIGN_NAME = okavango_mb
export NUM_CORES   = 8

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform file sets this list after the design's; DFFHQx4 has no scan
# twin, so it must stay out of every repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The register file ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/okavango_mb.v
export SDC_FILE            = $(PROJECT_DIR)/build/flow/synth/okavango_mb.sdc
export FLOW_SDC            = $(FLOW_DIR)/constraints/flow.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 3:2 with the long side east-west
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN       = 2

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/pre_floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# Keep-out of 1 um beside each macro, which sets the 16.5 um channels
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets count from the built tree, so timing is repaired only after the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Clock tree and routing stages
# -----------------------------------------------------------------------------

# Clock tree: SLVT buffers, macro clock pins on the register tree. An LVT
# tree reached the latest core_clk sink at 388 ps at SS on the sign-off
# parasitics, over the 350 ps limit; the SLVT tree measured 308 ps.
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Skew schedule: L0 as measured at SS on the sign-off parasitics, which give
# the vias their resistance, and the early groups' offsets
export CLOCK_SCHEDULE_L0       = 296
export CLOCK_SCHEDULE_SPILL    = 80
export CLOCK_SCHEDULE_PREFETCH = 40

# Routing: register file pins leave on M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl

# ECO on the routed layout. Hold buffers on paths within 60 ps of setup slack
# come out where their paths keep 12 ps of hold without them, and threshold
# swaps bring setup to 45 ps as the flow extracts it. The edits are chosen
# after the fill step and made before the final report. The hold buffers that
# the tree stage adds on the tx_tready paths are not needed once the layout is
# routed, and cost those paths 40 ps at SS.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/scripts/eco_select.tcl
export ECO_APPLY_TCL         = $(FLOW_DIR)/scripts/eco_apply.tcl
export ECO_SETUP_TARGET      = 60
export ECO_HOLD_MARGIN       = 12
export ECO_SETUP_MARGIN      = 45
export ECO_FILL_CELLS        = $(FILL_CELLS)
