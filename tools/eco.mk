# Release 1.1: functional ECO on the routed database of release 1.0, included
# by the top Makefile after tools/flow.mk.
#
# The patches in eco/ are applied to a copy of the RTL and testbench, the
# copy is synthesized by the same script as release 1.0, scripts/eco_diff.py
# turns the two netlists into edits of the released layout, and
# flow/functional_eco.tcl applies them to a copy of its database. The result
# is the flow run "eco" ($(BUILD)/flow/eco), so the project's checks and
# reports run on it with FLOW_RUN=eco.

ECO_RUN       := eco
ECO_SRC       := $(BUILD)/eco/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
ECO_FLOW      := $(BUILD)/flow/$(ECO_RUN)
ECO_SYNTH     := $(ECO_FLOW)/synth
ECO_LAYOUT    := $(ECO_FLOW)/layout
ECO_REPORTS   := $(ECO_FLOW)/reports
ECO_STAMPS    := $(ECO_FLOW)/stamps
RELEASED      := $(BUILD)/flow/main
ECO_VIEWS_DIR := $(BUILD)/eco/views
ECO_SIGNOFF   := $(BUILD)/signoff/lodos_fex_eco
ECO_MAKE       = $(FLOW_MAKE) FLOW_RUN=$(ECO_RUN) FILE_LIST=$(ECO_SRC)/rtl/files.f \
                 EXTRACT_CONFIG=signoff/lodos_fex_eco.toml

ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
               $(SRAM_LIBS)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_TWINS   := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
               sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2

.PHONY: eco-sources eco-synth eco-edits eco-route eco-gds eco-views eco-signoff released-gds-check

# patched copy of the RTL and testbench; the file list points into the copy
# The copy is made beside the old one and replaces it only when it differs,
# so that a run reading the old one meanwhile never sees it half written.
# One writer at a time: the release runs and CI make these copies from
# several lanes at once.
eco-sources:
	@mkdir -p $(BUILD) && flock $(BUILD)/.eco-sources.lock \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-sources-locked

.PHONY: eco-sources-locked
eco-sources-locked:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@rm -rf $(ECO_SRC).new/rtl/3.0 $(ECO_SRC).new/tb/3.0 $(ECO_SRC).new/rtl/3.1 $(ECO_SRC).new/tb/3.1
	@for file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_SRC).new/rtl/files.f
	@if diff -rq $(ECO_SRC) $(ECO_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	fi
	@echo "eco: $(ECO_PATCHES) applied in $(ECO_SRC)"

eco-synth: eco-sources
	@$(ECO_MAKE) synth

# The ECO starts from the released layout, so that layout must be the one
# whose GDS runs/release-1.0.rst records.
released-gds-check: gds
	@sha256sum --quiet -c eco/released_gds.sha256 \
	  || { echo "eco: the released GDS was not rebuilt as recorded in eco/released_gds.sha256"; exit 1; }
	@echo "eco: released GDS matches its record"

eco-edits: eco-synth released-gds-check
	@mkdir -p $(ECO_LAYOUT) $(ECO_REPORTS) $(ECO_STAMPS)
	@$(IF_CHANGED) $(ECO_STAMPS)/edits --input scripts/eco_diff.py \
	  --input $(RELEASED)/synth/lodos_fex.v --input $(RELEASED)/synth/registers.tsv \
	  --input $(ECO_SYNTH)/lodos_fex.v --input $(ECO_SYNTH)/registers.tsv --input $(RELEASED)/layout/final.v \
	  --output $(ECO_LAYOUT)/edits.tcl -- \
	  $(FLOW_MAKE) eco-edits-run

.PHONY: eco-edits-run
eco-edits-run:
	$(call logged,$(PYTHON) scripts/eco_diff.py --old $(RELEASED)/synth/lodos_fex.v \
	  --old-registers $(RELEASED)/synth/registers.tsv --new $(ECO_SYNTH)/lodos_fex.v \
	  --new-registers $(ECO_SYNTH)/registers.tsv --layout $(RELEASED)/layout/final.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --scan-twin ,$(ECO_TWINS)) \
	  --tcl $(ECO_LAYOUT)/edits.tcl --report $(ECO_REPORTS)/eco_edits.txt,$(ECO_LAYOUT)/eco_edits.log)
	@cat $(ECO_REPORTS)/eco_edits.txt

