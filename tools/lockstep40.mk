# Release 4.0 and release 3.1 side by side in one simulation (make
# lockstep-4.0). Both get the same random stimulus. With hit_ready held 1 a
# run fails at the first difference at an output port; with back-pressure it
# compares the records of both ports in order and the counters at the end.
# Each RTL tree is copied into the build folder with a prefix on its module
# names, r31_ and r40_, so that both fit. LOCKSTEP40_RTL_FILES can name the
# file list of another copy of release 4.0, with paths from the top folder of
# the repository. Included by the top Makefile after tools/sim.mk.

LOCKSTEP40_DIR       := $(BUILD)/lockstep40
LOCKSTEP40_RTL_FILES ?= rtl/4.0/files.f
LOCKSTEP40_REF_FILES := rtl/3.1/files.f
LOCKSTEP40_TOP       := lodos_fex_lockstep40_tb
LOCKSTEP40_BENCH     := tb/4.0/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/4.0/lodos_fex_lockstep40_tb.sv
LOCKSTEP40_MODELS     = $(SIM_MODELS) $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
LOCKSTEP40_BINARY    := $(LOCKSTEP40_DIR)/verilator/V$(LOCKSTEP40_TOP)
LOCKSTEP40_SOURCES   := $(LOCKSTEP40_DIR)/sources.f
LOCKSTEP40_TIMEOUT   ?= 600
LOCKSTEP40_JOBS      ?= 4
LOCKSTEP40_ARGS      ?=

# name:ready:scan_mode:seed:cycles, and wrap when the run must carry the
# sample index past 2^20. ready is high (hit_ready held 1) or bp
# (back-pressure).
LOCKSTEP40_RUNS ?= high_wrap:high:0:1:4500000:wrap \
                   high_scan0_seed2:high:0:2:1200000 high_scan1_seed3:high:1:3:1200000 \
                   bp_scan0_seed4:bp:0:4:1200000 bp_scan0_seed5:bp:0:5:1200000 \
                   bp_scan1_seed6:bp:1:6:1200000 bp_scan1_seed7:bp:1:7:1200000

.PHONY: lockstep-4.0 lockstep40-sources

# Copies one list into a folder with the prefix on every module that the
# list declares, in declarations and instances alike, and writes the folder's
# own list. $(1) list, $(2) folder, $(3) prefix.
define lockstep40_copy
test -f $(1) || { echo "lockstep-4.0 FAIL: no $(1)"; exit 1; }; \
for file in $$(cat $(1)); do test -f $$file || { echo "lockstep-4.0 FAIL: no $$file"; exit 1; }; done; \
modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$(cat $(1)) | paste -sd '|'); \
test -n "$$modules" || { echo "lockstep-4.0 FAIL: no modules in $(1)"; exit 1; }; \
mkdir -p $(2); \
for file in $$(cat $(1)); do \
  sed -E "s/\b($$modules)\b/$(3)_\1/g" $$file > $(2)/$$(basename $$file); \
  echo $(2)/$$(basename $$file); \
done > $(2)/files.f
endef

