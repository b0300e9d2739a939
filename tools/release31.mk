# Release 3.1: the power recovery of release 3.0, laid out afresh in release
# 3.0's outline and pins. Included by the top Makefile after
# tools/release30.mk.
#
# The sources are the plain files of rtl/3.1, the constraints those of
# constraints/3.1, the settings flow/settings_3.1.tcl. The layout is the flow
# run "r31" ($(BUILD)/flow/r31), so every flow target and check runs on it
# with the variables of R31_MAKE.

R31_RUN       ?= r31
R31_FLOW      := $(BUILD)/flow/$(R31_RUN)
R31_VIEWS_DIR := $(BUILD)/r31/views
R31_SIGNOFF   := $(BUILD)/signoff/lodos_fex_3.1
R31_FILES     := rtl/3.1/files.f
R31_SETTINGS  := flow/settings_3.1.tcl
R31_FLOORPLAN := flow/floorplan_2.0.tcl
R31_CHECK     := --release 3.1 --settings $(R31_SETTINGS)
R31_SDC       := constraints/3.1/flow.sdc constraints/3.1/crossings.sdc constraints/3.1/slew.sdc
R31_VIEW_SDC_func  := constraints/3.1/func.sdc constraints/3.1/crossings.sdc constraints/3.1/lockup.sdc \
                      constraints/3.1/slew.sdc
R31_VIEW_SDC_shift := constraints/shift.sdc constraints/3.1/crossings.sdc constraints/3.1/slew.sdc
R31_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R31_RUN) FILE_LIST=$(R31_FILES) \
                 RELEASE_SETTINGS=$(R31_SETTINGS) FLOORPLAN_TCL=$(R31_FLOORPLAN) \
                 FLOORPLAN_PARTS="flow/scan_swap.tcl flow/spares.tcl flow/pins.tcl flow/pdn.tcl" \
                 SDC_FILES="$(R31_SDC)" SYNTH_SDC_FILES="$(R31_SDC)" \
                 SCAN_SDC_FILES=constraints/3.1/lockup.sdc STALL_NETS="$(R3_STALL_NETS)" \
                 VIEW_SDC_func="$(R31_VIEW_SDC_func)" VIEW_SDC_shift="$(R31_VIEW_SDC_shift)" \
                 VIEWS_DIR=$(R31_VIEWS_DIR) SIGNOFF_OUT=$(R31_SIGNOFF) FLOORPLAN_STYLE=$(FLOORPLAN_STYLE) \
                 EXTRACT_CONFIG="signoff/lodos_fex_3.1.toml -D run=$(R31_RUN)" \
                 CHECK_FLOORPLAN_ARGS="$(R31_CHECK)"

.PHONY: r31-synth r31-place r31-clock-tree r31-global-route r31-route r31-gds r31-views r31-picture

r31-synth:
	@$(R31_MAKE) synth

r31-place:
	@$(R31_MAKE) place

r31-clock-tree:
	@$(R31_MAKE) clock-tree

# global route with the layout picture and the congestion map
r31-global-route:
	@$(R31_MAKE) global-route
	@$(FLOW_MAKE) picture FLOW_RUN=$(R31_RUN) PICTURE_STAGE=global_route
	@$(PYTHON) scripts/congestion_map.py --def $(R31_FLOW)/layout/global_route.def \
	  --report $(R31_FLOW)/reports/congestion_repaired.rpt -o $(R31_FLOW)/reports/congestion.png

r31-route:
	@$(R31_MAKE) eco

r31-gds:
	@$(R31_MAKE) gds

# the models timed on sign-off's extraction of each corner
r31-views:
	@$(R31_MAKE) views
	@$(R31_MAKE) check-floorplan PLACED_DEF=$(R31_FLOW)/layout/final.def \
	  CHECK_FLOORPLAN_ARGS="$(R31_CHECK) --spare-list $(R31_VIEWS_DIR)/lodos_fex_spares.txt"

r31-picture: r31-gds
	@$(R31_MAKE) picture PICTURE_STAGE=final

# worst paths by class of a trial at global route
.PHONY: r31-trial-paths
r31-trial-paths:
	@$(R31_MAKE) trial-paths

# Worst paths by class of run r31's final layout, on sign-off's extraction
# and release 3.1's sign-off SDCs, with release 4.0's columns left open
.PHONY: r31-worst-paths
r31-worst-paths:
	@$(R31_MAKE) worst-paths-table PATHS_OUT=$(BUILD)/r31/paths PATHS_RELEASE=3.1 \
	  PATHS_TABLE_ARGS="--pending 4.0"

# The release 3.1 GDS must be rebuilt as run r31 made it, whose layout the
# sign-off's decks checked with the kit's extra rules
.PHONY: r31-gds-check
r31-gds-check: r31-gds
	@sha256sum --quiet -c eco/3.1_gds.sha256 \
	  || { echo "r31: the release 3.1 GDS was not rebuilt as recorded in eco/3.1_gds.sha256"; exit 1; }
	@echo "r31: release 3.1 GDS matches its record"