# The stage works on a copy of the released database. The released floorplan
# and chain reports go with it for the floorplan and scan checks.
eco-route: eco-edits
	@$(IF_CHANGED) $(ECO_STAMPS)/route --input $(RELEASED)/layout/final.odb --input $(ECO_LAYOUT)/edits.tcl \
	  $(addprefix --input ,$(FLOW_COMMON) $(SDC_FILES) $(SCAN_SDC_FILES)) --input flow/functional_eco.tcl \
	  --output $(ECO_LAYOUT)/final.odb -- \
	  $(FLOW_MAKE) eco-route-run
	@cat $(ECO_REPORTS)/eco.txt

.PHONY: eco-route-run
eco-route-run:
	@cp $(RELEASED)/layout/final.odb $(ECO_LAYOUT)/start.odb
	@cp $(RELEASED)/reports/floorplan.txt $(RELEASED)/reports/scan_chains.txt $(ECO_REPORTS)/
	@$(ECO_MAKE) layout-step STEP=functional_eco \
	  START_DB=$(abspath $(ECO_LAYOUT)/start.odb) ECO_EDITS=$(abspath $(ECO_LAYOUT)/edits.tcl)

eco-gds: eco-route
	@$(IF_CHANGED) $(ECO_STAMPS)/gds --input $(ECO_LAYOUT)/final.def --input flow/stream_gds.py \
	  --output $(ECO_LAYOUT)/final.gds -- \
	  $(ECO_MAKE) gds-run

# The models are timed on sign-off's extraction of the ECO layout at each corner.
eco-views: eco-gds
	@$(ECO_MAKE) views-extract
	@$(ECO_MAKE) views-run VIEWS_DIR=$(ECO_VIEWS_DIR)

# Release 1.1's GDS must be rebuilt as runs/release-1.1.rst records it.
.PHONY: eco-gds-check
eco-gds-check: eco-gds
	@sha256sum --quiet -c eco/eco_gds.sha256 \
	  || { echo "eco: the release 1.1 GDS was not rebuilt as recorded in eco/eco_gds.sha256"; exit 1; }
	@echo "eco: release 1.1 GDS matches its record"

# close-up of the new cells for the ECO's record
.PHONY: eco-picture
eco-picture: eco-gds
	$(call logged,timeout 600 $(PYTHON_EXE) flow/picture_eco.py --gds $(ECO_LAYOUT)/final.gds \
	  --def $(ECO_LAYOUT)/final.def --lyp $(PLATFORM)/sg13g2.lyp -o $(ECO_REPORTS)/eco_area.png,$(ECO_LAYOUT)/picture_eco.log)

# Sign-off of the ECO layout under its own configuration, then the project's
# checks and reports on it, as for release 1.0
eco-signoff: eco-views
	@status=0; \
	$(FLOW_MAKE) eco-gds-check || status=1; \
	$(ECO_MAKE) check-floorplan PLACED_DEF=$(ECO_LAYOUT)/final.def || status=1; \
	$(ECO_MAKE) scan-check SCAN_STAGE=final || status=1; \
	$(ECO_MAKE) scan-capture-check SCAN_STAGE=final || status=1; \
	$(ECO_MAKE) reset-x-check RESET_X_FILES=$(ECO_SRC)/rtl/files.f || status=1; \
	signoff run signoff/lodos_fex_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	$(ECO_MAKE) clock-tree-report TREE_STAGE=final SIGNOFF_OUT=$(ECO_SIGNOFF) || status=1; \
	$(ECO_MAKE) broadcast-report BROADCAST_STAGE=final SIGNOFF_OUT=$(ECO_SIGNOFF) || status=1; \
	$(ECO_MAKE) worst-paths SIGNOFF_OUT=$(ECO_SIGNOFF) || status=1; \
	$(FLOW_MAKE) eco-picture || status=1; \
	exit $$status
