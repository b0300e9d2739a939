# Power breakdown of a signed-off layout (make power-breakdown): five power
# passes of scripts/power_breakdown.tcl over the sign-off check's own inputs,
# in the OpenROAD that the sign-off command runs: the layout tool reads only
# its own database schema (ORD-0054 on the sign-off's 0.129 database) and has
# no sta:: power commands (seen on laypnr 0.25.0, tools/README.rst), then
# the tables of scripts/power_breakdown.py. POWER_SO names the sign-off
# output folder, POWER_TITLE the heading, POWER_OUT the table file.
#
# make power-trial estimates a trial before routing the same way: sign-off's
# power check on the trial's DEF simulates the workload on its netlist and
# writes the activity, then stops at extraction, which needs routed nets; the
# passes take that activity with wires estimated from placement, and the
# flow's constraints for the ports' drivers and loads.
#
# make power-breakdown-check shows that a report with a section missing
# fails. Included by the top Makefile after tools/flow.mk.

POWER_SO    ?= $(BUILD)/signoff/lodos_fex_3.0
POWER_TITLE ?= Power of $(notdir $(POWER_SO))
POWER_PASS   = $(BUILD)/power/$(notdir $(POWER_SO))
POWER_OUT    = $(POWER_PASS)/breakdown.rst
POWER_HOLDS := none registers reads writes idle
POWER_TYP   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_SRAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
POWER_LIBS   = $(POWER_TYP) $(foreach cell,$(POWER_SRAMS),$(POWER_SRAM)/$(cell)_typ_1p20V_25C.lib)
POWER_LEFS   = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
               $(foreach cell,$(POWER_SRAMS),$(PLATFORM)/lef/$(cell).lef)

# $(1): SPEF or estimate; the rest of the environment comes from the caller
define power_passes
@rm -rf $(POWER_PASS) && mkdir -p $(POWER_PASS)
@for hold in $(POWER_HOLDS); do \
  ( LIBS="$(POWER_LIBS)" LEFS="$(POWER_LEFS)" RC=$(PLATFORM)/setRC.tcl SPEF=$(1) \
    SDC=$(POWER_SDC) ACTIVITY=$(POWER_SO)/activity/activity.tcl HOLD=$$hold \
    OUT=$(abspath $(POWER_PASS))/pass_$$hold.txt \
    timeout 900 openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl \
    > $(POWER_PASS)/pass_$$hold.log 2>&1; \
    echo $$? > $(POWER_PASS)/pass_$$hold.rc ) & \
done; wait
@for hold in $(POWER_HOLDS); do \
  test "$$(cat $(POWER_PASS)/pass_$$hold.rc)" = 0 || { tail -n 5 $(POWER_PASS)/pass_$$hold.log; \
    echo "power FAIL: pass $$hold"; exit 1; }; done
endef

.PHONY: power-breakdown power-trial power-breakdown-check

power-breakdown: POWER_SDC = $(POWER_SO)/power/ports.sdc
power-breakdown: POWER_LIBS = $(POWER_TYP) $(wildcard $(POWER_SO)/power/macro*.lib)
power-breakdown: export ODB = $(abspath $(POWER_SO)/layout/final.odb)
power-breakdown:
	@for file in layout/final.odb parasitics/typ_1p20V_25C.spef power/ports.sdc activity/activity.tcl report.json; do \
	  test -f $(POWER_SO)/$$file || { echo "power-breakdown FAIL: no $(POWER_SO)/$$file"; exit 1; }; done
	$(call power_passes,$(abspath $(POWER_SO)/parasitics/typ_1p20V_25C.spef))
	python3 scripts/power_breakdown.py --passes $(POWER_PASS) --activity $(POWER_SO)/activity/activity.tcl \
	  --report $(POWER_SO)/report.json --title "$(POWER_TITLE)" --out $(POWER_OUT)

# A trial: POWER_CONFIG (a sign-off configuration whose [files] name the
# trial's DEF by the variables run and stage), POWER_RUN, POWER_STAGE
POWER_CONFIG ?= signoff/lodos_fex_3.1_trial.toml
POWER_RUN    ?= r31
POWER_STAGE  ?= global_route
power-trial: POWER_SO = $(BUILD)/signoff/trial-$(POWER_RUN)-$(POWER_STAGE)
POWER_TRIAL_SDC ?= constraints/3.1/flow.sdc
power-trial: POWER_SDC = $(abspath $(POWER_TRIAL_SDC))
power-trial: export DEF = $(abspath $(BUILD)/flow/$(POWER_RUN)/layout/$(POWER_STAGE).def)
power-trial:
	@test -f $(DEF) || { echo "power-trial FAIL: no $(DEF)"; exit 1; }
	@stamp=$$(cat $(DEF) $(POWER_CONFIG) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(POWER_SO).stamp 2> /dev/null)" != "$$stamp" ]; then \
	  mkdir -p $(dir $(POWER_SO)); rm -f $(POWER_SO).stamp; \
	  signoff run $(POWER_CONFIG) -D run=$(POWER_RUN) -D stage=$(POWER_STAGE) --only power --out $(POWER_SO) \
	    > $(POWER_SO).log 2>&1; \
	  grep -q "extraction found no routed net" $(POWER_SO).log \
	    || { tail -n 5 $(POWER_SO).log; echo "power-trial FAIL: the power check did not stop where a trial stops"; exit 1; }; \
	  echo $$stamp > $(POWER_SO).stamp; \
	fi
	@grep -q "^BENCH PASS" $(POWER_SO)/activity/run.log && test -s $(POWER_SO)/activity/activity.tcl \
	  || { echo "power-trial FAIL: no activity from the workload on the trial's netlist"; exit 1; }
	$(call power_passes,estimate)
	python3 scripts/power_breakdown.py --passes $(POWER_PASS) --activity $(POWER_SO)/activity/activity.tcl \
	  --title "$(POWER_TITLE)" --out $(POWER_OUT)

# The breakdown must refuse a pass without its clock-net section; it runs on
# a copy of the last passes of POWER_SO.
power-breakdown-check:
	@test -f $(POWER_PASS)/pass_none.txt || { echo "power-breakdown-check FAIL: run make power-breakdown first"; exit 1; }
	@rm -rf $(POWER_PASS).bad && cp -r $(POWER_PASS) $(POWER_PASS).bad
	@sed -i '/^section clock_nets/,/^end clock_nets/d' $(POWER_PASS).bad/pass_none.txt
	@if python3 scripts/power_breakdown.py --passes $(POWER_PASS).bad --activity $(POWER_SO)/activity/activity.tcl \
	  --report $(POWER_SO)/report.json --title bad --out $(POWER_PASS).bad/breakdown.rst; then \
	  echo "power-breakdown-check FAIL: a pass without its clock nets was read"; exit 1; \
	else echo "power-breakdown-check PASS: a pass without its clock nets is refused"; fi
