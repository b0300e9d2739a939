# Release 3.1 and release 3.0 side by side in one simulation (make
# lockstep-3.1). Both get the same random stimulus, and a run fails at the
# first difference at an output port. Each RTL tree is copied into the build
# folder with a prefix on its module names, r30_ and r31_, so that both fit.
# LOCKSTEP31_RTL_FILES can name the file list of another copy of release
# 3.1, with paths from the top folder of the repository. Included by the top
# Makefile after tools/sim.mk.

LOCKSTEP31_DIR       := $(BUILD)/lockstep31
LOCKSTEP31_RTL_FILES ?= rtl/3.1/files.f
LOCKSTEP31_REF_FILES := rtl/3.0/files.f
LOCKSTEP31_TOP       := lodos_fex_lockstep31_tb
LOCKSTEP31_BENCH     := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/3.1/lodos_fex_lockstep31_tb.sv
LOCKSTEP31_BINARY    := $(LOCKSTEP31_DIR)/verilator/V$(LOCKSTEP31_TOP)
LOCKSTEP31_SOURCES   := $(LOCKSTEP31_DIR)/sources.f
# The wrap run took 121 to 172 s beside other jobs and passed the 300 s
# limit of a quiet machine, but not beside a release run and CI at once.
LOCKSTEP31_TIMEOUT   ?= 600
LOCKSTEP31_JOBS      ?= 4

# name:scan_mode:seed:cycles, and wrap when the run must carry the sample
# index past 2^20
LOCKSTEP31_RUNS ?= wrap:0:1:4500000:wrap \
                   scan0_seed2:0:2:1200000 scan0_seed3:0:3:1200000 scan0_seed4:0:4:1200000 \
                   scan1_seed5:1:5:1200000 scan1_seed6:1:6:1200000 scan1_seed7:1:7:1200000

.PHONY: lockstep-3.1 lockstep31-sources lockstep31-run

# Copies one list into a folder with the prefix on every module that the
# list declares, in declarations and instances alike, and writes the folder's
# own list. $(1) list, $(2) folder, $(3) prefix.
define lockstep31_copy
test -f $(1) || { echo "lockstep-3.1 FAIL: no $(1)"; exit 1; }; \
for file in $$(cat $(1)); do test -f $$file || { echo "lockstep-3.1 FAIL: no $$file"; exit 1; }; done; \
modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$(cat $(1)) | paste -sd '|'); \
test -n "$$modules" || { echo "lockstep-3.1 FAIL: no modules in $(1)"; exit 1; }; \
mkdir -p $(2); \
for file in $$(cat $(1)); do \
  sed -E "s/\b($$modules)\b/$(3)_\1/g" $$file > $(2)/$$(basename $$file); \
  echo $(2)/$$(basename $$file); \
done > $(2)/files.f
endef

# The copies are replaced only when they differ, so the bench is rebuilt only
# when a source changes.
lockstep31-sources:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@rm -rf $(LOCKSTEP31_DIR)/src.new
	@$(call lockstep31_copy,$(LOCKSTEP31_REF_FILES),$(LOCKSTEP31_DIR)/src.new/r30,r30)
	@$(call lockstep31_copy,$(LOCKSTEP31_RTL_FILES),$(LOCKSTEP31_DIR)/src.new/r31,r31)
	@sed -i 's|$(LOCKSTEP31_DIR)/src.new/|$(LOCKSTEP31_DIR)/src/|' $(LOCKSTEP31_DIR)/src.new/*/files.f
	@if diff -rq $(LOCKSTEP31_DIR)/src $(LOCKSTEP31_DIR)/src.new > /dev/null 2>&1; then \
	  rm -rf $(LOCKSTEP31_DIR)/src.new; \
	else \
	  rm -rf $(LOCKSTEP31_DIR)/src && mv $(LOCKSTEP31_DIR)/src.new $(LOCKSTEP31_DIR)/src; \
	fi
	@{ echo -DFUNCTIONAL; \
	   for file in $(SIM_MODELS); do echo $$file; done; \
	   echo -f $(LOCKSTEP31_DIR)/src/r30/files.f; \
	   echo -f $(LOCKSTEP31_DIR)/src/r31/files.f; \
	   for file in $(LOCKSTEP31_BENCH); do echo $$file; done; } > $(LOCKSTEP31_SOURCES).new
	@cmp -s $(LOCKSTEP31_SOURCES).new $(LOCKSTEP31_SOURCES) && rm $(LOCKSTEP31_SOURCES).new \
	  || mv $(LOCKSTEP31_SOURCES).new $(LOCKSTEP31_SOURCES)
	@echo "lockstep: $(LOCKSTEP31_RTL_FILES) against $(LOCKSTEP31_REF_FILES)"

# The RTL's own assertions are on, among them release 3.1's checks that each
# counter's gate is open whenever its next value differs.
$(LOCKSTEP31_BINARY): $(LOCKSTEP31_SOURCES) $(wildcard $(LOCKSTEP31_DIR)/src/*/*.sv) $(LOCKSTEP31_BENCH) \
                      tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(LOCKSTEP31_DIR)/verilator
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module $(LOCKSTEP31_TOP) -Mdir $(LOCKSTEP31_DIR)/verilator -o V$(LOCKSTEP31_TOP) \
	  -f $(LOCKSTEP31_SOURCES) > $(LOCKSTEP31_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(LOCKSTEP31_DIR)/verilator.log; echo "lockstep-3.1 FAIL: build"; exit 1; }

