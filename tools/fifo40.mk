# Unit bench of release 4.0's output FIFO (make fifo-4.0). It runs on the
# FIFO of one RTL tree, with its SRAM wrapper and the kit's SRAM model, then
# on each planted fault of tb/4.0/faults, a sed script for a copy of that
# tree's fex_output_fifo.sv, and every fault must be caught. FIFO40_RTL_FILES
# names the file list of another tree, with paths from the top folder of the
# repository. Included by the top Makefile after tools/sim.mk.

FIFO40_DIR        := $(BUILD)/fifo40
FIFO40_RTL_FILES  ?= rtl/4.0/files.f
FIFO40_UNITS      := fex_clock_gate.sv fex_sram_1024x64.sv fex_output_fifo.sv
FIFO40_TOP        := fex_output_fifo40_tb
FIFO40_BENCH      := tb/4.0/fex_output_fifo40_tb.sv
FIFO40_MODELS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     tb/cells/sg13g2_slgcp_1.sv
FIFO40_SEEDS      ?= 1 2 3 4
FIFO40_FAULT_SEED ?= 1
FIFO40_TIMEOUT    ?= 120
FIFO40_JOBS       ?= 4
FIFO40_FAULTS     ?= capture_early capture_register_early write_between_read_and_capture write_buffer_dropped full_late \
                     bypass_with_read_in_flight bypass_with_capture_due drain_one_in_three reset_keeps_capture

.PHONY: fifo-4.0 fifo40-design fifo40-faults fifo40-four-state

# The FIFO's own files from the list $(1), copied into the folder $(2) with
# a list of their own.
define fifo40_units
test -f $(1) || { echo "fifo-4.0 FAIL: no $(1)"; exit 1; }; \
mkdir -p $(2); \
for unit in $(FIFO40_UNITS); do \
  file=$$(grep -E "(^|/)$$unit\$$" $(1)); \
  test -n "$$file" && test -f "$$file" || { echo "fifo-4.0 FAIL: no $$unit in $(1)"; exit 1; }; \
  cp $$file $(2)/$$unit; \
  echo $(2)/$$unit; \
done > $(2)/files.f
endef

# Builds the bench on the list $(1) into the folder $(2), with the options $(3).
define fifo40_build
@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
@for file in $(FIFO40_BENCH) $(FIFO40_MODELS); do \
  test -f $$file || { echo "fifo-4.0 FAIL: no $$file"; exit 1; }; \
done
@{ echo -DFUNCTIONAL; \
   for file in $(FIFO40_MODELS); do echo $$file; done; \
   echo -f $(1); \
   echo $(FIFO40_BENCH); } > $(2)/sources.f
@verilator --binary --timing $(3) -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS OPT_FAST=-O1 --top-module $(FIFO40_TOP) -Mdir $(2)/verilator -o V$(FIFO40_TOP) \
  -f $(2)/sources.f > $(2)/verilator.log 2>&1 \
  || { tail -n 30 $(2)/verilator.log; echo "fifo-4.0 FAIL: build of $(1)"; exit 1; }
endef

# Runs the binary $(1) with each seed of $(2), FIFO40_JOBS at a time, logs in
# $(3). A run passes as in tools/sim.mk; a run that must fail has to end on
# BENCH FAIL or on a failed assertion, so that a crash or a time-out fails.
define fifo40_runs
rm -rf $(3) && mkdir -p $(3); \
for seed in $(2); do \
  while [ $$(jobs -rp | wc -l) -ge $(FIFO40_JOBS) ]; do wait -n; done; \
  ( start=$$(date +%s%N); \
    timeout $(FIFO40_TIMEOUT) $(1) +seed=$$seed +period_ns=6.25 > $(3)/seed$$seed.log 2>&1; \
    echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(3)/seed$$seed.rc ) & \
done; wait
endef

fifo40-design:
	@rm -rf $(FIFO40_DIR)/design
	@$(call fifo40_units,$(FIFO40_RTL_FILES),$(FIFO40_DIR)/design/rtl)
	$(call fifo40_build,$(FIFO40_DIR)/design/rtl/files.f,$(FIFO40_DIR)/design,--assert)
	@echo "== $(FIFO40_RTL_FILES)"
	@$(call fifo40_runs,$(FIFO40_DIR)/design/verilator/V$(FIFO40_TOP),$(FIFO40_SEEDS),$(FIFO40_DIR)/logs/design); \
	bad=0; \
	for seed in $(FIFO40_SEEDS); do \
	  log=$(FIFO40_DIR)/logs/design/seed$$seed.log; \
	  read -r rc ms < $(FIFO40_DIR)/logs/design/seed$$seed.rc || { rc=1; ms=0; }; \
	  if $(call sim_judge,$$log); then verdict=PASS; else verdict=FAIL; bad=$$((bad + 1)); fi; \
	  cycles=$$(sed -n 's/^run .*: \([0-9]*\) clk cycles.*/\1/p' $$log); \
	  printf '  seed %-3s %-5s %8s cycles %7d ms  %s\n' $$seed $$verdict "$${cycles:-?}" $$ms $$log; \
	  grep -h -E '^(exercised|drain)' $$log | sed 's/^/    /'; \
	  grep -m 3 -E 'ERROR|%Error|Assertion failed' $$log | sed 's/^/    /'; \
	  [ $$rc -eq 124 ] && echo "    time-out after $(FIFO40_TIMEOUT) s"; \
	done; \
	[ $$bad -eq 0 ]

