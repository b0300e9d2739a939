# lodos-fex build
#
# Flow stages, simulator and synthesis commands live in tools/*.mk; the
# reference model in model/model.mk. Every result goes under build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
BUILD  ?= build

include model/model.mk
-include tools/sim.mk
-include tools/flow.mk

.PHONY: help
help:
	@echo "make model      regenerate tests/cases from the reference model"
	@echo "make bench      run every testbench case in the simulator"
	@echo "make place      synthesis, floorplan and global placement"
	@echo "make ci         what CI runs"
