# Synthesis and layout of lodos_fex, included by the top Makefile
# (gatesyn for synthesis, laypnr for layout, eqcheck for equivalence; pictures
# come from OpenROAD).
#
# Each run has its own folder, $(BUILD)/flow/$(FLOW_RUN). A stage reruns only
# when the content of its inputs has changed (scripts/if_changed.py).

FLOW_RUN   ?= main
FLOW_DIR   := $(BUILD)/flow/$(FLOW_RUN)
SYNTH_DIR  := $(FLOW_DIR)/synth
LAYOUT_DIR := $(FLOW_DIR)/layout
REPORT_DIR := $(FLOW_DIR)/reports
STAMPS     := $(FLOW_DIR)/stamps

FILE_LIST  ?= rtl/files.f

# While exploring only: a MAX_WINDOW for synthesis, in place of the RTL default
MAX_WINDOW ?=
SYNTH_PARAMETERS := $(if $(MAX_WINDOW),MAX_WINDOW=$(MAX_WINDOW))

PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# the SRAM macros of the release (release 4.0 names its own)
SRAM_CELLS_DEFAULT := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_CELLS ?= $(SRAM_CELLS_DEFAULT)
SLOW_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach cell,$(SRAM_CELLS),$(SRAM_LIBS)/$(cell)_slow_1p08V_125C.lib)

SDC_FILES      := constraints/flow.sdc constraints/crossings.sdc
# synthesis reads constraints/flow.sdc and crossings.sdc unless a release names its own
SYNTH_SDC_FILES ?=
# the stall's nets, which synthesis keeps by name and the broadcast report traces
STALL_NETS ?=
SCAN_SDC_FILES := constraints/lockup.sdc
# A release's own settings file, read after flow/settings.tcl
RELEASE_SETTINGS ?=
FLOW_COMMON    := flow/settings.tcl flow/common.tcl $(RELEASE_SETTINGS)
FLOORPLAN_TCL  ?= flow/floorplan.tcl

PYTHON_EXE ?= python3
IF_CHANGED := $(PYTHON) scripts/if_changed.py
FLOW_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LAYPNR     := timeout 3600 laypnr -exit
LAYOUT_ENV := RESULTS_DIR=$(abspath $(LAYOUT_DIR)) REPORTS_DIR=$(abspath $(REPORT_DIR)) \
              LAYOUT_HOOKS=$(abspath tools/laypnr_hooks.tcl) \
              NETLIST=$(abspath $(SYNTH_DIR))/lodos_fex.v \
              SDC_FILES="$(abspath $(SDC_FILES))" SCAN_SDC_FILES="$(abspath $(SCAN_SDC_FILES))" \
              RELEASE_SETTINGS=$(if $(RELEASE_SETTINGS),$(abspath $(RELEASE_SETTINGS))) \
              $(if $(FLOORPLAN_STYLE),FLOORPLAN_STYLE=$(FLOORPLAN_STYLE)) \
              $(if $(STALL_NETS),STALL_NETS="$(STALL_NETS)")

# Run one step with its log; on failure show the log's end.
define logged
	@mkdir -p $(dir $(2))
	@echo "$(1) -> $(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: $(1) (log $(2))"; exit 1; }
endef

.PHONY: synth floorplan global-place place ci-flow equivalence early check-floorplan broadcast-report picture
.PHONY: clock-tree global-route route eco gds clock-tree-report views signoff

synth:
	@mkdir -p $(SYNTH_DIR) $(REPORT_DIR) $(STAMPS)
	@$(IF_CHANGED) $(STAMPS)/synth --file-list $(FILE_LIST) --input tools/synth.tcl \
	  $(addprefix --input ,$(SDC_FILES) $(SYNTH_SDC_FILES)) --value "$(SYNTH_PARAMETERS) $(STALL_NETS)$(if $(filter-out $(SRAM_CELLS_DEFAULT),$(SRAM_CELLS)), $(SRAM_CELLS))" --output $(SYNTH_DIR)/lodos_fex.v -- \
	  $(FLOW_MAKE) synth-run
	@$(PYTHON) scripts/unit_counts.py $(SYNTH_DIR)/lodos_fex.v $(SLOW_LIBS) -o $(REPORT_DIR)/units.txt > /dev/null

