# Release 4.0: release 3.1 with a 1,024-record output FIFO in one 1024x64
# SRAM, laid out in release 3.1's outline and pins. Included by the top
# Makefile after tools/release31.mk.
#
# The sources are the plain files of rtl/4.0, the constraints those of
# constraints/4.0, the settings flow/settings_4.0.tcl and the floorplan
# flow/floorplan_4.0.tcl. The layout is the flow run "r40"
# ($(BUILD)/flow/r40), so every flow target and check runs on it with the
# variables of R40_MAKE.

R40_RUN       ?= r40
R40_FLOW      := $(BUILD)/flow/$(R40_RUN)
R40_VIEWS_DIR := $(BUILD)/r40/views
R40_SIGNOFF   := $(BUILD)/signoff/lodos_fex_4.0
R40_FILES     := rtl/4.0/files.f
R40_SETTINGS  := flow/settings_4.0.tcl
R40_FLOORPLAN := flow/floorplan_4.0.tcl
R40_CHECK     := --release 4.0 --settings $(R40_SETTINGS)
R40_SRAMS     := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
R40_SDC       := constraints/4.0/flow.sdc constraints/4.0/fifo_read.sdc constraints/4.0/crossings.sdc \
                 constraints/4.0/slew.sdc
R40_VIEW_SDC_func  := constraints/4.0/func.sdc constraints/4.0/fifo_read.sdc constraints/4.0/crossings.sdc \
                      constraints/4.0/lockup.sdc constraints/4.0/slew.sdc
R40_VIEW_SDC_shift := constraints/shift.sdc constraints/4.0/crossings.sdc constraints/4.0/slew.sdc
R40_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R40_RUN) FILE_LIST=$(R40_FILES) \
                 RELEASE_SETTINGS=$(R40_SETTINGS) FLOORPLAN_TCL=$(R40_FLOORPLAN) \
                 FLOORPLAN_PARTS="flow/scan_swap.tcl flow/spares.tcl flow/pins.tcl flow/pdn_4.0.tcl" \
                 SRAM_CELLS="$(R40_SRAMS)" \
                 SDC_FILES="$(R40_SDC)" SYNTH_SDC_FILES="$(R40_SDC)" \
                 SCAN_SDC_FILES=constraints/4.0/lockup.sdc STALL_NETS="$(R3_STALL_NETS)" \
                 VIEW_SDC_func="$(R40_VIEW_SDC_func)" VIEW_SDC_shift="$(R40_VIEW_SDC_shift)" \
                 VIEWS_DIR=$(R40_VIEWS_DIR) SIGNOFF_OUT=$(R40_SIGNOFF) FLOORPLAN_STYLE=$(FLOORPLAN_STYLE) \
                 EXTRACT_CONFIG="signoff/lodos_fex_4.0.toml -D run=$(R40_RUN)" \
                 CHECK_FLOORPLAN_ARGS="$(R40_CHECK)"

.PHONY: r40-synth r40-place r40-clock-tree r40-global-route r40-route r40-gds r40-views r40-picture

r40-synth:
	@$(R40_MAKE) synth

r40-place:
	@$(R40_MAKE) place

r40-clock-tree:
	@$(R40_MAKE) clock-tree

# global route with the layout picture and the congestion map
r40-global-route:
	@$(R40_MAKE) global-route
	@$(FLOW_MAKE) picture FLOW_RUN=$(R40_RUN) PICTURE_STAGE=global_route SRAM_CELLS="$(R40_SRAMS)"
	@$(PYTHON) scripts/congestion_map.py --def $(R40_FLOW)/layout/global_route.def \
	  --report $(R40_FLOW)/reports/congestion_repaired.rpt -o $(R40_FLOW)/reports/congestion.png

r40-route:
	@$(R40_MAKE) eco

r40-gds:
	@$(R40_MAKE) gds

# the models timed on sign-off's extraction of each corner
r40-views:
	@$(R40_MAKE) views
	@$(R40_MAKE) check-floorplan PLACED_DEF=$(R40_FLOW)/layout/final.def \
	  CHECK_FLOORPLAN_ARGS="$(R40_CHECK) --spare-list $(R40_VIEWS_DIR)/lodos_fex_spares.txt"

r40-picture: r40-gds
	@$(R40_MAKE) picture PICTURE_STAGE=final

# worst paths by class of a trial at global route
.PHONY: r40-trial-paths
r40-trial-paths:
	@$(R40_MAKE) trial-paths

# The release 4.0 GDS must be rebuilt as run r40 made it, whose layout the
# sign-off's decks checked with the kit's extra rules
.PHONY: r40-gds-check
r40-gds-check: r40-gds
	@sha256sum --quiet -c eco/4.0_gds.sha256 \
	  || { echo "r40: the release 4.0 GDS was not rebuilt as recorded in eco/4.0_gds.sha256"; exit 1; }
	@echo "r40: release 4.0 GDS matches its record"

# The 4.0 LEF keeps release 3.1's size and every pin shape, supply pins included
.PHONY: r40-lef-check
r40-lef-check:
	$(PYTHON) scripts/compare_lef.py views/3.1/lodos_fex.lef $(R40_VIEWS_DIR)/lodos_fex.lef

# The port-timing table of the release 4.0 models, whose input hold margins
# must all be 0 or more
.PHONY: r40-port-timing
r40-port-timing:
	$(PYTHON) scripts/port_timing.py --period 6.25 --slow $(R40_VIEWS_DIR)/lodos_fex_func_slow.lib \
	  --fast $(R40_VIEWS_DIR)/lodos_fex_func_fast.lib --build "run $(R40_RUN)" --require-hold

