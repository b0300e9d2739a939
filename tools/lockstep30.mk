# Release 3.0 and release 2.1 side by side in one simulation (make
# lockstep-3.0). Both get the same random stimulus, and a run fails at the
# first difference at an output port. Each RTL tree is copied into the build
# folder with a prefix on its module names, r21_ and r30_, so that both fit.
# LOCKSTEP_RTL_FILES can name the file list of another copy of release 3.0,
# with paths from the top folder of the repository. Included by the top
# Makefile after tools/sim.mk and tools/release21.mk.

LOCKSTEP_DIR       := $(BUILD)/lockstep30
LOCKSTEP_RTL_FILES ?= rtl/3.0/files.f
LOCKSTEP_REF_FILES := $(R21_SRC)/rtl/files.f
LOCKSTEP_BENCH     := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/3.0/lodos_fex_lockstep_tb.sv
LOCKSTEP_BINARY    := $(LOCKSTEP_DIR)/verilator/Vlodos_fex_lockstep_tb
LOCKSTEP_SOURCES   := $(LOCKSTEP_DIR)/sources.f
# The wrap run takes about 85 s alone; beside a release run and CI it timed
# out at 240 s in release run 12.
LOCKSTEP_TIMEOUT   ?= 600
LOCKSTEP_JOBS      ?= 4

# name:scan_mode:seed:cycles, and wrap when the run must carry the sample
# index past 2^20
LOCKSTEP_RUNS ?= wrap:0:1:4500000:wrap \
                 scan0_seed2:0:2:600000 scan0_seed3:0:3:600000 scan0_seed4:0:4:600000 \
                 scan1_seed5:1:5:600000 scan1_seed6:1:6:600000 scan1_seed7:1:7:600000

.PHONY: lockstep-3.0 lockstep-sources lockstep-run

# Copies one list into a folder with the prefix on every module that the
# list declares, in declarations and instances alike, and writes the folder's
# own list. $(1) list, $(2) folder, $(3) prefix.
define lockstep_copy
test -f $(1) || { echo "lockstep-3.0 FAIL: no $(1)"; exit 1; }; \
for file in $$(cat $(1)); do test -f $$file || { echo "lockstep-3.0 FAIL: no $$file"; exit 1; }; done; \
modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$(cat $(1)) | paste -sd '|'); \
test -n "$$modules" || { echo "lockstep-3.0 FAIL: no modules in $(1)"; exit 1; }; \
mkdir -p $(2); \
for file in $$(cat $(1)); do \
  sed -E "s/\b($$modules)\b/$(3)_\1/g" $$file > $(2)/$$(basename $$file); \
  echo $(2)/$$(basename $$file); \
done > $(2)/files.f
endef

# The copies are replaced only when they differ, so the bench is rebuilt only
# when a source changes.
lockstep-sources: r21-sources
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR)/src.new
	@$(call lockstep_copy,$(LOCKSTEP_REF_FILES),$(LOCKSTEP_DIR)/src.new/r21,r21)
	@$(call lockstep_copy,$(LOCKSTEP_RTL_FILES),$(LOCKSTEP_DIR)/src.new/r30,r30)
	@sed -i 's|$(LOCKSTEP_DIR)/src.new/|$(LOCKSTEP_DIR)/src/|' $(LOCKSTEP_DIR)/src.new/*/files.f
	@if diff -rq $(LOCKSTEP_DIR)/src $(LOCKSTEP_DIR)/src.new > /dev/null 2>&1; then \
	  rm -rf $(LOCKSTEP_DIR)/src.new; \
	else \
	  rm -rf $(LOCKSTEP_DIR)/src && mv $(LOCKSTEP_DIR)/src.new $(LOCKSTEP_DIR)/src; \
	fi
	@{ echo -DFUNCTIONAL; \
	   for file in $(SIM_MODELS); do echo $$file; done; \
	   echo -f $(LOCKSTEP_DIR)/src/r21/files.f; \
	   echo -f $(LOCKSTEP_DIR)/src/r30/files.f; \
	   for file in $(LOCKSTEP_BENCH); do echo $$file; done; } > $(LOCKSTEP_SOURCES).new
	@cmp -s $(LOCKSTEP_SOURCES).new $(LOCKSTEP_SOURCES) && rm $(LOCKSTEP_SOURCES).new \
	  || mv $(LOCKSTEP_SOURCES).new $(LOCKSTEP_SOURCES)
	@echo "lockstep: $(LOCKSTEP_RTL_FILES) against $(LOCKSTEP_REF_FILES)"

# The RTL's own assertions are on, among them the checks that the stall's
# three copies agree, which a port need not show.
$(LOCKSTEP_BINARY): $(LOCKSTEP_SOURCES) $(wildcard $(LOCKSTEP_DIR)/src/*/*.sv) $(LOCKSTEP_BENCH) tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(LOCKSTEP_DIR)/verilator
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module lodos_fex_lockstep_tb -Mdir $(LOCKSTEP_DIR)/verilator -o Vlodos_fex_lockstep_tb \
	  -f $(LOCKSTEP_SOURCES) > $(LOCKSTEP_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(LOCKSTEP_DIR)/verilator.log; echo "lockstep-3.0 FAIL: build"; exit 1; }

lockstep-3.0: lockstep-sources
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lockstep-run

# Runs go LOCKSTEP_JOBS at a time, each on one thread. A run passes as the
# benches of make bench do, and its summary line is printed with its verdict.
lockstep-run: $(LOCKSTEP_BINARY)
	@rm -rf $(LOCKSTEP_DIR)/logs && mkdir -p $(LOCKSTEP_DIR)/logs
	@for run in $(LOCKSTEP_RUNS); do \
	  IFS=: read -r name mode seed cycles wrap <<< "$$run"; \
	  while [ $$(jobs -rp | wc -l) -ge $(LOCKSTEP_JOBS) ]; do wait -n; done; \
	  ( start=$$(date +%s%N); \
	    timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_BINARY) +scan_mode=$$mode +seed=$$seed +cycles=$$cycles \
	      $${wrap:++wrap} +period_ns=6.25 > $(LOCKSTEP_DIR)/logs/$$name.log 2>&1; \
	    echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LOCKSTEP_DIR)/logs/$$name.rc ) & \
	done; wait
	@passed=0; failed=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  name=$${run%%:*}; log=$(LOCKSTEP_DIR)/logs/$$name.log; \
	  read -r rc ms < $(LOCKSTEP_DIR)/logs/$$name.rc || { rc=1; ms=0; }; \
	  if $(call sim_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %s %7d ms  %s\n' $$name $$verdict $$ms $$log; \
	  grep -h '^exercised' $$log | sed 's/^/    /'; \
	  if [ $$verdict = FAIL ]; then \
	    [ $$rc -eq 124 ] && echo "    time-out after $(LOCKSTEP_TIMEOUT) s"; \
	    grep -m 4 -E 'ERROR|%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
