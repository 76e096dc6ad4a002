# =============================================================================
# Makefile : synthesis, layout and sign-off of okavango_mb
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD      := build
FLOW_BUILD := $(BUILD)/flow
SYNTH_DIR  := $(FLOW_BUILD)/synth
PLACED     := $(FLOW_BUILD)/placed
SIGNOFF    := signoff/okavango_mb.toml

RTL_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS ?=

include tools/tools.mk

.PHONY: all synth floorplan place final equivalence early check-floorplan check-flow check-cells check-clocks check-eco policy-paths checks unit-cells hold-classes picture picture-wires bench test signoff signoff-record ci FORCE
all: place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the hashes of its inputs and is rewritten only when they
# differ.
define stamp
	mkdir -p $(@D)
	sha256sum $(sort $(1)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The functional ECO script of release 1.3 is no longer part of the flow.
FLOW_SCRIPTS = flow/config.mk $(filter-out flow/scripts/eco_function.tcl,$(wildcard flow/constraints/*.sdc flow/scripts/*.tcl flow/scripts/*.py))

$(FLOW_BUILD)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard flow/constraints/*.sdc) tools/synth.tcl tools/tools.mk)

$(FLOW_BUILD)/floorplan.inputs: $(SYNTH_DIR)/okavango_mb.v FORCE
	$(call stamp,$(SYNTH_DIR)/okavango_mb.v $(FLOW_SCRIPTS))

$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/floorplan.done FORCE
	$(call stamp,$(ORFS_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS) tools/placed.tcl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/okavango_mb.v
$(SYNTH_DIR)/okavango_mb.v: $(FLOW_BUILD)/synth.inputs
	@test -n "$(strip $(RTL_FILES))" || { echo "design.json lists no RTL files"; exit 1; }
	printf '%s\n' $(abspath $(RTL_FILES)) > $(FLOW_BUILD)/sources.f
	$(call run-synthesis,$(FLOW_BUILD)/sources.f,$(SYNTH_DIR))

floorplan: $(FLOW_BUILD)/floorplan.done
$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.inputs
	$(run-floorplan)
	touch $@

# Through detailed placement, with the scan chains stitched
place: $(PLACED)/okavango_mb.def
$(PLACED)/okavango_mb.def: $(FLOW_BUILD)/place.inputs
	$(run-place)

equivalence: $(PLACED)/okavango_mb.def
	$(call run-equivalence,$(PLACED)/okavango_mb.v,$(FLOW_BUILD)/sources.f,$(SYNTH_DIR),$(FLOW_BUILD)/equivalence)

early: $(PLACED)/okavango_mb.def
	signoff run $(SIGNOFF) --early $(PLACED)/okavango_mb.def

LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

check-floorplan: $(PLACED)/okavango_mb.def
	python3 scripts/check_floorplan.py --def $(PLACED)/okavango_mb.def \
	  --floorplan-def $(FLOW_BUILD)/floorplan/okavango_mb.def --config flow/config.mk \
	  --lef $(LAYOUT_LEFS) --chains

# Hold-buffer area, SLVT share and the clock schedule of the final layout. The
# schedule reads the parasitics of the last sign-off run where they exist.
# Without them it extracts its own, on which the release 1.2 layout missed the
# spill and prefetch groups at SS, so check-clocks is judged after make signoff.
# Given DEF, both read that layout as it stands, and nothing is built
# (make check-cells DEF=build/flow/final/okavango_mb.def).
FINAL_DEF    = $(FLOW_BUILD)/final/okavango_mb.def
SIGNOFF_OUT  = $(BUILD)/signoff/okavango_mb
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef)
DEF         ?=
CHECKED_DEF  = $(or $(DEF),$(FINAL_DEF))

check-cells: $(if $(DEF),,$(FINAL_DEF))
	test -s $(CHECKED_DEF) || { echo "check-cells: $(CHECKED_DEF) is missing"; exit 1; }
	python3 scripts/cell_mix.py --def $(CHECKED_DEF) --lef $(LAYOUT_LEFS)

# Hold buffers of the final layout by what their chains join: scan hops,
# macro outputs and functional paths
hold-classes: $(FINAL_DEF)
	python3 scripts/hold_classes.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS)

# Worst setup paths at SS of the live beat and of the live-rate ranking's
# logic, on the final netlist with the sign-off parasitics
policy-paths: $(FINAL_DEF)
	test -s $(SIGNOFF_OUT)/parasitics/SS.spef || { echo "policy-paths: no SS parasitics, run make signoff"; exit 1; }
	mkdir -p $(BUILD)/policy_paths
	PLATFORM_DIR=$(PLATFORM_DIR) PATHS_CORNER=SS PATHS_NETLIST=$(ORFS_RESULTS)/6_final.v \
	  PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PATHS_SDC=flow/constraints/func.sdc \
	  PATHS_OUT=$(BUILD)/policy_paths/SS.tsv \
	  timeout 1800 sta -no_init -no_splash -threads $(THREADS) -exit scripts/policy_paths.tcl \
	  > $(BUILD)/policy_paths/SS.log 2>&1 \
	  || { tail -20 $(BUILD)/policy_paths/SS.log; echo "policy-paths: timing failed"; exit 1; }
	cat $(BUILD)/policy_paths/SS.tsv

check-clocks: $(if $(DEF),,$(FINAL_DEF))
	test -s $(CHECKED_DEF) || { echo "check-clocks: $(CHECKED_DEF) is missing"; exit 1; }
	python3 scripts/clock_schedule.py --def $(CHECKED_DEF) --out $(BUILD)/clock_schedule --threads $(THREADS) \
	  $(if $(SIGNOFF_SPEF),--spef $(foreach spef,$(SIGNOFF_SPEF),$(basename $(notdir $(spef)))=$(spef)))

# The ECO stage again on the routed database, in a folder of its own, so that
# its guards are seen to act: it fails on router violations, an unread list
# line, a cell that repair adds or removes, or hold below its worst before the
# edits. Given ECO_LIST, only the apply step runs, on that list (make check-eco
# ECO_LIST=build/flow/orfs/results/asap7/okavango_mb/base/6_1_eco.txt).
ECO_CHECK ?= $(BUILD)/eco_check
ECO_LIST  ?=
ECO_START  = $(ORFS_RESULTS)/$(if $(ECO_LIST),6_1_fill.odb,5_route.odb)

check-eco:
	test -s $(ECO_START) || { echo "check-eco: $(ECO_START) is missing, run make final"; exit 1; }
	$(if $(ECO_LIST),test -s $(ECO_LIST) || { echo "check-eco: $(ECO_LIST) is missing"; exit 1; })
	$(call run-eco-stage,$(ECO_CHECK),$(ECO_LIST))

# Cells, registers and area by unit of the synthesized netlist, as the
# specification's table
unit-cells: $(SYNTH_DIR)/okavango_mb.v
	python3 scripts/unit_cells.py --netlist $(SYNTH_DIR)/okavango_mb.v --lef $(LAYOUT_LEFS)

# Picture of the final layout as the README shows it, with the units, macros
# and pin sides, and a second one of the routed wires
picture: $(FINAL_DEF)
	python3 scripts/unit_picture.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) --out doc/layout.png

picture-wires: $(FINAL_DEF)
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $(BUILD)/picture/wires.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -gui -exit scripts/layout_picture.tcl > $(BUILD)/picture/wires.log 2>&1

# Lock, design, testbench and mutants, with coverage since the RTL freeze
BENCH_OUT ?= $(BUILD)/bench
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BENCH_OUT) -j $(THREADS)

# Model and check-script tests
test:
	python3 -m pytest -q tests

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

# From an unknown start, every control output must be known once the three
# resets have acted. It runs on the RTL, or on NETLIST when that is given
# (make reset-sim NETLIST=build/flow/synth/okavango_mb.v). Netlist cells take
# the kit's RVT models, since the LVT and SLVT cells share their functions.
RESET_SIM       = $(BUILD)/reset_sim
RESET_SIM_RTL  ?= $(RTL_FILES)
RESET_SIM_OUT  ?= $(RESET_SIM)/$(if $(NETLIST),gate,rtl)
RESET_SIM_BENCH = tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv tb/reset/reset_x_tb.sv
CELL_MODELS     = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v)
NETLIST        ?=

.PHONY: reset-sim
reset-sim:
ifeq ($(NETLIST),)
	$(call run-reset-sim,$(RESET_SIM_RTL) $(RESET_SIM_BENCH),$(CELL_MODELS),$(RESET_SIM_OUT))
else
	test -s $(NETLIST) || { echo "reset-sim: $(NETLIST) is missing"; exit 1; }
	mkdir -p $(RESET_SIM_OUT)
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $(NETLIST) > $(RESET_SIM_OUT)/okavango_mb.v
	$(call run-reset-sim,$(RESET_SIM_OUT)/okavango_mb.v $(RESET_SIM_BENCH),$(CELL_MODELS),$(RESET_SIM_OUT))
endif

# -----------------------------------------------------------------------------
# Egress trace
# -----------------------------------------------------------------------------

# Lost egress cycles of one window of a bench run, each with its cause and the
# streamer's state before it. TRACE_DRAWS takes the start draws that a run
# printed ("start draws ..."), so that this run meets the same clock phases
# (make egress-trace TRACE_DRAWS=3d82c828bde11 for sign-off's seed 1).
TRACE_TEST   ?= workload
TRACE_WINDOW ?= workload, overload after the drain
TRACE_CASE   ?= tests/cases/workload.hex
TRACE_DRAWS  ?=
TRACE_OUT    ?= $(BUILD)/egress_trace
TRACE_BENCH   = tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv tb/trace/egress_trace.sv tb/okavango_mb_tb.sv

.PHONY: egress-trace
egress-trace:
	$(call run-egress-trace,$(RTL_FILES) $(TRACE_BENCH),$(CELL_MODELS),$(TRACE_OUT),\
	  +test=$(TRACE_TEST) +period_ns=0.909 +egress_trace $(if $(TRACE_DRAWS),+start_draws=$(TRACE_DRAWS)))
	python3 scripts/lost_cycles.py $(TRACE_OUT)/sim.log --window "$(TRACE_WINDOW)" --case $(TRACE_CASE) \
	  > $(TRACE_OUT)/lost_cycles.txt
	grep -E '^(window|lost) ' $(TRACE_OUT)/lost_cycles.txt
	sed -n '/^causes/,$$p' $(TRACE_OUT)/lost_cycles.txt
	grep -qx PASS $(TRACE_OUT)/verdict || { echo "egress-trace: the run failed, see $(TRACE_OUT)/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Testbench runs outside the sign-off's twelve
# -----------------------------------------------------------------------------

# Each entry is a name, then the test, the seed and the number of runs. The
# bench never overrides the design's parameters, so a run with another
# NUM_RUNS reads a copy of the top with that default
# (make bench-extra, or make bench-extra-falling_timestamps_runs12).
BENCH_EXTRA = falling_timestamps falling_timestamps_runs12 stall_drain capture_runs live_stall_mid chain_drain \
  placement_yield drain_stalls live_stall_load
falling_timestamps.run        = falling_timestamps 1 6
falling_timestamps_runs12.run = falling_timestamps 2 12
stall_drain.run               = stall_drain 1 6
capture_runs.run              = capture_runs 1 6
live_stall_mid.run            = live_stall_mid 1 6
drain_rate.run                = drain_rate 1 6
live_stall_load.run           = live_stall_load 1 6
chain_drain.run               = chain_drain 1 6
placement_yield.run           = placement_yield 1 6
overload_64b.run              = overload_64b 1 6
overload_windows.run          = overload_windows 1 6
drain_stalls.run              = drain_stalls 1 6
drain_cycles.run              = drain_cycles 1 6
start_64b.run                 = start_64b 1 6
one_port_windows.run          = one_port_windows 1 6
mixed_episodes.run            = mixed_episodes 1 6
BENCH_EXTRA_OUT  ?= $(BUILD)/bench_extra
BENCH_EXTRA_TB    = tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv tb/okavango_mb_tb.sv

.PHONY: bench-extra $(addprefix bench-extra-,$(BENCH_EXTRA))
bench-extra: $(addprefix bench-extra-,$(BENCH_EXTRA))

$(addprefix bench-extra-,$(BENCH_EXTRA)): bench-extra-%:
	mkdir -p $(BENCH_EXTRA_OUT)/$*
	sed -E 's/^(  parameter int NUM_RUNS = )[0-9]+$$/\1$(word 3,$($*.run))/' rtl/okavango_mb.sv > $(BENCH_EXTRA_OUT)/$*/okavango_mb.sv
	grep -qx '  parameter int NUM_RUNS = $(word 3,$($*.run))' $(BENCH_EXTRA_OUT)/$*/okavango_mb.sv \
	  || { echo "bench-extra: no NUM_RUNS default in rtl/okavango_mb.sv"; exit 1; }
	$(call run-bench-test,$(filter-out rtl/okavango_mb.sv,$(RTL_FILES)) $(BENCH_EXTRA_OUT)/$*/okavango_mb.sv $(BENCH_EXTRA_TB),\
	  $(CELL_MODELS),$(BENCH_EXTRA_OUT)/$*,$(word 2,$($*.run)),+test=$(word 1,$($*.run)) +period_ns=0.909)
	echo "bench-extra: $* passed with NUM_RUNS $(word 3,$($*.run))"

# Testbench runs that fail on the current RTL and stand as listed misses in
# the README. Each must reach the bench's verdict, and its first error is
# printed (make bench-misses); one that passes says so.
BENCH_MISSES     = drain_rate overload_64b overload_windows drain_cycles start_64b one_port_windows mixed_episodes
BENCH_MISSES_OUT ?= $(BUILD)/bench_misses

.PHONY: bench-misses $(addprefix bench-miss-,$(BENCH_MISSES))
bench-misses: $(addprefix bench-miss-,$(BENCH_MISSES))

$(addprefix bench-miss-,$(BENCH_MISSES)): bench-miss-%:
	mkdir -p $(BENCH_MISSES_OUT)/$*
	sed -E 's/^(  parameter int NUM_RUNS = )[0-9]+$$/\1$(word 3,$($*.run))/' rtl/okavango_mb.sv > $(BENCH_MISSES_OUT)/$*/okavango_mb.sv
	grep -qx '  parameter int NUM_RUNS = $(word 3,$($*.run))' $(BENCH_MISSES_OUT)/$*/okavango_mb.sv \
	  || { echo "bench-misses: no NUM_RUNS default in rtl/okavango_mb.sv"; exit 1; }
	$(call run-bench-miss,$(filter-out rtl/okavango_mb.sv,$(RTL_FILES)) $(BENCH_MISSES_OUT)/$*/okavango_mb.sv $(BENCH_EXTRA_TB),\
	  $(CELL_MODELS),$(BENCH_MISSES_OUT)/$*,$(word 2,$($*.run)),+test=$(word 1,$($*.run)) +period_ns=0.909)

# -----------------------------------------------------------------------------
# Crossing skew
# -----------------------------------------------------------------------------

# A testbench run in which each bit of every synchronizer's input reaches its
# first stage after a delay of its own, up to the crossing bound, while every
# pointer view of the port FIFOs is held to values that its source had
# (make crossing-skew SKEW_TEST=reset_rx SKEW_SEED=2).
SKEW_TEST  ?= workload
SKEW_SEED  ?= 1
SKEW_OUT   ?= $(BUILD)/crossing_skew/$(SKEW_TEST)
SKEW_BENCH  = tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv tb/crossing/sync_skew.sv \
  tb/crossing/crossing_views.sv tb/okavango_mb_tb.sv

.PHONY: crossing-skew
crossing-skew:
	$(call run-crossing-skew,$(RTL_FILES) $(SKEW_BENCH),$(CELL_MODELS),$(SKEW_OUT),\
	  +test=$(SKEW_TEST) +period_ns=0.909 +crossing_skew,$(SKEW_SEED))

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

# Every chain is traced from the netlist, then shifted through in the
# simulator against the traced length and inversion. It runs on the final
# netlist, or on NETLIST when that is given
# (make scan-sim NETLIST=build/flow/placed/okavango_mb.v).
SCAN_SIM         = $(BUILD)/scan_sim
SCAN_NETLIST     = $(or $(NETLIST),$(ORFS_RESULTS)/6_final.v)
SCAN_SIM_BENCH   = tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x128.sv tb/scan/scan_shift_tb.sv

.PHONY: scan-sim
scan-sim:
	test -s $(SCAN_NETLIST) || { echo "scan-sim: $(SCAN_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_SIM)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --table $(SCAN_SIM)/scan_chain_table.svh \
	  --report $(SCAN_SIM)/chains.rpt
	sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' $(SCAN_NETLIST) > $(SCAN_SIM)/okavango_mb.v
	$(call run-scan-sim,$(SCAN_SIM)/okavango_mb.v $(SCAN_SIM_BENCH),$(CELL_MODELS),$(SCAN_SIM))

# Netlist runs of both simulations, for continuous integration
.PHONY: reset-sim-synth scan-sim-placed
reset-sim-synth: $(SYNTH_DIR)/okavango_mb.v
	$(MAKE) --no-print-directory reset-sim NETLIST=$(SYNTH_DIR)/okavango_mb.v

scan-sim-placed: $(PLACED)/okavango_mb.def
	$(MAKE) --no-print-directory scan-sim NETLIST=$(PLACED)/okavango_mb.v SCAN_SIM=$(BUILD)/scan_sim/placed

# -----------------------------------------------------------------------------
# Flow log checks
# -----------------------------------------------------------------------------

# Fails on an unconstrained end, a constraint that matches nothing, an illegal
# macro or an unconnected supply, as the logs of the floorplan and placement
# stages report them.
FLOW_FAULTS = unconstrained endpoint|not found|nothing is named|names nothing|illegal macro|unconnected supply
FLOW_LOGS   = $(SYNTH_DIR)/synth.log $(FLOW_BUILD)/placed.log \
  $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp,$(ORFS_LOGS)/$(stage).log)

check-flow: $(PLACED)/okavango_mb.def
	for log in $(FLOW_LOGS); do test -s $$log || { echo "check-flow: $$log is missing"; exit 1; }; done
	if grep -iE '$(FLOW_FAULTS)' $(FLOW_LOGS); then \
	  echo "check-flow: the flow reported the faults above"; exit 1; fi
	grep -E '^(macro|supply) faults: +0$$' $(FLOW_BUILD)/placed.log | wc -l | grep -qx 2
	echo "check-flow: no fault reported"

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

# Every step runs, also after a failed one, and the run ends on a count. The
# bench, with its mutants, runs beside the flow steps in a folder of its own;
# six jobs beside the flow's eight threads keep the machine's cores busy.
CI_STEPS       = test reset-sim bench-extra bench-misses crossing-skew reset-sim-synth check-flow equivalence early check-floorplan scan-sim-placed
CI_BENCH_JOBS ?= 6
# The extra and missed bench runs are independent simulations
CI_SIM_JOBS   ?= 4

ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_JOBS) > $(BUILD)/bench.log 2>&1 & bench_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  jobs=1; case $$step in bench-extra|bench-misses) jobs=$(CI_SIM_JOBS);; esac; \
	  if $(MAKE) --no-print-directory -j$$jobs $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	if wait $$bench_pid; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: bench failed"; fi; \
	cat $(BUILD)/bench.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own checks of the final layout, counted as in CI
LAYOUT_CHECKS = check-cells check-clocks scan-sim reset-sim reset-sim-synth

checks: final
	passed=0; failed=0; \
	for step in $(LAYOUT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "checks: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock tree, routing, the ECO stage, the final report and GDS
final: $(FLOW_BUILD)/final/okavango_mb.def
$(FLOW_BUILD)/final/okavango_mb.def: $(PLACED)/okavango_mb.def $(FLOW_BUILD)/route.done
	$(run-final)

# Every check in both modes, with the main figures compared against
# runs/signoff.csv. After a change that is meant to move those figures, run
# signoff-record instead: it rewrites runs/signoff.csv from the run, and the
# file is committed with the change. Four cores keep the run within the
# machine's memory.
SIGNOFF_JOBS ?= 4
signoff: final
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS)

signoff-record: final
	signoff run $(SIGNOFF) --record -j $(SIGNOFF_JOBS)

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

.PHONY: route gds
route: $(FLOW_BUILD)/route.done
$(FLOW_BUILD)/route.done: $(PLACED)/okavango_mb.def
	$(run-route)

gds: $(FLOW_BUILD)/final/okavango_mb.gds
$(FLOW_BUILD)/final/okavango_mb.gds: $(FLOW_BUILD)/final/okavango_mb.def

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views come from the final layout in BUILD and the parasitics of the
# sign-off run in BUILD, once the layout and constraints are found to be the
# files that the run read. Nothing is rebuilt: make signoff comes first. The
# views go to HANDOFF, never into another build folder that BUILD names.
HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_DB       = $(ORFS_RESULTS)/6_final.odb
HANDOFF_CORNERS  = SS FF
HANDOFF_MODES    = func shift
PARASITICS       = $(SIGNOFF_OUT)/parasitics

.PHONY: handoff check-handoff
handoff:
	python3 scripts/signed_off_inputs.py --report $(SIGNOFF_OUT)/report.json --build $(BUILD) \
	  $(foreach mode,$(HANDOFF_MODES),flow/constraints/$(mode).sdc)
	cmp -s $(ORFS_RESULTS)/6_final.def $(FINAL_DEF) \
	  || { echo "handoff: $(HANDOFF_DB) is not of the run that wrote $(FINAL_DEF)"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(PARASITICS)/$$corner.spef || { echo "handoff: no $$corner parasitics in $(PARASITICS)"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	python3 scripts/signed_off_inputs.py --report $(SIGNOFF_OUT)/report.json --build $(BUILD) \
	  $(foreach mode,$(HANDOFF_MODES),flow/constraints/$(mode).sdc) > $(HANDOFF)/logs/signed_off.txt

# Layout, abstract and netlists
	cp $(FLOW_BUILD)/final/okavango_mb.gds $(HANDOFF)/okavango_mb.gds
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$(abspath $(HANDOFF)) \
	  $(call run-layout-script,scripts/handoff_abstract.tcl,$(HANDOFF)/logs/abstract.log,$(HANDOFF_THREADS))

# Parasitics of every sign-off corner
	for spef in $(PARASITICS)/*.spef; do cp $$spef $(HANDOFF)/okavango_mb_$$(basename $$spef); done

# Timing models, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$$corner HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
	    HANDOFF_SPEF=$(abspath $(PARASITICS))/$$corner.spef HANDOFF_SDC=$(abspath flow/constraints/func.sdc) \
	    HANDOFF_LIB=$(abspath $(HANDOFF))/okavango_mb_$$corner.lib \
	    $(call run-layout-script,scripts/timing_model.tcl,$(HANDOFF)/logs/model_$$corner.log,$(HANDOFF_THREADS)); \
	done

# Constraints of every mode at every corner
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$$corner HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
	    HANDOFF_SPEF=$(abspath $(PARASITICS))/$$corner.spef HANDOFF_SDC=$(abspath flow/constraints)/$$mode.sdc \
	    HANDOFF_SDC_OUT=$(abspath $(HANDOFF))/okavango_mb_$${mode}_$$corner.sdc \
	    $(call run-layout-script,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_$${mode}_$$corner.log,$(HANDOFF_THREADS)); \
	done; done

	cd $(HANDOFF) && sha256sum okavango_mb* > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# Each timing model against the flat timing of the routed netlist at its ports,
# with the same corner's parasitics and the same constraints
check-handoff:
	mkdir -p $(HANDOFF)/check
	failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for view in okavango_mb.v okavango_mb_$$corner.lib okavango_mb_$$corner.spef; do \
	    test -s $(HANDOFF)/$$view || { echo "check-handoff: no $$view in $(HANDOFF), run make handoff"; exit 1; }; \
	  done; \
	  PLATFORM_DIR=$(PLATFORM_DIR) PORT_CORNER=$$corner PORT_NETLIST=$(HANDOFF)/okavango_mb.v \
	    PORT_SPEF=$(HANDOFF)/okavango_mb_$$corner.spef PORT_SDC=flow/constraints/func.sdc \
	    PORT_OUT=$(HANDOFF)/check/ports_$$corner.tsv \
	    timeout 3600 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_timing.tcl \
	    > $(HANDOFF)/check/ports_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/check/ports_$$corner.log; echo "check-handoff: flat timing failed at $$corner"; exit 1; }; \
	  echo "== $$corner"; \
	  python3 scripts/check_timing_model.py --lib $(HANDOFF)/okavango_mb_$$corner.lib \
	    --flat $(HANDOFF)/check/ports_$$corner.tsv --report $(HANDOFF)/check/model_$$corner.rpt || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "check-handoff: misses listed in $(HANDOFF)/check/model_*.rpt"; exit 1; }
