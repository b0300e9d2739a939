# lodos-fex build
#
# Simulator, synthesis and layout command lines live in tools/*.mk, the
# reference model in model/model.mk. Every result goes under build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD  ?= build

include model/model.mk
include tools/sim.mk
include tools/flow.mk
-include tools/netlist_sim.mk
include tools/eco.mk
include tools/release2.mk
include tools/release21.mk
include tools/release30.mk
include tools/bench30.mk
include tools/lockstep30.mk
include tools/lockstep31.mk tools/counters31.mk
include tools/strobe40.mk tools/fifo40.mk tools/lockstep40.mk tools/reset_checks.mk tools/mutant13.mk tools/reset_pulse.mk
include tools/release31.mk
include tools/power31.mk
include tools/release40.mk

SIGNOFF_CONFIG := signoff/lodos_fex.toml

.PHONY: help ci ci-signoff
help:
	@echo "make model        regenerate tests/cases from the reference model"
	@echo "make bench        release 4.0's sign-off list of testbench runs in the simulator"
	@echo "make ci-r40-flow  release 4.0: synthesis to global placement, its checks, equivalence, early sign-off"
	@echo "make place        on to detailed placement and the placed timing report"
	@echo "make signoff      all seven releases to GDS and views, then their sign-off runs"
	@echo "make signoff-1.0  release 1.0 alone (signoff-1.1, signoff-2.0, signoff-2.1, signoff-3.0, signoff-3.1 and signoff-4.0 likewise)"
	@echo "make eco-views    release 1.1: the ECO on the release 1.0 layout, to GDS and views"
	@echo "make r2-views     release 2.0: the smaller outline, to GDS and views"
	@echo "make r21-views    release 2.1: the reset fix in spare cells on release 2.0, to GDS and views"
	@echo "make r3-views     release 3.0: the 160 MHz grade in release 2.0's outline, to GDS and views"
	@echo "make r31-views    release 3.1: release 3.0 with less power, in its outline, to GDS and views"
	@echo "make r40-views    release 4.0: release 3.1 with a 1,024-record FIFO, in its outline and pins, to GDS and views"
	@echo "make power-breakdown POWER_SO=build/signoff/NAME   the power of a signed-off layout by part"
	@echo "make ci           what CI runs"

# release 1.0's lock and design checks; its testbench runs are left to the
# release runs, to keep CI near 20 minutes
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/ci/signoff

# the release 1.1 ECO's lock and design checks, on the patched copy
.PHONY: ci-eco-signoff
ci-eco-signoff: eco-sources
	signoff run signoff/lodos_fex_eco.toml --only lock,design --out $(BUILD)/ci/signoff-eco

# the APB hold runs on release 4.0's sources, then on release 2.1's with
# their bad copies and the comparison with mutant 1
.PHONY: ci-bench30
ci-bench30:
	@$(MAKE) --no-print-directory r40-apb-hold
	@$(MAKE) --no-print-directory bench30

# scan capture on the netlist that ci-r40-flow stitched
.PHONY: ci-scan-capture
ci-scan-capture:
	@$(R40_MAKE) scan-capture-check SCAN_STAGE=global_place

# release 3.1's lock, design and testbench runs; its coverage, mutants and
# layout, and release 3.0's bench, are left to the release runs
.PHONY: ci-r31-bench
ci-r31-bench: r21-sources
	signoff run signoff/lodos_fex_3.1.toml --only lock,design,bench --out $(BUILD)/ci/signoff-3.1

# Every step runs; CI fails if any did. The long benches run one after the
# other beside the main steps, each into its own log, which is printed once
# the main steps are done. A long step that never reports counts as failed.
CI_STEPS      := ci-r40-signoff ci-signoff ci-eco-signoff ci-r2-signoff ci-r21-signoff ci-r31-bench model-check \
                 ci-r40-flow ci-scan-capture
CI_LONG_STEPS := bench-saturation bench-stale bench-jitter ci-bench30 lockstep-4.0 fifo-4.0 strobe-4.0 reset-pulse \
                 counters-3.1
CI_LOGS       := $(BUILD)/ci/logs
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	echo "$(CI_LONG_STEPS)" > $(CI_LOGS)/long_failed; \
	( long_failed=""; \
	  for step in $(CI_LONG_STEPS); do \
	    $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1 || long_failed="$$long_failed $$step"; \
	  done; \
	  echo "$$long_failed" > $(CI_LOGS)/long_failed ) & \
	long=$$!; \
	failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$long; \
	for step in $(CI_LONG_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log 2> /dev/null || echo "no log of $$step"; \
	done; \
	failed="$$failed $$(cat $(CI_LOGS)/long_failed)"; \
	total=$$(( $(words $(CI_STEPS)) + $(words $(CI_LONG_STEPS)) )); bad=$$(echo $$failed | wc -w); \
	echo "$$((total - bad)) passed, $$bad failed"; \
	if [ -n "$$(echo $$failed)" ]; then echo "failed:$$failed"; exit 1; fi