# The 3.1 LEF keeps release 3.0's size and every pin shape, supply pins included
.PHONY: r31-lef-check
r31-lef-check:
	$(PYTHON) scripts/compare_lef.py views/3.0/lodos_fex.lef $(R31_VIEWS_DIR)/lodos_fex.lef

# The port-timing table of the release 3.1 models, whose input hold margins
# must all be 0 or more
.PHONY: r31-port-timing
r31-port-timing:
	$(PYTHON) scripts/port_timing.py --period 6.25 --slow $(R31_VIEWS_DIR)/lodos_fex_func_slow.lib \
	  --fast $(R31_VIEWS_DIR)/lodos_fex_func_fast.lib --build "run $(R31_RUN)" --require-hold

# Sign-off of release 3.1 under its own configuration, then the project's
# checks and reports on its final layout, as for the earlier releases, and
# the power breakdown of its sign-off and of the low-rate workload
.PHONY: r31-signoff ci-r31-signoff ci-r31-flow
r31-signoff: r21-sources r31-views
	@status=0; \
	$(FLOW_MAKE) r31-gds-check || status=1; \
	$(FLOW_MAKE) r31-lef-check || status=1; \
	$(FLOW_MAKE) r31-port-timing || status=1; \
	$(FLOW_MAKE) bench-apb-hold BENCH30_RTL_FILES=$(R31_FILES) BENCH30_DIR=$(BUILD)/tb30-r31 || status=1; \
	$(FLOW_MAKE) lockstep-3.1 || status=1; \
	$(FLOW_MAKE) counters-3.1 || status=1; \
	$(R31_MAKE) ci-flow || status=1; \
	$(R31_MAKE) equivalence || status=1; \
	$(FLOW_MAKE) r31-rtl-equivalence || status=1; \
	$(R31_MAKE) check-floorplan PLACED_DEF=$(R31_FLOW)/layout/final.def || status=1; \
	$(R31_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(R31_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(R31_MAKE) reset-x-check RESET_X_FILES=$(R31_FILES) || status=1; \
	signoff run signoff/lodos_fex_3.1.toml $(SIGNOFF_FLAGS) --out $(R31_SIGNOFF) || status=1; \
	$(R31_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(R31_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(R31_MAKE) worst-paths || status=1; \
	$(FLOW_MAKE) r31-worst-paths || status=1; \
	$(FLOW_MAKE) power-breakdown POWER_SO=$(R31_SIGNOFF) POWER_TITLE="Release 3.1, sign-off workload" || status=1; \
	signoff run signoff/lodos_fex_3.1_lowrate.toml --only power --out $(R31_SIGNOFF)_lowrate || status=1; \
	$(FLOW_MAKE) power-breakdown POWER_SO=$(R31_SIGNOFF)_lowrate POWER_TITLE="Release 3.1, low-rate workload" || status=1; \
	$(FLOW_MAKE) r31-picture || status=1; \
	exit $$status

# CI: release 3.1's source checks (lock, design, testbench runs, coverage and
# mutants), and its flow through global placement with the placed design's
# checks, the floorplan check, equivalence and sign-off's early run
ci-r31-signoff: r21-sources
	signoff run signoff/lodos_fex_3.1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff-3.1

ci-r31-flow:
	@$(R31_MAKE) ci-flow
	@$(R31_MAKE) check-floorplan
	@$(R31_MAKE) equivalence
	@$(R31_MAKE) early EARLY_CONFIG=signoff/lodos_fex_3.1.toml

# Release 3.1's placed netlist (as make ci-r31-flow leaves it) against
# release 3.0's RTL, read by the synthesis tool's reference reader, with
# scan_en held at 0 and scan_out taken off. With the equivalence of that
# netlist and release 3.1's own RTL (make ci-r31-flow), this ties release
# 3.1's RTL to release 3.0's: the counters' gates change no register's value.
R31_EQ_DIR := $(BUILD)/eq-3.0-3.1
.PHONY: r31-rtl-equivalence
r31-rtl-equivalence:
	@test -f $(R31_FLOW)/layout/global_place.v || { echo "r31-rtl-equivalence: run make ci-r31-flow first"; exit 1; }
	@rm -rf $(R31_EQ_DIR) && mkdir -p $(R31_EQ_DIR)/in
	$(call logged,timeout 1800 gatesyn ref --top lodos_fex $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(R31_EQ_DIR)/in/reference.v -f $(R3_FILES),$(R31_EQ_DIR)/ref.log)
	@$(PYTHON) scripts/drop_ports.py $(R31_FLOW)/layout/global_place.v scan_out $(R31_EQ_DIR)/in/netlist.v
	@sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" -e "/^hints:/d" \
	  tools/eqcheck.yaml > $(R31_EQ_DIR)/job.yaml
	@cd $$(realpath $(R31_EQ_DIR)) && timeout 2000 eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "r31-rtl-equivalence: exit $$status (only 0 passes), log $(R31_EQ_DIR)/eqcheck.log"; exit 1; fi
