# Release 3.0: the 160 MHz speed grade of release 2.1, laid out afresh in
# release 2.0's outline and pins. Included by the top Makefile after
# tools/release21.mk.
#
# The sources are the plain files of rtl/3.0, the constraints those of
# constraints/3.0 (clk at 6.25 ns), the settings flow/settings_3.0.tcl. The
# layout is the flow run "r3" ($(BUILD)/flow/r3), so every flow target and
# check runs on it with the variables of R3_MAKE.

R3_RUN       ?= r3
R3_FLOW      := $(BUILD)/flow/$(R3_RUN)
R3_VIEWS_DIR := $(BUILD)/r3/views
R3_SIGNOFF   := $(BUILD)/signoff/lodos_fex_3.0
R3_FILES     := rtl/3.0/files.f
R3_SETTINGS  := flow/settings_3.0.tcl
R3_FLOORPLAN := flow/floorplan_2.0.tcl
R3_CHECK     := --release 3.0 --settings $(R3_SETTINGS)
R3_STALL_NETS := stall stall_extractor stall_packer
R3_SDC       := constraints/3.0/flow.sdc constraints/3.0/crossings.sdc constraints/3.0/slew.sdc
R3_VIEW_SDC_func  := constraints/3.0/func.sdc constraints/3.0/crossings.sdc constraints/3.0/lockup.sdc \
                     constraints/3.0/slew.sdc
R3_VIEW_SDC_shift := constraints/shift.sdc constraints/3.0/crossings.sdc constraints/3.0/slew.sdc
R3_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R3_RUN) FILE_LIST=$(R3_FILES) \
                RELEASE_SETTINGS=$(R3_SETTINGS) FLOORPLAN_TCL=$(R3_FLOORPLAN) \
                FLOORPLAN_PARTS="flow/scan_swap.tcl flow/spares.tcl flow/pins.tcl flow/pdn.tcl" \
                SDC_FILES="$(R3_SDC)" SYNTH_SDC_FILES="$(R3_SDC)" \
                SCAN_SDC_FILES=constraints/3.0/lockup.sdc STALL_NETS="$(R3_STALL_NETS)" \
                VIEW_SDC_func="$(R3_VIEW_SDC_func)" VIEW_SDC_shift="$(R3_VIEW_SDC_shift)" \
                VIEWS_DIR=$(R3_VIEWS_DIR) SIGNOFF_OUT=$(R3_SIGNOFF) FLOORPLAN_STYLE=$(FLOORPLAN_STYLE) \
                EXTRACT_CONFIG="signoff/lodos_fex_3.0.toml -D run=$(R3_RUN)" \
                CHECK_FLOORPLAN_ARGS="$(R3_CHECK)"

.PHONY: r3-synth r3-place r3-global-route r3-route r3-gds r3-views r3-picture

r3-synth:
	@$(R3_MAKE) synth

r3-place:
	@$(R3_MAKE) place

# global route with the layout picture and the congestion map
r3-global-route:
	@$(R3_MAKE) global-route
	@$(FLOW_MAKE) picture FLOW_RUN=$(R3_RUN) PICTURE_STAGE=global_route
	@$(PYTHON) scripts/congestion_map.py --def $(R3_FLOW)/layout/global_route.def \
	  --report $(R3_FLOW)/reports/congestion_repaired.rpt -o $(R3_FLOW)/reports/congestion.png

r3-route:
	@$(R3_MAKE) eco

r3-gds:
	@$(R3_MAKE) gds

# the models timed on sign-off's extraction of each corner
r3-views:
	@$(R3_MAKE) views
	@$(R3_MAKE) check-floorplan PLACED_DEF=$(R3_FLOW)/layout/final.def \
	  CHECK_FLOORPLAN_ARGS="$(R3_CHECK) --spare-list $(R3_VIEWS_DIR)/lodos_fex_spares.txt"

r3-picture: r3-gds
	@$(R3_MAKE) picture PICTURE_STAGE=final

# worst paths by class of a trial at global route
.PHONY: r3-trial-paths
r3-trial-paths:
	@$(R3_MAKE) trial-paths

# The release 3.0 GDS must be rebuilt as its release run recorded it
.PHONY: r3-gds-check
r3-gds-check: r3-gds
	@sha256sum --quiet -c eco/3.0_gds.sha256 \
	  || { echo "r3: the release 3.0 GDS was not rebuilt as recorded in eco/3.0_gds.sha256"; exit 1; }
	@echo "r3: release 3.0 GDS matches its record"

# The 3.0 LEF keeps release 2.0's size and every pin shape, supply pins included
.PHONY: r3-lef-check
r3-lef-check:
	$(PYTHON) scripts/compare_lef.py views/2.0/lodos_fex.lef $(R3_VIEWS_DIR)/lodos_fex.lef

# Sign-off of release 3.0 under its own configuration, then the project's
# checks and reports on its final layout, as for the earlier releases
.PHONY: r3-signoff ci-r3-signoff ci-r3-flow
r3-signoff: r21-sources r3-views
	@status=0; \
	$(FLOW_MAKE) r3-gds-check || status=1; \
	$(FLOW_MAKE) r3-lef-check || status=1; \
	$(FLOW_MAKE) bench-apb-hold BENCH30_RTL_FILES=$(R3_FILES) BENCH30_DIR=$(BUILD)/tb30-r3 || status=1; \
	$(FLOW_MAKE) lockstep-3.0 || status=1; \
	$(R3_MAKE) check-floorplan PLACED_DEF=$(R3_FLOW)/layout/final.def || status=1; \
	$(R3_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(R3_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(R3_MAKE) reset-x-check RESET_X_FILES=$(R3_FILES) || status=1; \
	signoff run signoff/lodos_fex_3.0.toml $(SIGNOFF_FLAGS) --out $(R3_SIGNOFF) || status=1; \
	$(R3_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(R3_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(R3_MAKE) worst-paths || status=1; \
	$(FLOW_MAKE) r3-picture || status=1; \
	exit $$status

# CI: release 3.0's source checks (lock, design, testbench runs, coverage and
# mutants), and its flow through global placement with the placed design's
# checks, the floorplan check, equivalence and sign-off's early run
ci-r3-signoff: r21-sources
	signoff run signoff/lodos_fex_3.0.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-3.0

ci-r3-flow:
	@$(R3_MAKE) ci-flow
	@$(R3_MAKE) check-floorplan
	@$(R3_MAKE) equivalence
	@$(R3_MAKE) early EARLY_CONFIG=signoff/lodos_fex_3.0.toml