FIFO40_FAULT_TARGETS := $(addprefix fifo40-fault-,$(FIFO40_FAULTS))
.PHONY: $(FIFO40_FAULT_TARGETS)

# Each fault is built twice: without the RTL's assertions, so that the
# bench's own checks must find it, and with them, to see which assertion
# stops it. It is caught if either run fails as a fault must. A script that
# leaves the file as it was fails the fault.
$(FIFO40_FAULT_TARGETS): fifo40-fault-%:
	@test -f tb/4.0/faults/$*.sed || { echo "fifo-4.0 FAIL: no tb/4.0/faults/$*.sed"; exit 1; }
	@rm -rf $(FIFO40_DIR)/faults/$* && mkdir -p $(FIFO40_DIR)/faults/$*/bench $(FIFO40_DIR)/faults/$*/assert
	@$(call fifo40_units,$(FIFO40_RTL_FILES),$(FIFO40_DIR)/faults/$*/rtl)
	@fifo=$(FIFO40_DIR)/faults/$*/rtl/fex_output_fifo.sv; \
	  sed -i -f tb/4.0/faults/$*.sed $$fifo; \
	  ! cmp -s $$fifo $$(grep -E '(^|/)fex_output_fifo\.sv$$' $(FIFO40_RTL_FILES)) \
	  || { echo "fifo-4.0 FAIL: tb/4.0/faults/$*.sed changes nothing"; exit 1; }
	$(call fifo40_build,$(FIFO40_DIR)/faults/$*/rtl/files.f,$(FIFO40_DIR)/faults/$*/bench,--no-assert)
	$(call fifo40_build,$(FIFO40_DIR)/faults/$*/rtl/files.f,$(FIFO40_DIR)/faults/$*/assert,--assert)
	@for kind in bench assert; do \
	  $(call fifo40_runs,$(FIFO40_DIR)/faults/$*/$$kind/verilator/V$(FIFO40_TOP),$(FIFO40_FAULT_SEED),$(FIFO40_DIR)/logs/$*/$$kind); \
	done; \
	seed=$(FIFO40_FAULT_SEED); \
	bench_log=$(FIFO40_DIR)/logs/$*/bench/seed$$seed.log; assert_log=$(FIFO40_DIR)/logs/$*/assert/seed$$seed.log; \
	bench_last="$$(grep -v '^- ' $$bench_log | tail -n 1)"; \
	by=""; \
	[ "$$bench_last" = "BENCH FAIL" ] && by="bench"; \
	assertion=$$(grep -m 1 -o 'Assertion failed in [A-Za-z0-9_.]*' $$assert_log | sed 's/.*\.//'); \
	[ -n "$$assertion" ] && by="$${by:+$$by and }assertion $$assertion"; \
	if [ -n "$$by" ]; then \
	  printf '  %-30s caught by %s\n' $* "$$by"; \
	  grep -m 1 ' ERROR ' $$bench_log | sed 's/^/    bench: /'; \
	else \
	  printf '  %-30s NOT CAUGHT\n' $*; \
	  tail -n 3 $$bench_log | sed 's/^/    /'; \
	  exit 1; \
	fi

fifo40-faults: $(FIFO40_FAULT_TARGETS)

fifo-4.0:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fifo40-design || failed="design"; \
	echo "== the four-state simulator, seed $(FIFO40_FAULT_SEED)"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fifo40-four-state || failed="$$failed four-state"; \
	echo "== faults, seed $(FIFO40_FAULT_SEED)"; \
	for fault in $(FIFO40_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fifo40-fault-$$fault \
	    || failed="$$failed $$fault"; \
	done; \
	total=$$(( $(words $(FIFO40_FAULTS)) + 2 )); bad=$$(echo $$failed | wc -w); \
	echo "fifo-4.0: $$((total - bad)) passed, $$bad failed"; \
	if [ -n "$$failed" ]; then echo "failed: $$failed"; exit 1; fi

# The clean design in the four-state simulator, one seed
fifo40-four-state:
	@rm -rf $(FIFO40_DIR)/four_state && mkdir -p $(FIFO40_DIR)/four_state
	@$(call fifo40_units,$(FIFO40_RTL_FILES),$(FIFO40_DIR)/four_state/rtl)
	@{ echo -DFUNCTIONAL; \
	   for file in $(FIFO40_MODELS); do echo $$file; done; \
	   echo -f $(FIFO40_DIR)/four_state/rtl/files.f; \
	   echo $(FIFO40_BENCH); } > $(FIFO40_DIR)/four_state/sources.f
	@log=$(FIFO40_DIR)/four_state/seed$(FIFO40_FAULT_SEED).log; \
	timeout $(FIFO40_TIMEOUT) poppy sim --top $(FIFO40_TOP) --seed $(FIFO40_FAULT_SEED) --timescale 1ns/1ps \
	  --threads 1 --build-threads 4 --cache $(FIFO40_DIR)/four_state/cache -f $(FIFO40_DIR)/four_state/sources.f \
	  +seed=$(FIFO40_FAULT_SEED) +period_ns=6.25 > $$log 2>&1; rc=$$?; \
	grep -h -E '^(exercised|drain)' $$log; \
	if $(call sim_judge,$$log); then echo "fifo-4.0 four-state: PASS"; \
	else grep -m 3 -E 'ERROR|Error|Assertion' $$log; echo "fifo-4.0 four-state: FAIL, rc $$rc"; exit 1; fi