.PHONY: synth-run
synth-run:
	$(call logged,env SYNTH_SDC_FILES="$(SYNTH_SDC_FILES)" STALL_NETS="$(STALL_NETS)" SRAM_CELLS="$(SRAM_CELLS)" timeout 1800 gatesyn tools/synth.tcl $(SYNTH_DIR) $(FILE_LIST) $(SYNTH_PARAMETERS),$(SYNTH_DIR)/synth.log)

FLOORPLAN_PARTS ?= flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
floorplan: synth
	@$(IF_CHANGED) $(STAMPS)/floorplan --input $(SYNTH_DIR)/lodos_fex.v $(addprefix --input ,$(FLOW_COMMON) $(SDC_FILES)) \
	  --input $(FLOORPLAN_TCL) $(addprefix --input ,$(FLOORPLAN_PARTS)) \
	  --output $(LAYOUT_DIR)/floorplan.odb -- \
	  $(FLOW_MAKE) layout-step STEP=floorplan SCRIPT=$(FLOORPLAN_TCL)

global-place: floorplan
	@$(IF_CHANGED) $(STAMPS)/global_place --input $(LAYOUT_DIR)/floorplan.odb \
	  $(addprefix --input ,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_SDC_FILES)) \
	  --input flow/global_place.tcl --input flow/scan_stitch.tcl --output $(LAYOUT_DIR)/global_place.odb -- \
	  $(FLOW_MAKE) layout-step STEP=global_place

place: global-place
	@$(IF_CHANGED) $(STAMPS)/detail_place --input $(LAYOUT_DIR)/global_place.odb \
	  $(addprefix --input ,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_SDC_FILES)) \
	  --input flow/detail_place.tcl --input flow/report_timing.tcl --output $(LAYOUT_DIR)/placed.odb -- \
	  $(FLOW_MAKE) layout-step STEP=detail_place
	$(call logged,env $(LAYOUT_ENV) STAGE=placed $(LAYPNR) flow/report_timing.tcl,$(LAYOUT_DIR)/report_timing.log)
	$(call logged,env $(LAYOUT_ENV) STAGE=placed $(LAYPNR) flow/checks.tcl,$(LAYOUT_DIR)/checks_placed.log)
	@cat $(REPORT_DIR)/timing_placed.txt

# Clock tree and repair behind it, global route, detailed route, ECO
LAYOUT_STAGE_INPUTS = $(addprefix --input ,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_SDC_FILES))

clock-tree: place
	@$(IF_CHANGED) $(STAMPS)/clock_tree --input $(LAYOUT_DIR)/placed.odb $(LAYOUT_STAGE_INPUTS) \
	  --input flow/clock_tree.tcl --input tools/laypnr_hooks.tcl --output $(LAYOUT_DIR)/clock_tree.odb -- \
	  $(FLOW_MAKE) layout-step STEP=clock_tree

global-route: clock-tree
	@$(IF_CHANGED) $(STAMPS)/global_route --input $(LAYOUT_DIR)/clock_tree.odb $(LAYOUT_STAGE_INPUTS) \
	  --input flow/global_route.tcl --output $(LAYOUT_DIR)/global_route.odb -- \
	  $(FLOW_MAKE) layout-step STEP=global_route
	@cat $(REPORT_DIR)/global_route.txt

route: global-route
	@$(IF_CHANGED) $(STAMPS)/detail_route --input $(LAYOUT_DIR)/global_route.odb $(LAYOUT_STAGE_INPUTS) \
	  --input flow/detail_route.tcl --output $(LAYOUT_DIR)/routed.odb -- \
	  $(FLOW_MAKE) layout-step STEP=detail_route
	@cat $(REPORT_DIR)/routed.txt

eco: route
	@$(IF_CHANGED) $(STAMPS)/eco --input $(LAYOUT_DIR)/routed.odb --input $(LAYOUT_DIR)/routed.spef $(LAYOUT_STAGE_INPUTS) \
	  --input flow/eco.tcl --output $(LAYOUT_DIR)/final.odb -- \
	  $(FLOW_MAKE) layout-step STEP=eco
	@cat $(REPORT_DIR)/eco.txt

# GDS of the final DEF, merged in KLayout with the kit's cell and SRAM views
GDS_FILES := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(PLATFORM)/gds/$(cell).gds)
LEF_FILES  := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(foreach cell,$(SRAM_CELLS),$(PLATFORM)/lef/$(cell).lef)
gds: eco
	@$(IF_CHANGED) $(STAMPS)/gds --input $(LAYOUT_DIR)/final.def --input flow/stream_gds.py \
	  --output $(LAYOUT_DIR)/final.gds -- \
	  $(FLOW_MAKE) gds-run