# The APB hold bench of release 3.0 (tools/bench30.mk) on release 4.0's RTL,
# with release 4.0's register package and the 1024x64 SRAM's model
R40_HOLD_BENCH  = tb/4.0/lodos_fex_tb_pkg.sv $(BUILD)/eco21/src/tb/lodos_fex_apb_master.sv tb/3.0/lodos_fex_apb_hold_tb.sv
R40_HOLD_MODELS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BUILD)/eco21/src/tb/cells/sg13g2_slgcp_1.sv
.PHONY: r40-apb-hold
r40-apb-hold: r21-sources
	@$(FLOW_MAKE) bench-apb-hold BENCH30_RTL_FILES=$(R40_FILES) BENCH30_DIR=$(BUILD)/tb30-r40 \
	  HOLD_BENCH="$(R40_HOLD_BENCH)" HOLD_MODELS="$(R40_HOLD_MODELS)"

# Worst paths by class of run r40's final layout on sign-off's extraction;
# r40-worst-paths-beside puts release 3.1's beside them (after
# make r31-worst-paths), as runs/worst-paths-final.rst shows them
.PHONY: r40-worst-paths r40-worst-paths-beside
r40-worst-paths:
	@$(R40_MAKE) worst-paths-table PATHS_OUT=$(BUILD)/r40/paths PATHS_RELEASE=4.0

r40-worst-paths-beside:
	@$(R40_MAKE) worst-paths-table PATHS_OUT=$(BUILD)/r40/paths PATHS_RELEASE=4.0 \
	  PATHS_TABLE_ARGS="--run 3.1 $(BUILD)/r31/paths $(R31_SIGNOFF)/report.json"

# Sign-off of release 4.0 under its own configuration, then the project's
# checks and reports on its final layout, as for release 3.1: the benches of
# the FIFO, the strobe assertion, short core resets against the assertions
# and the APB hold, the lockstep bench beside
# release 3.1, the reset table's check of the acknowledge synchronizer on the
# sign-off runs and on mutant 1, the proofs on mutant 13, release 3.1's twelve runs on release 4.0 (open by design,
# signoff/pending), and the power of the sign-off, low-rate and
# back-pressure workloads
.PHONY: r40-signoff ci-r40-signoff ci-r40-flow
r40-signoff: r21-sources r40-views
	@status=0; \
	$(FLOW_MAKE) r40-gds-check || status=1; \
	$(FLOW_MAKE) r40-lef-check || status=1; \
	$(FLOW_MAKE) r40-port-timing || status=1; \
	$(R40_MAKE) views-spef-check || status=1; \
	$(FLOW_MAKE) r40-apb-hold || status=1; \
	$(FLOW_MAKE) lockstep-4.0 || status=1; \
	$(FLOW_MAKE) fifo-4.0 || status=1; \
	$(FLOW_MAKE) strobe-4.0 || status=1; \
	$(FLOW_MAKE) reset-pulse || status=1; \
	$(FLOW_MAKE) reset-checks || status=1; \
	$(FLOW_MAKE) reset-checks-mutant1 || status=1; \
	$(FLOW_MAKE) mutant13 MUTANT13_RTL=rtl/4.0 || status=1; \
	$(R40_MAKE) ci-flow || status=1; \
	$(R40_MAKE) equivalence || status=1; \
	$(R40_MAKE) check-floorplan PLACED_DEF=$(R40_FLOW)/layout/final.def || status=1; \
	$(R40_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(R40_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(R40_MAKE) reset-x-check RESET_X_FILES=$(R40_FILES) || status=1; \
	signoff run signoff/lodos_fex_4.0_locked.toml --only lock,design,bench --out $(R40_SIGNOFF)_locked || status=1; \
	signoff run signoff/lodos_fex_4.0.toml $(SIGNOFF_FLAGS) --out $(R40_SIGNOFF) || status=1; \
	$(R40_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(R40_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(FLOW_MAKE) r40-worst-paths || status=1; \
	$(FLOW_MAKE) power-breakdown POWER_SO=$(R40_SIGNOFF) POWER_SRAMS="$(R40_SRAMS)" \
	  POWER_TITLE="Release 4.0, sign-off workload" || status=1; \
	signoff run signoff/lodos_fex_4.0_lowrate.toml --only power --out $(R40_SIGNOFF)_lowrate || status=1; \
	signoff run signoff/lodos_fex_4.0_backpressure.toml --only power --out $(R40_SIGNOFF)_backpressure || status=1; \
	$(FLOW_MAKE) r40-picture || status=1; \
	exit $$status

# CI: release 4.0's source checks (lock, design, testbench runs, coverage and
# mutants), and its flow through global placement with the placed design's
# checks, the floorplan check, equivalence and sign-off's early run
ci-r40-signoff: r21-sources
	signoff run signoff/lodos_fex_4.0.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-4.0

ci-r40-flow:
	@$(R40_MAKE) ci-flow
	@$(R40_MAKE) check-floorplan
	@$(R40_MAKE) equivalence
	@$(R40_MAKE) early EARLY_CONFIG=signoff/lodos_fex_4.0.toml


# Power estimate of a trial before routing (tools/power31.mk): the workload on
# the trial's netlist, wires estimated from placement
.PHONY: r40-power-trial
r40-power-trial:
	@$(FLOW_MAKE) power-trial POWER_CONFIG=signoff/lodos_fex_4.0_trial.toml POWER_RUN=$(R40_RUN) \
	  POWER_STAGE=$(or $(POWER_STAGE),global_route) POWER_SRAMS="$(R40_SRAMS)" \
	  POWER_TRIAL_SDC=constraints/4.0/flow.sdc POWER_TITLE="Release 4.0 trial $(R40_RUN)"
