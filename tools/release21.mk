# Release 2.1: the APB reset fix as a metal-only ECO on the routed database of
# release 2.0, built from its spare cells. Included by the top Makefile after
# tools/release2.mk.
#
# eco/2.1/rtl.patch and eco/2.1/tb.patch go on top of release 1.1's patches in
# a copy of their own. The copy is synthesized by the same script, and the
# ECO is the flow run "r21" ($(BUILD)/flow/r21), so the project's checks and
# reports run on it with the variables of R21_MAKE.

R21_RUN       := r21
R21_SRC       := $(BUILD)/eco21/src
R21_PATCHES   := $(ECO_PATCHES) eco/2.1/rtl.patch eco/2.1/tb.patch
R21_FIX       := eco/2.1/spare_fix.txt
R21_FLOW      := $(BUILD)/flow/$(R21_RUN)
R21_LAYOUT    := $(R21_FLOW)/layout
R21_REPORTS   := $(R21_FLOW)/reports
R21_STAMPS    := $(R21_FLOW)/stamps
R21_VIEWS_DIR := $(BUILD)/r21/views
R21_SIGNOFF   := $(BUILD)/signoff/lodos_fex_2.1
R21_CHECK     := --release 2.1 --settings flow/settings_2.0.tcl
R21_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(R21_RUN) FILE_LIST=$(R21_SRC)/rtl/files.f \
                 RELEASE_SETTINGS=flow/settings_2.0.tcl SDC_FILES="$(R2_SDC)" \
                 VIEW_SDC_func="$(VIEW_SDC_func) constraints/slew_2.0.sdc" \
                 VIEW_SDC_shift="$(VIEW_SDC_shift) constraints/slew_2.0.sdc" \
                 VIEWS_DIR=$(R21_VIEWS_DIR) SIGNOFF_OUT=$(R21_SIGNOFF) \
                 EXTRACT_CONFIG=signoff/lodos_fex_2.1.toml \
                 CHECK_FLOORPLAN_ARGS="$(R21_CHECK)"

.PHONY: r21-sources r21-synth

# patched copy, replaced only when it differs, as for release 1.1
# One writer at a time: the release runs and CI make these copies from
# several lanes at once.
r21-sources:
	@mkdir -p $(BUILD) && flock $(BUILD)/.r21-sources.lock \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r21-sources-locked