.PHONY: gds-run
gds-run:
	$(call logged,timeout 1800 $(PYTHON_EXE) flow/stream_gds.py --def $(LAYOUT_DIR)/final.def --top lodos_fex \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map $(addprefix --lef ,$(LEF_FILES)) \
	  $(addprefix --gds ,$(GDS_FILES)) --allow-empty RM_IHPSG13_1P_BITKIT_ -o $(LAYOUT_DIR)/final.gds,$(LAYOUT_DIR)/gds.log)

# The clock-tree and broadcast reports time the final layout at each corner on
# sign-off's own extraction of that corner, the one the views were made from
# (views-extract). REPORT_OUT and REPORT_LOGS send their files elsewhere.
FINAL_SPEF_SLOW ?= $(EXTRACT_DIR)/parasitics/slow_1p08V_125C.spef
FINAL_SPEF_FAST ?= $(EXTRACT_DIR)/parasitics/fast_1p32V_m40C.spef
REPORT_OUT      ?= $(REPORT_DIR)
REPORT_LOGS     ?= $(LAYOUT_DIR)
REPORT_ENV       = $(LAYOUT_ENV) REPORTS_DIR=$(abspath $(REPORT_OUT))

# insertion delay and skew over every register, at each corner
TREE_STAGE ?= final
clock-tree-report:
	$(call logged,env $(REPORT_ENV) STAGE=$(TREE_STAGE) CORNER=slow SPEF=$(if $(filter final,$(TREE_STAGE)),$(abspath $(FINAL_SPEF_SLOW))) \
	  $(LAYPNR) scripts/report_clock_tree.tcl,$(REPORT_LOGS)/clock_tree_report_slow.log)
	$(call logged,env $(REPORT_ENV) STAGE=$(TREE_STAGE) CORNER=fast SPEF=$(if $(filter final,$(TREE_STAGE)),$(abspath $(FINAL_SPEF_FAST))) \
	  $(LAYPNR) scripts/report_clock_tree.tcl,$(REPORT_LOGS)/clock_tree_report_fast.log)
	@cat $(REPORT_OUT)/clock_tree_$(TREE_STAGE)_slow.txt $(REPORT_OUT)/clock_tree_$(TREE_STAGE)_fast.txt

