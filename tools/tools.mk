# =============================================================================
# tools.mk : how synthesis, layout, simulation and equivalence are run
# =============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS    ?= 8

GATESYN    ?= gatesyn
LAYPNR     ?= $(shell command -v laypnr)
EQCHECK    ?= eqcheck
POPPY      ?= poppy

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(1) source list, $(2) output folder, $(3) choices of an earlier run to
# build like, if any
define run-synthesis
	mkdir -p $(2)
	SYNTH_SOURCES=$(abspath $(1)) SYNTH_OUT=$(abspath $(2)) SYNTH_SDC=$(abspath flow/constraints/flow.sdc) \
	  SYNTH_THREADS=$(THREADS) SYNTH_PARAMETERS="$(RTL_PARAMETERS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_LIKE=$(if $(3),$(abspath $(3))) \
	  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^worst slack" $(2)/synth.log
	printf 'source %s\n' $(abspath flow/constraints/flow.sdc) > $(2)/okavango_mb.sdc
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The router takes the stock flow's scripts with its own executable. Stages
# are run by their do- targets, since this Makefile decides what to redo.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
  OPENROAD_EXE=$(LAYPNR) $(FLOW_ARGS)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/okavango_mb/base
ORFS_LOGS    = $(FLOW_BUILD)/orfs/logs/asap7/okavango_mb/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/okavango_mb/base

define run-floorplan
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/okavango_mb.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SYNTH_DIR)/okavango_mb.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	mkdir -p $(FLOW_BUILD)/floorplan
	LAYOUT_DB=$(abspath $(ORFS_RESULTS))/2_floorplan.odb LAYOUT_DEF=$(abspath $(FLOW_BUILD))/floorplan/okavango_mb.def \
	  $(LAYPNR) -no_init -exit tools/write_def.tcl > $(FLOW_BUILD)/floorplan/write_def.log 2>&1
endef

# Global placement with the chains stitched, then the flow's repair and
# legalization, so that keep-outs and port paths are judged where they apply
define run-place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
	PLACED_DB=$(abspath $(ORFS_RESULTS))/3_5_place_dp.odb PLACED_OUT=$(abspath $(FLOW_BUILD))/placed \
	  FLOW_SDC=$(abspath flow/constraints/flow.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -no_init -threads $(THREADS) -exit tools/placed.tcl > $(FLOW_BUILD)/placed.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/placed.log; exit 1; }
	sed -n '/^== summary/,$$p' $(FLOW_BUILD)/placed.log
endef

# Clock tree and routing. Extraction refuses a layout with router violations,
# so the stage fails on any that remain.
define run-route
	$(ORFS) do-3_place do-3_place.sdc do-cts do-route
	grep -E '^\[INFO CTS-0901\]|^\[INFO RSZ-0032\]' $(ORFS_LOGS)/4_1_cts.log || true
	grep -E '^\[INFO GRT-9038\]|^\[INFO GRT-9010\]' $(ORFS_LOGS)/5_1_grt.log | tail -2 || true
	violations=$$(grep -c '^violation type' $(ORFS_REPORTS)/5_route_drc.rpt || true); \
	  echo "router violations: $$violations"; test "$$violations" -eq 0
	touch $@
endef

# ECO edits, final report, DEF and GDS. The final report writes the DEF before it
# extracts parasitics, and without the routing obstructions of the routing
# stage. The stock flow merges the GDS from that DEF, with the macros left
# empty, and its pin shapes already stand on the kit's pin datatype.
define run-final
	$(ORFS) do-finish do-gds
	grep -h -E '^eco: [0-9]+ |^eco: worst' $(ORFS_LOGS)/6_1_fill.log $(ORFS_LOGS)/6_report.log
	mkdir -p $(FLOW_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_BUILD)/final/okavango_mb.def
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final/okavango_mb.gds
endef

# ECO stage alone, in the work folder $(1) from copies of the build's results,
# which stay as they are. Given an edit list $(2), only the apply step and the
# final report run, on the fill stage's database and that list.
ECO_STAGE_RESULTS = results/asap7/okavango_mb/base
define run-eco-stage
	rm -rf $(1) && mkdir -p $(1)/$(ECO_STAGE_RESULTS) $(1)/objects/asap7/okavango_mb
	cp -r $(FLOW_BUILD)/orfs/objects/asap7/okavango_mb/base $(1)/objects/asap7/okavango_mb/
	$(if $(2),cp $(ORFS_RESULTS)/6_1_fill.odb $(ORFS_RESULTS)/6_1_fill.sdc $(1)/$(ECO_STAGE_RESULTS)/,cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(1)/$(ECO_STAGE_RESULTS)/)
	$(if $(2),cp $(2) $(1)/$(ECO_STAGE_RESULTS)/6_1_eco.txt)
	$(ORFS) WORK_HOME=$(abspath $(1)) NUM_CORES=$(THREADS) \
	  $(if $(2),do-6_report,do-6_1_fill do-6_1_fill.sdc do-6_report) > $(1)/eco.log 2>&1 \
	  || { grep -E 'eco: |Error' $(1)/eco.log | grep -v -E 'eco: (take|keep) ' | tail -20; echo "eco stage failed, see $(1)/eco.log"; exit 1; }
	grep -E '^eco: [0-9]+ |^eco: worst' $(1)/eco.log
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below. The reference
# is read from the same source list as synthesis, and an x that the RTL leaves
# (an unread default, a don't-care index) may take any value in the netlist.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQ_LIBS = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