# The copies are replaced only when they differ, so the bench is rebuilt only
# when a source changes.
lockstep40-sources:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@rm -rf $(LOCKSTEP40_DIR)/src.new
	@$(call lockstep40_copy,$(LOCKSTEP40_REF_FILES),$(LOCKSTEP40_DIR)/src.new/r31,r31)
	@$(call lockstep40_copy,$(LOCKSTEP40_RTL_FILES),$(LOCKSTEP40_DIR)/src.new/r40,r40)
	@sed -i 's|$(LOCKSTEP40_DIR)/src.new/|$(LOCKSTEP40_DIR)/src/|' $(LOCKSTEP40_DIR)/src.new/*/files.f
	@if diff -rq $(LOCKSTEP40_DIR)/src $(LOCKSTEP40_DIR)/src.new > /dev/null 2>&1; then \
	  rm -rf $(LOCKSTEP40_DIR)/src.new; \
	else \
	  rm -rf $(LOCKSTEP40_DIR)/src && mv $(LOCKSTEP40_DIR)/src.new $(LOCKSTEP40_DIR)/src; \
	fi
	@{ echo -DFUNCTIONAL; \
	   for file in $(LOCKSTEP40_MODELS); do echo $$file; done; \
	   echo -f $(LOCKSTEP40_DIR)/src/r31/files.f; \
	   echo -f $(LOCKSTEP40_DIR)/src/r40/files.f; \
	   for file in $(LOCKSTEP40_BENCH); do echo $$file; done; } > $(LOCKSTEP40_SOURCES).new
	@cmp -s $(LOCKSTEP40_SOURCES).new $(LOCKSTEP40_SOURCES) && rm $(LOCKSTEP40_SOURCES).new \
	  || mv $(LOCKSTEP40_SOURCES).new $(LOCKSTEP40_SOURCES)
	@echo "lockstep: $(LOCKSTEP40_RTL_FILES) against $(LOCKSTEP40_REF_FILES)"

# The RTL's own assertions are on, among them release 4.0's checks of the
# FIFO's read schedule. The binary is rebuilt when it is older than any of
# its sources, which the copies above keep stable.
define lockstep40_build
if [ ! -x $(LOCKSTEP40_BINARY) ] \
   || [ -n "$$(find $(LOCKSTEP40_SOURCES) $(LOCKSTEP40_DIR)/src $(LOCKSTEP40_BENCH) tb/cells/sg13g2_slgcp_1.sv \
              -newer $(LOCKSTEP40_BINARY) 2> /dev/null)" ]; then \
  mkdir -p $(LOCKSTEP40_DIR)/verilator; \
  echo "lockstep: building $(LOCKSTEP40_TOP)"; \
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
    --top-module $(LOCKSTEP40_TOP) -Mdir $(LOCKSTEP40_DIR)/verilator -o V$(LOCKSTEP40_TOP) \
    -f $(LOCKSTEP40_SOURCES) > $(LOCKSTEP40_DIR)/verilator.log 2>&1 \
    || { tail -n 30 $(LOCKSTEP40_DIR)/verilator.log; echo "lockstep-4.0 FAIL: build"; exit 1; }; \
fi
endef

# Over the whole list, reads and clears of each kind of counter must have
# landed at every offset from -3 to +3 cycles around an increment. Reads the
# bench's summary lines from the logs in $(1).
define lockstep40_offsets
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
       if (empty > 0) { print "lockstep-4.0: " empty " offsets without an access"; exit 1; } \
     }' $(1)
endef

# Runs go LOCKSTEP40_JOBS at a time, each on one thread. A run passes as the
# benches of make bench do, and its summary lines are printed with its
# verdict.
lockstep-4.0: lockstep40-sources
	@$(call lockstep40_build)
	@rm -rf $(LOCKSTEP40_DIR)/logs && mkdir -p $(LOCKSTEP40_DIR)/logs
	@for run in $(LOCKSTEP40_RUNS); do \
	  IFS=: read -r name ready mode seed cycles wrap <<< "$$run"; \
	  while [ $$(jobs -rp | wc -l) -ge $(LOCKSTEP40_JOBS) ]; do wait -n; done; \
	  ( start=$$(date +%s%N); \
	    timeout $(LOCKSTEP40_TIMEOUT) $(LOCKSTEP40_BINARY) +scan_mode=$$mode +seed=$$seed +cycles=$$cycles \
	      $${wrap:++wrap} $$([ $$ready = high ] && echo +ready_high) $(LOCKSTEP40_ARGS) +period_ns=6.25 \
	      > $(LOCKSTEP40_DIR)/logs/$$name.log 2>&1; \
	    echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LOCKSTEP40_DIR)/logs/$$name.rc ) & \
	done; wait
	@passed=0; failed=0; \
	for run in $(LOCKSTEP40_RUNS); do \
	  name=$${run%%:*}; log=$(LOCKSTEP40_DIR)/logs/$$name.log; \
	  read -r rc ms < $(LOCKSTEP40_DIR)/logs/$$name.rc || { rc=1; ms=0; }; \
	  if $(call sim_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-18s %s %7d ms  %s\n' $$name $$verdict $$ms $$log; \
	  grep -h '^exercised' $$log | sed 's/^/    /'; \
	  if [ $$verdict = FAIL ]; then \
	    [ $$rc -eq 124 ] && echo "    time-out after $(LOCKSTEP40_TIMEOUT) s"; \
	    grep -m 4 -E 'ERROR|%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	covered=1; \
	$(call lockstep40_offsets,$(foreach run,$(LOCKSTEP40_RUNS),$(LOCKSTEP40_DIR)/logs/$(firstword $(subst :, ,$(run))).log)) \
	  || covered=0; \
	echo "lockstep-4.0: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$covered -eq 1 ]
