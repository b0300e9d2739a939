# Release 2.0: the release 1.1 sources laid out afresh in the smaller outline,
# with spare cells and the block slew limit. Included by the top Makefile
# after tools/eco.mk, whose eco-sources writes the sources.
#
# The layout is the flow run "r2" ($(BUILD)/flow/r2), so every flow target
# and check runs on it with the variables of R2_MAKE.

R2_RUN       ?= r2
R2_FLOW      := $(BUILD)/flow/$(R2_RUN)
R2_VIEWS_DIR := $(BUILD)/r2/views
R2_SIGNOFF   := $(BUILD)/signoff/lodos_fex_2.0
R2_CHECK     := --release 2.0 --settings flow/settings_2.0.tcl
R2_SDC       := constraints/flow.sdc constraints/crossings.sdc constraints/slew_2.0.sdc
R2_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R2_RUN) FILE_LIST=$(ECO_SRC)/rtl/files.f \
                RELEASE_SETTINGS=flow/settings_2.0.tcl FLOORPLAN_TCL=flow/floorplan_2.0.tcl \
                FLOORPLAN_PARTS="flow/scan_swap.tcl flow/spares.tcl flow/pins.tcl flow/pdn.tcl" \
                SDC_FILES="$(R2_SDC)" \
                VIEW_SDC_func="$(VIEW_SDC_func) constraints/slew_2.0.sdc" \
                VIEW_SDC_shift="$(VIEW_SDC_shift) constraints/slew_2.0.sdc" \
                VIEWS_DIR=$(R2_VIEWS_DIR) SIGNOFF_OUT=$(R2_SIGNOFF) FLOORPLAN_STYLE=$(FLOORPLAN_STYLE) \
                EXTRACT_CONFIG="signoff/lodos_fex_2.0.toml -D run=$(R2_RUN)" \
                CHECK_FLOORPLAN_ARGS="$(R2_CHECK)"

.PHONY: r2-place r2-global-route r2-route r2-gds r2-views

r2-place: eco-sources
	@$(R2_MAKE) place

r2-global-route: eco-sources
	@$(R2_MAKE) global-route

r2-route: eco-sources
	@$(R2_MAKE) eco

r2-gds: eco-sources
	@$(R2_MAKE) gds

# The views, timed on sign-off's extraction of each corner, and the spare
# cells' places for the integrator from the final DEF
r2-views: eco-sources
	@$(R2_MAKE) views
	@$(R2_MAKE) check-floorplan PLACED_DEF=$(R2_FLOW)/layout/final.def \
	  CHECK_FLOORPLAN_ARGS="$(R2_CHECK) --spare-list $(R2_VIEWS_DIR)/lodos_fex_spares.txt"

# layout picture of the final database
.PHONY: r2-picture
r2-picture: r2-gds
	@$(R2_MAKE) picture PICTURE_STAGE=final

# Sign-off of release 2.0 under its own configuration, then the project's
# checks and reports on its final layout, as for the earlier releases
.PHONY: r2-signoff
r2-signoff: r2-views
	@status=0; \
	$(R2_MAKE) check-floorplan PLACED_DEF=$(R2_FLOW)/layout/final.def || status=1; \
	$(R2_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(R2_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(R2_MAKE) reset-x-check RESET_X_FILES=$(ECO_SRC)/rtl/files.f || status=1; \
	signoff run signoff/lodos_fex_2.0.toml $(SIGNOFF_FLAGS) --out $(R2_SIGNOFF) || status=1; \
	$(R2_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(R2_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(R2_MAKE) worst-paths || status=1; \
	$(FLOW_MAKE) r2-picture || status=1; \
	exit $$status

# CI: release 2.0's lock and design checks, and its flow through global
# placement with the placed design's checks and the floorplan check
.PHONY: ci-r2-signoff ci-r2-flow
ci-r2-signoff: eco-sources
	signoff run signoff/lodos_fex_2.0.toml --only lock,design --out $(BUILD)/ci/signoff-2.0

ci-r2-flow: eco-sources
	@$(R2_MAKE) ci-flow
	@$(R2_MAKE) check-floorplan

# Floorplan trials at the 2.0 outline, each to global route in a run of its
# own (r2-STYLE), with its layout picture and congestion map
R2_STYLES := open_stack stack columns
.PHONY: r2-trials $(addprefix r2-trial-,$(R2_STYLES))
r2-trials: $(addprefix r2-trial-,$(R2_STYLES))

$(addprefix r2-trial-,$(R2_STYLES)): r2-trial-%: eco-sources
	@$(R2_MAKE) FLOW_RUN=r2-$* FLOORPLAN_STYLE=$* global-route
	@$(FLOW_MAKE) picture FLOW_RUN=r2-$* PICTURE_STAGE=global_route
	@$(PYTHON) scripts/congestion_map.py --def $(BUILD)/flow/r2-$*/layout/global_route.def \
	  --report $(BUILD)/flow/r2-$*/reports/congestion_repaired.rpt -o $(BUILD)/flow/r2-$*/reports/congestion.png