# $(1) netlist, $(2) source list of the reference, $(3) synthesis folder
# whose stages give hints, $(4) working folder
define run-equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(GATESYN) ref --top okavango_mb $(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(foreach p,$(RTL_PARAMETERS),-G $(p)) -o $(4)/in/ref.v -f $(2) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(1) $(4)/in/net.v
	cp -r $(3)/stages $(4)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'okavango_mb'"; \
	  echo "verilog_design2_top: 'okavango_mb'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, rx_clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 2400"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml
endef
comma := ,

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Four-state runs of the testbench and the reset check
SIMULATE = $(POPPY) sim

# Reset check from an unknown start. $(1) design and bench files, $(2) cell
# models, read as libraries, $(3) output folder. It passes only on exit 0 with
# the bench's pass line last, so an elaboration error or a time-out fails.
RESET_SIM_SEED ?= 1
define run-reset-sim
	test -n "$(strip $(2))" || { echo "reset-sim: no cell models found"; exit 1; }
	mkdir -p $(3)
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	timeout 600 $(SIMULATE) -f $(3)/sources.f --top reset_x_tb --timescale 1ns/1ps -nospecify \
	  --threads 4 --build-threads 4 --seed $(RESET_SIM_SEED) > $(3)/sim.log 2>&1 \
	  || { grep -m 10 '^ERROR at' $(3)/sim.log; tail -40 $(3)/sim.log; echo "reset-sim: failed, see $(3)/sim.log"; exit 1; }
	sed -n '/^output /,$$p' $(3)/sim.log
	tail -1 $(3)/sim.log | grep -qx 'RESET SIM PASS' || { echo "reset-sim: no pass line in $(3)/sim.log"; exit 1; }
endef

# Testbench run with the egress trace bound in. $(1) design and bench files,
# $(2) cell models, read as libraries, $(3) output folder, $(4) plusargs. The
# run's verdict goes to $(3)/verdict, PASS only on exit 0 with the bench's
# pass line and no fail line, so that a failed run can still be traced.
define run-egress-trace
	test -n "$(strip $(2))" || { echo "egress-trace: no cell models found"; exit 1; }
	mkdir -p $(3)
	rm -f $(3)/verdict
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	if timeout 600 $(SIMULATE) -f $(3)/sources.f +incdir+tb --top okavango_mb_tb --timescale 1ns/1ps -nospecify \
	     --threads 1 --build-threads 4 $(4) > $(3)/sim.log 2>&1 \
	   && grep -qx 'BENCH PASS' $(3)/sim.log && ! grep -q 'BENCH FAIL' $(3)/sim.log; then \
	  echo PASS > $(3)/verdict; \
	else \
	  grep -v '^EGRESS' $(3)/sim.log | grep -iE 'error|fail' | head -10; echo FAIL > $(3)/verdict; \
	fi
endef

# One testbench run outside the sign-off's twelve. $(1) design and bench
# files, $(2) cell models, read as libraries, $(3) output folder, $(4) seed,
# $(5) plusargs. It passes only on exit 0 with the bench's pass line and no
# fail line, so an elaboration error or a time-out fails.
define run-bench-test
	test -n "$(strip $(2))" || { echo "bench-extra: no cell models found"; exit 1; }
	mkdir -p $(3)
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	timeout 1200 $(SIMULATE) -f $(3)/sources.f +incdir+tb --top okavango_mb_tb --timescale 1ns/1ps -nospecify \
	  --threads 1 --build-threads 2 --seed $(4) $(5) > $(3)/sim.log 2>&1 \
	  || { grep -iE 'error|fail' $(3)/sim.log | head -10; echo "bench-extra: $(3) failed, see $(3)/sim.log"; exit 1; }
	grep -qx 'BENCH PASS' $(3)/sim.log && ! grep -q 'BENCH FAIL' $(3)/sim.log \
	  || { grep -iE 'error|fail' $(3)/sim.log | head -10; echo "bench-extra: no pass line in $(3)/sim.log"; exit 1; }
endef

# One testbench run of a listed miss. $(1) design and bench files, $(2)
# cell models, read as libraries, $(3) output folder, $(4) seed, $(5)
# plusargs. The run must reach the bench's verdict: a pass line with exit 0,
# or a fail line or a failed assertion, whose first error is printed as the
# listed miss. A run that ends without either (elaboration error, crash,
# time-out) fails.
define run-bench-miss
	test -n "$(strip $(2))" || { echo "bench-misses: no cell models found"; exit 1; }
	mkdir -p $(3)
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	if timeout 1200 $(SIMULATE) -f $(3)/sources.f +incdir+tb --top okavango_mb_tb --timescale 1ns/1ps -nospecify \
	  --threads 1 --build-threads 2 --seed $(4) $(5) > $(3)/sim.log 2>&1; then echo "exit 0" > $(3)/exit; \
	else echo "exit $$?" > $(3)/exit; fi
	if grep -qx 'BENCH PASS' $(3)/sim.log && grep -qx 'exit 0' $(3)/exit; then \
	  echo "bench-misses: $(notdir $(3)) passes now"; \
	elif grep -q '^BENCH FAIL' $(3)/sim.log || { grep -qx 'BENCH PASS' $(3)/sim.log && grep -q 'ProcAssertFail' $(3)/sim.log; }; then \
	  echo "bench-misses: $(notdir $(3)) fails as listed: $$(grep -m 1 -E '^ERROR' $(3)/sim.log | cut -c 1-220)"; \
	else \
	  tail -5 $(3)/sim.log; echo "bench-misses: $(notdir $(3)) reached no verdict, see $(3)/sim.log"; exit 1; \
	fi
endef

# Testbench run with the synchronizer skew and the crossing checks bound in.
# $(1) design and bench files, $(2) cell models, read as libraries, $(3)
# output folder, $(4) plusargs, $(5) seed. It passes only on exit 0 with the
# bench's pass line and no fail line, and the checks' counts are printed.
define run-crossing-skew
	test -n "$(strip $(2))" || { echo "crossing-skew: no cell models found"; exit 1; }
	mkdir -p $(3)
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	timeout 900 $(SIMULATE) -f $(3)/sources.f +incdir+tb --top okavango_mb_tb --timescale 1ns/1ps -nospecify \
	  --threads 1 --build-threads 2 --seed $(5) $(4) > $(3)/sim.log 2>&1 \
	  || { grep -m 10 -E '^ERROR' $(3)/sim.log; grep -E '^crossing views ' $(3)/sim.log; tail -8 $(3)/sim.log; \
	       echo "crossing-skew: failed, see $(3)/sim.log"; exit 1; }
	grep -E '^crossing views ' $(3)/sim.log
	grep -qx 'BENCH PASS' $(3)/sim.log && ! grep -q 'BENCH FAIL' $(3)/sim.log \
	  || { echo "crossing-skew: no pass line in $(3)/sim.log"; exit 1; }
endef

# Scan shift through every chain. $(1) netlist and bench files, $(2) cell
# models, read as libraries, $(3) output folder, which holds the chain table.
# It passes only on exit 0 with the bench's pass line last.
define run-scan-sim
	test -n "$(strip $(2))" || { echo "scan-sim: no cell models found"; exit 1; }
	test -s $(3)/scan_chain_table.svh || { echo "scan-sim: no chain table in $(3)"; exit 1; }
	printf '%s\n' $(1) > $(3)/sources.f
	printf -- '-v %s\n' $(2) >> $(3)/sources.f
	timeout 600 $(SIMULATE) -f $(3)/sources.f +incdir+$(3) --top scan_shift_tb --timescale 1ns/1ps -nospecify \
	  --threads 4 --build-threads 4 > $(3)/sim.log 2>&1 \
	  || { tail -25 $(3)/sim.log; echo "scan-sim: failed, see $(3)/sim.log"; exit 1; }
	grep -E '^chain ' $(3)/sim.log
	tail -1 $(3)/sim.log | grep -qx 'SCAN SHIFT PASS' || { echo "scan-sim: no pass line in $(3)/sim.log"; exit 1; }
endef

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# A layout script in the router, after the settings of handoff.tcl. The script
# reads its inputs from the environment given ahead of the call.
# $(1) script, $(2) log, $(3) threads
define run-layout-script
	LAYOUT_SCRIPT=$(abspath $(1)) $(LAYPNR) -no_init -threads $(3) -exit $(abspath tools/handoff.tcl) > $(2) 2>&1 || { tail -30 $(2); echo "$(1) failed, see $(2)"; exit 1; }
endef
