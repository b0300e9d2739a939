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

SIGNOFF_CONFIG := signoff/lodos_fex.toml

.PHONY: help ci ci-signoff
help:
	@echo "make model        regenerate tests/cases from the reference model"
	@echo "make bench        every testbench run in the simulator"
	@echo "make ci-flow      synthesis, floorplan and global placement with their checks"
	@echo "make place        on to detailed placement and the placed timing report"
	@echo "make signoff      the whole build to GDS and views, then the sign-off run"
	@echo "make ci           what CI runs"

# sign-off's source checks: lock, design, testbench runs, coverage and mutants
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff

# scan capture on the netlist that ci-flow stitched
.PHONY: ci-scan-capture
ci-scan-capture:
	$(MAKE) --no-print-directory scan-capture-check SCAN_STAGE=global_place

# Every step runs; CI fails if any did.
CI_STEPS := ci-signoff model-check bench-stale bench-jitter ci-flow equivalence early check-floorplan ci-scan-capture
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	total=$(words $(CI_STEPS)); bad=$$(echo $$failed | wc -w); \
	echo "$$((total - bad)) passed, $$bad failed"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