lockstep-3.1: lockstep31-sources
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lockstep31-run

# Over the whole list, reads and clears of each kind of counter must have
# landed at every offset from -3 to +3 cycles around an increment. Reads the
# bench's summary lines from the logs in $(1).
define lockstep31_offsets
awk '/^exercised: [A-Z_]+ reads at offsets/ { \
       for (i = 0; i < 7; i++) { reads[$$2, i] += $$(7 + i); clears[$$2, i] += $$(15 + i); } } \
     END { \
       split("DROPS DISCARDS STROBE_ERRORS", names, " "); \
       for (n = 1; n <= 3; n++) { \
         line = sprintf("all runs: %s reads at offsets -3..+3:", names[n]); \
         for (i = 0; i < 7; i++) { line = line " " reads[names[n], i] + 0; if (reads[names[n], i] == 0) empty++; } \
         line = line ", clears:"; \
         for (i = 0; i < 7; i++) { line = line " " clears[names[n], i] + 0; if (clears[names[n], i] == 0) empty++; } \
         print line; \
       } \
       if (empty > 0) { print "lockstep-3.1: " empty " offsets without an access"; exit 1; } \
     }' $(1)
endef

# Runs go LOCKSTEP31_JOBS at a time, each on one thread. A run passes as the
# benches of make bench do, and its summary lines are printed with its
# verdict.
lockstep31-run: $(LOCKSTEP31_BINARY)
	@rm -rf $(LOCKSTEP31_DIR)/logs && mkdir -p $(LOCKSTEP31_DIR)/logs
	@for run in $(LOCKSTEP31_RUNS); do \
	  IFS=: read -r name mode seed cycles wrap <<< "$$run"; \
	  while [ $$(jobs -rp | wc -l) -ge $(LOCKSTEP31_JOBS) ]; do wait -n; done; \
	  ( start=$$(date +%s%N); \
	    timeout $(LOCKSTEP31_TIMEOUT) $(LOCKSTEP31_BINARY) +scan_mode=$$mode +seed=$$seed +cycles=$$cycles \
	      $${wrap:++wrap} +period_ns=6.25 > $(LOCKSTEP31_DIR)/logs/$$name.log 2>&1; \
	    echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LOCKSTEP31_DIR)/logs/$$name.rc ) & \
	done; wait
	@passed=0; failed=0; \
	for run in $(LOCKSTEP31_RUNS); do \
	  name=$${run%%:*}; log=$(LOCKSTEP31_DIR)/logs/$$name.log; \
	  read -r rc ms < $(LOCKSTEP31_DIR)/logs/$$name.rc || { rc=1; ms=0; }; \
	  if $(call sim_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %s %7d ms  %s\n' $$name $$verdict $$ms $$log; \
	  grep -h '^exercised' $$log | sed 's/^/    /'; \
	  if [ $$verdict = FAIL ]; then \
	    [ $$rc -eq 124 ] && echo "    time-out after $(LOCKSTEP31_TIMEOUT) s"; \
	    grep -m 4 -E 'ERROR|%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	covered=1; \
	$(call lockstep31_offsets,$(foreach run,$(LOCKSTEP31_RUNS),$(LOCKSTEP31_DIR)/logs/$(firstword $(subst :, ,$(run))).log)) \
	  || covered=0; \
	echo "lockstep-3.1: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$covered -eq 1 ]
