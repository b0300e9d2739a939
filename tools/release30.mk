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
R3_SDC       := constraints/3.0/flow.sdc constraints/3.0/crossings.sdc constraints/3.0/slew.sdc
R3_VIEW_SDC_func  := constraints/3.0/func.sdc constraints/3.0/crossings.sdc constraints/3.0/lockup.sdc \
                     constraints/3.0/slew.sdc
R3_VIEW_SDC_shift := constraints/shift.sdc constraints/3.0/crossings.sdc constraints/3.0/slew.sdc
R3_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R3_RUN) FILE_LIST=$(R3_FILES) \
                RELEASE_SETTINGS=$(R3_SETTINGS) FLOORPLAN_TCL=$(R3_FLOORPLAN) \
                FLOORPLAN_PARTS="flow/scan_swap.tcl flow/spares.tcl flow/pins.tcl flow/pdn.tcl" \
                SDC_FILES="$(R3_SDC)" SYNTH_SDC_FILES="$(R3_SDC)" \
                SCAN_SDC_FILES=constraints/3.0/lockup.sdc \
                VIEW_SDC_func="$(R3_VIEW_SDC_func)" VIEW_SDC_shift="$(R3_VIEW_SDC_shift)" \
                VIEWS_DIR=$(R3_VIEWS_DIR) SIGNOFF_OUT=$(R3_SIGNOFF) FLOORPLAN_STYLE=$(FLOORPLAN_STYLE) \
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