.PHONY: r21-sources-locked
r21-sources-locked:
	@rm -rf $(R21_SRC).new && mkdir -p $(R21_SRC).new
	@cp -r rtl tb $(R21_SRC).new/
	@rm -rf $(R21_SRC).new/rtl/3.0 $(R21_SRC).new/tb/3.0 $(R21_SRC).new/rtl/3.1 $(R21_SRC).new/tb/3.1
	@for file in $(R21_PATCHES); do \
	  patch -s -p1 -d $(R21_SRC).new < $$file || { echo "r21: $$file does not apply"; exit 1; }; \
	done
	@sed 's|^rtl/|$(R21_SRC)/rtl/|' rtl/files.f > $(R21_SRC).new/rtl/files.f
	@if diff -rq $(R21_SRC) $(R21_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(R21_SRC).new; \
	else \
	  rm -rf $(R21_SRC) && mv $(R21_SRC).new $(R21_SRC); \
	fi
	@echo "r21: $(R21_PATCHES) applied in $(R21_SRC)"

r21-synth: r21-sources
	@$(R21_MAKE) synth

# The ECO starts from the release 2.0 layout, so that layout must be the one
# whose GDS runs/release-2.0.rst records.
.PHONY: r2-gds-check r21-edits r21-route r21-gds r21-views r21-netlist-check
r2-gds-check: r2-gds
	@sha256sum --quiet -c eco/2.0_gds.sha256 \
	  || { echo "r21: the release 2.0 GDS was not rebuilt as recorded in eco/2.0_gds.sha256"; exit 1; }
	@echo "r21: release 2.0 GDS matches its record"

# the fix in spare kinds, mapped onto named spares of the 2.0 layout
r21-edits: r21-synth r2-gds-check
	@mkdir -p $(R21_LAYOUT) $(R21_REPORTS) $(R21_STAMPS)
	@$(IF_CHANGED) $(R21_STAMPS)/edits --input scripts/spare_eco.py --input $(R21_FIX) \
	  --input $(R2_FLOW)/layout/final.v --input $(R2_FLOW)/layout/final.def --input views/2.0/lodos_fex_spares.txt \
	  --output $(R21_LAYOUT)/edits.tcl -- \
	  $(FLOW_MAKE) r21-edits-run
	@cat $(R21_REPORTS)/spare_edits.txt

.PHONY: r21-edits-run
r21-edits-run:
	$(call logged,$(PYTHON) scripts/spare_eco.py --fix $(R21_FIX) --netlist $(R2_FLOW)/layout/final.v \
	  --def $(R2_FLOW)/layout/final.def --spares views/2.0/lodos_fex_spares.txt --tcl $(R21_LAYOUT)/edits.tcl \
	  --report $(R21_REPORTS)/spare_edits.txt --used $(R21_REPORTS)/spares_used.txt,$(R21_LAYOUT)/spare_edits.log)

# The stage works on a copy of the 2.0 database. Its floorplan and chain
# reports go with it for the floorplan and scan checks.
r21-route: r21-edits
	@$(IF_CHANGED) $(R21_STAMPS)/route --input $(R2_FLOW)/layout/final.odb --input $(R21_LAYOUT)/edits.tcl \
	  $(addprefix --input ,$(FLOW_COMMON) flow/settings_2.0.tcl $(R2_SDC) $(SCAN_SDC_FILES)) --input flow/spare_eco.tcl \
	  --output $(R21_LAYOUT)/final.odb -- \
	  $(FLOW_MAKE) r21-route-run
	@cat $(R21_REPORTS)/eco.txt

.PHONY: r21-route-run
r21-route-run:
	@cp $(R2_FLOW)/layout/final.odb $(R21_LAYOUT)/start.odb
	@cp $(R2_FLOW)/reports/floorplan.txt $(R2_FLOW)/reports/scan_chains.txt $(R21_REPORTS)/
	@$(R21_MAKE) layout-step STEP=spare_eco \
	  START_DB=$(abspath $(R21_LAYOUT)/start.odb) ECO_EDITS=$(abspath $(R21_LAYOUT)/edits.tcl)

r21-gds: r21-route
	@$(IF_CHANGED) $(R21_STAMPS)/gds --input $(R21_LAYOUT)/final.def --input flow/stream_gds.py \
	  --output $(R21_LAYOUT)/final.gds -- \
	  $(R21_MAKE) gds-run

# the final netlist against the patched one, by random simulation
r21-netlist-check: r21-route
	$(call logged,$(PYTHON) scripts/eco_diff.py --equal --old $(R21_LAYOUT)/final.v \
	  --old-registers $(R2_FLOW)/synth/registers.tsv --new $(R21_FLOW)/synth/lodos_fex.v \
	  --new-registers $(R21_FLOW)/synth/registers.tsv $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --report $(R21_REPORTS)/netlist_check.txt,$(R21_LAYOUT)/netlist_check.log)
	@cat $(R21_REPORTS)/netlist_check.txt

# The views, timed on sign-off's extraction of each corner, and the spare list
# with the spares in use marked, and the reach of the rest measured
r21-views: r21-gds
	@$(R21_MAKE) views-extract
	@$(R21_MAKE) views-run
	@$(R21_MAKE) check-floorplan PLACED_DEF=$(R21_LAYOUT)/final.def \
	  CHECK_FLOORPLAN_ARGS="$(R21_CHECK) --spare-list $(R21_VIEWS_DIR)/lodos_fex_spares.txt"

# close-up of the spares in use and the cells whose pins changed
.PHONY: r21-picture
r21-picture: r21-gds
	@awk '{print $$1}' $(R21_REPORTS)/spares_used.txt > $(R21_REPORTS)/picture_cells.txt
	@sed -n 's/^move \([^ ]*\)\/.*/\1/p; s/^free \([^ ]*\)\/.*/\1/p' $(R21_FIX) >> $(R21_REPORTS)/picture_cells.txt
	$(call logged,timeout 600 $(PYTHON_EXE) flow/picture_eco.py --gds $(R21_LAYOUT)/final.gds \
	  --def $(R21_LAYOUT)/final.def --lyp $(PLATFORM)/sg13g2.lyp --names $(R21_REPORTS)/picture_cells.txt \
	  -o $(R21_REPORTS)/eco_area.png,$(R21_LAYOUT)/picture_eco.log)

# Sign-off of release 2.1 under its own configuration, then the project's
# checks and reports on its final layout, as for the earlier releases
.PHONY: r21-signoff
# The release 2.1 GDS must be rebuilt as its release run recorded it
.PHONY: r21-gds-check
r21-gds-check: r21-gds
	@sha256sum --quiet -c eco/2.1_gds.sha256 \
	  || { echo "r21: the release 2.1 GDS was not rebuilt as recorded in eco/2.1_gds.sha256"; exit 1; }
	@echo "r21: release 2.1 GDS matches its record"

r21-signoff: r21-views
	@status=0; \
	$(FLOW_MAKE) r21-gds-check || status=1; \
	$(FLOW_MAKE) r21-netlist-check || status=1; \
	$(R21_MAKE) check-floorplan PLACED_DEF=$(R21_LAYOUT)/final.def CHECK_FLOORPLAN_ARGS="$(R21_CHECK)" || status=1; \
	$(R21_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(R21_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(R21_MAKE) reset-x-check RESET_X_FILES=$(R21_SRC)/rtl/files.f || status=1; \
	signoff run signoff/lodos_fex_2.1.toml $(SIGNOFF_FLAGS) --out $(R21_SIGNOFF) || status=1; \
	$(R21_MAKE) clock-tree-report TREE_STAGE=final || status=1; \
	$(R21_MAKE) broadcast-report BROADCAST_STAGE=final || status=1; \
	$(R21_MAKE) worst-paths || status=1; \
	$(FLOW_MAKE) r21-paths || status=1; \
	$(FLOW_MAKE) r21-reset-race || status=1; \
	$(FLOW_MAKE) r21-picture || status=1; \
	exit $$status

# The fix's paths before and after, each layout on its own sign-off
# extraction, one corner a session
.PHONY: r21-paths
r21-paths:
	@for run in r2:$(R2_SIGNOFF) r21:$(R21_SIGNOFF); do \
	  for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    flow=$${run%%:*}; out=$${run#*:}; name=$${corner%%:*}; \
	    env $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(R21_LAYOUT)) REPORTS_DIR=$(abspath $(R21_REPORTS)) \
	      RELEASE_SETTINGS=$(abspath flow/settings_2.0.tcl) SDC_FILES="$(abspath $(R2_SDC))" \
	      CORNER=$$name DB=$(BUILD)/flow/$$flow/layout/final.odb SPEF=$$out/parasitics/$${corner#*:}.spef \
	      REPORT=$(R21_REPORTS)/eco_paths_$${flow}_$$name.txt $(LAYPNR) scripts/report_eco_paths.tcl \
	      > $(R21_LAYOUT)/eco_paths_$${flow}_$$name.log 2>&1 \
	      || { tail -5 $(R21_LAYOUT)/eco_paths_$${flow}_$$name.log; echo "r21: paths of $$flow at $$name failed"; exit 1; }; \
	    cat $(R21_REPORTS)/eco_paths_$${flow}_$$name.txt; \
	  done; \
	done

# APB resets swept in 10 ps steps across the edge that takes an access, on the
# final netlist with sign-off's delays, at both corners and both levels of
# scan_mode; the four simulations run side by side
RACE_DIR := $(BUILD)/netcheck/$(R21_RUN)/race
.PHONY: r21-reset-race
r21-reset-race: netcheck-tools
	@rm -rf $(RACE_DIR) && mkdir -p $(RACE_DIR)
	@test -f $(R21_SRC)/tb/netlist/apb_reset_race_tb.sv || { echo "reset race FAIL: no bench, run make r21-sources"; exit 1; }
	@for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  name=$${corner%%:*}; \
	  env $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(R21_LAYOUT)) REPORTS_DIR=$(abspath $(R21_REPORTS)) \
	    RELEASE_SETTINGS=$(abspath flow/settings_2.0.tcl) SDC_FILES="$(abspath $(R2_SDC))" \
	    CORNER=$$name DB=$(R21_LAYOUT)/final.odb SPEF=$(R21_SIGNOFF)/parasitics/$${corner#*:}.spef \
	    SDF=$(RACE_DIR)/$$name.sdf $(LAYPNR) scripts/write_sdf.tcl > $(RACE_DIR)/sdf_$$name.log 2>&1 \
	    || { tail -5 $(RACE_DIR)/sdf_$$name.log; echo "reset race FAIL: no SDF at $$name"; exit 1; }; \
	done
	@for run in slow:0 slow:1 fast:0 fast:1; do \
	  corner=$${run%%:*}; mode=$${run#*:}; \
	  timeout 1800 poppy sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 \
	    --cache $(RACE_DIR)/cache_$${corner}_$$mode --top apb_reset_race_tb -neg_tchk \
	    -sdf apb_reset_race_tb.dut=$(RACE_DIR)/$$corner.sdf $(NETCHECK_MODELS) $(R21_LAYOUT)/final.v \
	    $(R21_SRC)/tb/netlist/apb_reset_race_tb.sv +scan_mode=$$mode \
	    > $(RACE_DIR)/$${corner}_$$mode.log 2>&1 & \
	done; wait
	@status=0; for run in slow_0 slow_1 fast_0 fast_1; do \
	  grep -h "^apb_reset_race" $(RACE_DIR)/$$run.log || echo "$$run: no summary"; \
	  grep -q "^BENCH PASS" $(RACE_DIR)/$$run.log || { echo "reset race FAIL at $$run, log $(RACE_DIR)/$$run.log"; status=1; }; \
	done; exit $$status

# CI: release 2.1's lock and design checks, and its testbench runs, on the
# patched copy
.PHONY: ci-r21-signoff
ci-r21-signoff: r21-sources
	signoff run signoff/lodos_fex_2.1.toml --only lock,design,bench --out $(BUILD)/ci/signoff-2.1