# Hand-off views in both modes, each mode and corner's timing model in a
# session of its own
VIEWS_DIR      := $(BUILD)/views
VIEW_LOGS      ?= $(LAYOUT_DIR)
VIEW_SDC_func  := constraints/func.sdc constraints/crossings.sdc constraints/lockup.sdc
VIEW_SDC_shift := constraints/shift.sdc constraints/crossings.sdc
VIEW_SPEF_slow  = $(FINAL_SPEF_SLOW)
VIEW_SPEF_fast  = $(FINAL_SPEF_FAST)
VIEW_ENV        = $(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEW_SESSION    = env $(VIEW_ENV) MODE=$(1) CORNER=$(2) VIEW_SPEF=$(if $(VIEW_SPEF_$(2)),$(abspath $(VIEW_SPEF_$(2)))) \
                  VIEW_SDC_FILES="$(abspath $(VIEW_SDC_$(1)))" $(LAYPNR) flow/views.tcl

# The slow and fast models are timed on sign-off's extraction of the final
# layout at that corner, not on the flow's nominal final.spef.
views: gds
	@$(FLOW_MAKE) views-extract
	@$(FLOW_MAKE) views-run

# Sign-off's parasitics alone, of the release's final layout (EXTRACT_CONFIG
# names its configuration), into a folder of its own
EXTRACT_CONFIG ?= signoff/lodos_fex.toml -D run=$(FLOW_RUN)
EXTRACT_DIR    ?= $(BUILD)/extract/$(FLOW_RUN)
EXTRACT_CORES  := 4
.PHONY: views-extract
views-extract:
	@mkdir -p $(dir $(abspath $(EXTRACT_DIR)))
	$(call logged,signoff run $(EXTRACT_CONFIG) -j $(EXTRACT_CORES) --only parasitics --out $(EXTRACT_DIR),$(VIEW_LOGS)/extract.log)
	@for spef in $(FINAL_SPEF_SLOW) $(FINAL_SPEF_FAST); do \
	  test -s $$spef || { echo "views-extract: sign-off left no $$spef"; exit 1; }; \
	done

.PHONY: views-run
views-run:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	$(call logged,$(call VIEW_SESSION,func,slow),$(VIEW_LOGS)/views_func_slow.log)
	$(call logged,$(call VIEW_SESSION,func,fast),$(VIEW_LOGS)/views_func_fast.log)
	$(call logged,$(call VIEW_SESSION,shift,slow),$(VIEW_LOGS)/views_shift_slow.log)
	$(call logged,$(call VIEW_SESSION,shift,fast),$(VIEW_LOGS)/views_shift_fast.log)
	@cp $(FINAL_SPEF_SLOW) $(VIEWS_DIR)/lodos_fex_slow.spef
	@cp $(FINAL_SPEF_FAST) $(VIEWS_DIR)/lodos_fex_fast.spef
	@cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/lodos_fex.gds
	@ls $(VIEWS_DIR)

# A views session without its corner's extraction must stop before it writes
# anything. It writes into a scratch folder, so that a session that goes on
# anyway cannot replace the real views.
VIEWS_SPEF_CHECK := $(BUILD)/views-spef-check
.PHONY: views-spef-check
views-spef-check: override VIEWS_DIR := $(VIEWS_SPEF_CHECK)
views-spef-check: override VIEW_SPEF_slow :=
views-spef-check:
	@rm -rf $(VIEWS_SPEF_CHECK) && mkdir -p $(VIEWS_SPEF_CHECK)
	@echo "views session func slow without VIEW_SPEF -> $(VIEWS_SPEF_CHECK)/session.log"
	@if $(call VIEW_SESSION,func,slow) > $(VIEWS_SPEF_CHECK)/session.log 2>&1; then \
	  echo "views-spef-check FAIL: the session ran to its end without the slow corner's extraction"; exit 1; \
	fi
	@grep "views: no extraction of the slow corner" $(VIEWS_SPEF_CHECK)/session.log \
	  || { tail -20 $(VIEWS_SPEF_CHECK)/session.log; echo "views-spef-check FAIL: the session stopped for another reason"; exit 1; }
	@test ! -e $(VIEWS_SPEF_CHECK)/lodos_fex_func_slow.lib \
	  || { echo "views-spef-check FAIL: a model was written"; exit 1; }
	@echo "views-spef-check PASS: the session refused the slow corner without its extraction"

# Every release: the whole build of release 1.0 from synthesis to views, then
# the sign-off command and the project's own checks on its final layout, and
# the same for the ECO of release 1.1 (tools/eco.mk), for release 2.0
# (tools/release2.mk), for its ECO, release 2.1 (tools/release21.mk), for
# release 3.0 (tools/release30.mk) and for release 3.1 (tools/release31.mk).
# Every part runs; the target fails if any of them did. The views take each
# corner's SPEF from sign-off's own extraction, made just before them. The
# clock-tree and broadcast reports read the same files.
#
# Four lanes run side by side, each release after the one it is built
# from: 1.0 then 1.1, 2.0 then 2.1, 3.0 then 3.1, and 4.0. Each lane writes its own
# log under $(BUILD)/signoff-logs, printed when all are done. Every stage
# runs at a fixed thread count, so the results do not depend on the lanes.
SIGNOFF_OUT   := $(BUILD)/signoff/lodos_fex
SIGNOFF_FLAGS ?=
SIGNOFF_LANES := released-signoff:eco-signoff r2-signoff:r21-signoff r3-signoff:r31-signoff r40-signoff
SIGNOFF_LOGS  := $(BUILD)/signoff-logs
.PHONY: released-signoff
signoff: eco-sources r21-sources
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	for lane in $(SIGNOFF_LANES); do \
	  ( status=0; \
	    for step in $${lane//:/ }; do \
	      echo "== $$step"; \
	      $(FLOW_MAKE) $$step SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || { status=1; echo "== $$step FAILED"; }; \
	    done > $(SIGNOFF_LOGS)/$${lane%%:*}.log 2>&1; \
	    echo $$status > $(SIGNOFF_LOGS)/$${lane%%:*}.status ) & \
	done; wait; \
	status=0; \
	for lane in $(SIGNOFF_LANES); do \
	  cat $(SIGNOFF_LOGS)/$${lane%%:*}.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$${lane%%:*}.status 2> /dev/null)" = 0 ] || status=1; \
	done; \
	grep -h -E "^SIGNOFF (PASS|FAIL|OPEN|ERROR)|^== .* FAILED" $(SIGNOFF_LOGS)/*.log; \
	exit $$status

.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-3.0 signoff-3.1 signoff-4.0
signoff-1.0: released-signoff
signoff-1.1: eco-signoff
signoff-2.0: r2-signoff
signoff-2.1: r21-signoff
signoff-3.0: r3-signoff
signoff-3.1: r31-signoff
signoff-4.0: r40-signoff

released-signoff: views
	@status=0; \
	$(FLOW_MAKE) check-floorplan PLACED_DEF=$(LAYOUT_DIR)/final.def || status=1; \
	$(FLOW_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(FLOW_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(FLOW_MAKE) reset-x-check || status=1; \
	signoff run signoff/lodos_fex.toml -D run=$(FLOW_RUN) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(FLOW_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(FLOW_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(FLOW_MAKE) worst-paths || status=1; \
	exit $$status

.PHONY: layout-step
layout-step:
	$(call logged,env $(LAYOUT_ENV) $(LAYPNR) $(or $(SCRIPT),flow/$(STEP).tcl),$(LAYOUT_DIR)/$(STEP).log)

# CI: synthesis through global placement, then the placed design's checks
ci-flow: global-place
	$(call logged,env $(LAYOUT_ENV) STAGE=global_place $(LAYPNR) flow/checks.tcl,$(LAYOUT_DIR)/checks_global_place.log)
	@cat $(REPORT_DIR)/checks_global_place.txt

# Equivalence of the last netlist of ci-flow with the RTL, in functional mode.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
EQ_DIR := $(FLOW_DIR)/eqcheck
equivalence:
	@test -f $(LAYOUT_DIR)/global_place.v || { echo "eqcheck: run make ci-flow first"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call logged,timeout 1800 gatesyn ref --top lodos_fex $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  $(if $(SYNTH_PARAMETERS),-G $(SYNTH_PARAMETERS)) -o $(EQ_DIR)/in/reference.v -f $(FILE_LIST),$(EQ_DIR)/ref.log)
	@$(PYTHON) scripts/drop_ports.py $(LAYOUT_DIR)/global_place.v scan_out $(EQ_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && timeout 2000 eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status (only 0 passes), log $(EQ_DIR)/eqcheck.log"; exit 1; fi

# sign-off's early run on the DEF that ci-flow placed
EARLY_DEF ?= $(LAYOUT_DIR)/global_place.def
EARLY_CONFIG ?= signoff/lodos_fex.toml
early:
	@test -f $(EARLY_DEF) || { echo "early: no $(EARLY_DEF); run make ci-flow first"; exit 1; }
	signoff run $(EARLY_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff-early$(if $(filter-out main,$(FLOW_RUN)),-$(FLOW_RUN))

PLACED_DEF ?= $(LAYOUT_DIR)/global_place.def
CHECK_FLOORPLAN_ARGS ?=
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	  --floorplan $(REPORT_DIR)/floorplan.txt --chains $(REPORT_DIR)/scan_chains.txt $(CHECK_FLOORPLAN_ARGS)

BROADCAST_STAGE ?= placed
broadcast-report:
	$(call logged,env $(REPORT_ENV) STAGE=$(BROADCAST_STAGE) CORNER=slow SPEF=$(if $(filter final,$(BROADCAST_STAGE)),$(abspath $(FINAL_SPEF_SLOW))) \
	  $(LAYPNR) scripts/report_broadcast.tcl,$(REPORT_LOGS)/broadcast_slow.log)
	$(call logged,env $(REPORT_ENV) STAGE=$(BROADCAST_STAGE) CORNER=fast SPEF=$(if $(filter final,$(BROADCAST_STAGE)),$(abspath $(FINAL_SPEF_FAST))) \
	  $(LAYPNR) scripts/report_broadcast.tcl,$(REPORT_LOGS)/broadcast_fast.log)
	@cat $(addprefix $(REPORT_OUT)/broadcast_$(BROADCAST_STAGE)_,slow.txt fast.txt units.txt)

# The worst setup and hold paths of the final layout and the worst path of
# each class, in each mode and corner, on sign-off's extraction of the corner
PATHS_DIR ?= $(REPORT_OUT)/paths
PATHS_SDC_func  := $(VIEW_SDC_func)
PATHS_SDC_shift := $(VIEW_SDC_shift)
PATHS_THREADS ?=
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(PATHS_DIR) $(REPORT_LOGS)
	@for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then spef=$(abspath $(FINAL_SPEF_SLOW)); else spef=$(abspath $(FINAL_SPEF_FAST)); fi; \
	  if [ $$mode = func ]; then sdc="$(abspath $(PATHS_SDC_func))"; else sdc="$(abspath $(PATHS_SDC_shift))"; fi; \
	  echo "worst paths $$mode $$corner -> $(PATHS_DIR)"; \
	  env $(REPORT_ENV) MODE=$$mode CORNER=$$corner SPEF=$$spef MODE_SDC_FILES="$$sdc" PATHS_DIR=$(abspath $(PATHS_DIR)) \
	    PATHS_THREADS=$(PATHS_THREADS) $(LAYPNR) flow/report_paths.tcl > $(REPORT_LOGS)/paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(REPORT_LOGS)/paths_$${mode}_$$corner.log; echo "failed: worst paths $$mode $$corner"; exit 1; }; \
	done
	@cat $(PATHS_DIR)/paths_*_classes.txt

# The same for a signed-off release, into a folder of its own (PATHS_OUT),
# with the table by class and the register setup and hold checked against
# the sign-off's figures. A release's makefile names the run, the sign-off
# folder and the SDCs; PATHS_TABLE_ARGS adds earlier releases' columns
# (--run RELEASE PATHS_DIR REPORT_JSON) or open ones (--pending RELEASE).
PATHS_OUT        ?= $(BUILD)/$(FLOW_RUN)/paths
PATHS_RELEASE    ?= $(FLOW_RUN)
PATHS_TABLE_ARGS ?=
.PHONY: worst-paths-table
worst-paths-table:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "worst-paths-table: no sign-off report $(SIGNOFF_OUT)/report.json"; exit 1; }
	@$(FLOW_MAKE) worst-paths REPORT_OUT=$(PATHS_OUT) PATHS_DIR=$(PATHS_OUT) REPORT_LOGS=$(PATHS_OUT)/logs
	$(PYTHON) scripts/worst_paths_table.py $(PATHS_TABLE_ARGS) --run $(PATHS_RELEASE) $(PATHS_OUT) $(SIGNOFF_OUT)/report.json \
	  -o $(PATHS_OUT)/worst_paths.rst

PICTURE_STAGE ?= placed
picture:
	$(call logged,env QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DIR)/$(PICTURE_STAGE).def \
	  SRAM_CELLS="$(SRAM_CELLS)" IMAGE_FILE=$(REPORT_DIR)/$(PICTURE_STAGE).png IMAGE_WIDTH=1600 timeout 600 openroad -exit flow/picture.tcl,$(LAYOUT_DIR)/picture.log)
	$(call logged,env QT_QPA_PLATFORM=offscreen DEF_FILE=$(LAYOUT_DIR)/$(PICTURE_STAGE).def \
	  SRAM_CELLS="$(SRAM_CELLS)" IMAGE_FILE=$(REPORT_DIR)/$(PICTURE_STAGE)_small.png IMAGE_WIDTH=480 timeout 600 openroad -exit flow/picture.tcl,$(LAYOUT_DIR)/picture_small.log)

empty :=
space := $(empty) $(empty)
comma := ,

# A trial's worst paths and classes at the slow corner in functional mode, at
# an earlier stage on placement estimates
TRIAL_STAGE ?= global_route
.PHONY: trial-paths
trial-paths:
	@mkdir -p $(REPORT_DIR)/paths_$(TRIAL_STAGE)
	$(call logged,env $(LAYOUT_ENV) STAGE=$(TRIAL_STAGE) MODE=func CORNER=slow SPEF= \
	  MODE_SDC_FILES="$(abspath $(PATHS_SDC_func))" PATHS_DIR=$(abspath $(REPORT_DIR)/paths_$(TRIAL_STAGE)) \
	  $(LAYPNR) flow/report_paths.tcl,$(LAYOUT_DIR)/paths_$(TRIAL_STAGE).log)
	@cat $(REPORT_DIR)/paths_$(TRIAL_STAGE)/paths_func_slow_classes.txt
