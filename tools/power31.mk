# Power breakdown of a signed-off layout (make power-breakdown): five power
# passes of scripts/power_breakdown.tcl over the sign-off check's own inputs,
# in the OpenROAD that the sign-off command runs: the layout tool reads only
# its own database schema (ORD-0054 on the sign-off's 0.129 database) and has
# no sta:: power commands (seen on laypnr 0.25.0, tools/README.rst),
# then the tables of scripts/power_breakdown.py. POWER_SO names the sign-off
# output folder, POWER_TITLE the heading, POWER_OUT the table file.
# make power-breakdown-check shows that a report with a section missing fails.
# Included by the top Makefile after tools/flow.mk.

POWER_SO    ?= $(BUILD)/signoff/lodos_fex_3.0
POWER_TITLE ?= Power of $(notdir $(POWER_SO))
POWER_PASS  := $(BUILD)/power/$(notdir $(POWER_SO))
POWER_OUT   ?= $(POWER_PASS)/breakdown.rst
POWER_HOLDS := none registers reads writes idle
POWER_TYP   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS   = $(POWER_TYP) $(wildcard $(POWER_SO)/power/macro*.lib)

.PHONY: power-breakdown power-breakdown-check

power-breakdown:
	@for file in layout/final.odb parasitics/typ_1p20V_25C.spef power/ports.sdc activity/activity.tcl report.json; do \
	  test -f $(POWER_SO)/$$file || { echo "power-breakdown FAIL: no $(POWER_SO)/$$file"; exit 1; }; done
	@rm -rf $(POWER_PASS) && mkdir -p $(POWER_PASS)
	@for hold in $(POWER_HOLDS); do \
	  ( LIBS="$(POWER_LIBS)" ODB=$(POWER_SO)/layout/final.odb SPEF=$(POWER_SO)/parasitics/typ_1p20V_25C.spef \
	    SDC=$(POWER_SO)/power/ports.sdc ACTIVITY=$(POWER_SO)/activity/activity.tcl HOLD=$$hold \
	    OUT=$(abspath $(POWER_PASS))/pass_$$hold.txt \
	    timeout 900 openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(POWER_PASS)/pass_$$hold.log 2>&1; \
	    echo $$? > $(POWER_PASS)/pass_$$hold.rc ) & \
	done; wait
	@for hold in $(POWER_HOLDS); do \
	  test "$$(cat $(POWER_PASS)/pass_$$hold.rc)" = 0 || { tail -n 5 $(POWER_PASS)/pass_$$hold.log; \
	    echo "power-breakdown FAIL: pass $$hold"; exit 1; }; done
	python3 scripts/power_breakdown.py --passes $(POWER_PASS) --activity $(POWER_SO)/activity/activity.tcl \
	  --report $(POWER_SO)/report.json --spef $(POWER_SO)/parasitics/typ_1p20V_25C.spef \
	  $(foreach lib,$(POWER_LIBS),--lib $(lib)) --title "$(POWER_TITLE)" --out $(POWER_OUT)

# The breakdown must refuse a pass without its clock-net section; it runs on
# a copy of the last passes of POWER_SO.
power-breakdown-check:
	@test -f $(POWER_PASS)/pass_none.txt || { echo "power-breakdown-check FAIL: run make power-breakdown first"; exit 1; }
	@rm -rf $(POWER_PASS).bad && cp -r $(POWER_PASS) $(POWER_PASS).bad
	@sed -i '/^section clock_nets/,/^end clock_nets/d' $(POWER_PASS).bad/pass_none.txt
	@if python3 scripts/power_breakdown.py --passes $(POWER_PASS).bad --activity $(POWER_SO)/activity/activity.tcl \
	  --report $(POWER_SO)/report.json --spef $(POWER_SO)/parasitics/typ_1p20V_25C.spef \
	  $(foreach lib,$(POWER_LIBS),--lib $(lib)) --title bad --out $(POWER_PASS).bad/breakdown.rst; then \
	  echo "power-breakdown-check FAIL: a pass without its clock nets was read"; exit 1; \
	else echo "power-breakdown-check PASS: a pass without its clock nets is refused"; fi
