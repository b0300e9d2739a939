# Unit bench of the event counters in fex_registers (make counters-3.1). It
# runs on one RTL tree, then on each planted fault of tb/3.1/faults, a sed
# script for that tree's fex_registers.sv, and every fault must fail it.
# COUNTERS31_RTL_FILES names the file list of another tree, with paths from
# the top folder of the repository. Included by the top Makefile after
# tools/sim.mk.

COUNTERS31_DIR        := $(BUILD)/counters31
COUNTERS31_RTL_FILES  ?= rtl/3.1/files.f
COUNTERS31_TOP        := fex_counters_tb
COUNTERS31_BENCH      := tb/lodos_fex_tb_pkg.sv tb/3.1/fex_counters_tb.sv
COUNTERS31_SEEDS      ?= 1 2 3 4
COUNTERS31_FAULT_SEED ?= 1
COUNTERS31_TIMEOUT    ?= 300
COUNTERS31_JOBS       ?= 4
COUNTERS31_FAULTS     ?= gate_without_clear gate_without_increment gate_enable_registered gate_neighbour_event \
                         gate_shuts_early count_late count_early clear_loses_event saturation_wraps

.PHONY: counters-3.1 counters31-design counters31-faults

# Builds the bench on the list $(1) into the folder $(2), with the options
# $(3). The bench's per-counter loops are left rolled, which cuts its C++
# build from about 85 s to 20 s.
define counters31_build
@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
@for file in $(1) $(COUNTERS31_BENCH) $(SIM_MODELS); do \
  test -f $$file || { echo "counters-3.1 FAIL: no $$file"; exit 1; }; \
done
@mkdir -p $(2)
@{ echo -DFUNCTIONAL; \
   for file in $(SIM_MODELS); do echo $$file; done; \
   echo -f $(1); \
   for file in $(COUNTERS31_BENCH); do echo $$file; done; } > $(2)/sources.f
@echo "counters: building $(1)"
@verilator --binary --timing $(3) -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --unroll-count 4 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module $(COUNTERS31_TOP) -Mdir $(2)/verilator -o V$(COUNTERS31_TOP) \
  -f $(2)/sources.f > $(2)/verilator.log 2>&1 \
  || { tail -n 30 $(2)/verilator.log; echo "counters-3.1 FAIL: build of $(1)"; exit 1; }
endef

# Runs the binary $(1) with each seed of $(2), COUNTERS31_JOBS at a time,
# logs in $(3). With $(4) = PASS a run passes as in tools/sim.mk. With $(4) =
# FAIL it must end on BENCH FAIL, so that a crash or a time-out fails.
define counters31_runs
@rm -rf $(3) && mkdir -p $(3)
@for seed in $(2); do \
  while [ $$(jobs -rp | wc -l) -ge $(COUNTERS31_JOBS) ]; do wait -n; done; \
  ( start=$$(date +%s%N); \
    timeout $(COUNTERS31_TIMEOUT) $(1) +seed=$$seed +period_ns=6.25 > $(3)/seed$$seed.log 2>&1; \
    echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(3)/seed$$seed.rc ) & \
done; wait
@good=0; bad=0; \
for seed in $(2); do \
  log=$(3)/seed$$seed.log; \
  read -r rc ms < $(3)/seed$$seed.rc || { rc=1; ms=0; }; \
  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
  if $(call sim_judge,$$log); then verdict=PASS; \
  elif [ "$$last" = "BENCH FAIL" ]; then verdict=FAIL; \
  else verdict="FAIL, rc $$rc, no verdict"; fi; \
  if [ "$$verdict" = $(4) ]; then good=$$((good + 1)); else bad=$$((bad + 1)); fi; \
  cycles=$$(sed -n 's/^run .*: \([0-9]*\) clk cycles.*/\1/p' $$log); \
  printf '  seed %-3s %-24s %8s cycles %7d ms  %s\n' $$seed "$$verdict" "$${cycles:-?}" $$ms $$log; \
  if [ $(4) = PASS ]; then grep -h '^exercised' $$log | sed 's/^/    /'; fi; \
  grep -m 2 -E ' ERROR |%Error' $$log | sed 's/^/    /'; \
done; \
[ $$bad -eq 0 ]
endef

counters31-design:
	$(call counters31_build,$(COUNTERS31_RTL_FILES),$(COUNTERS31_DIR)/design,--assert)
	@echo "== $(COUNTERS31_RTL_FILES)"
	$(call counters31_runs,$(COUNTERS31_DIR)/design/verilator/V$(COUNTERS31_TOP),$(COUNTERS31_SEEDS),$(COUNTERS31_DIR)/logs/design,PASS)

COUNTERS31_FAULT_TARGETS := $(addprefix counters31-fault-,$(COUNTERS31_FAULTS))
.PHONY: $(COUNTERS31_FAULT_TARGETS)

# Each fault is a copy of the tree with one sed script applied to its
# fex_registers.sv. A script that leaves the file as it was fails the fault.
# The copies are built without the RTL's assertions, which would stop most
# of these faults at once, so that the bench's own checks must find them.
$(COUNTERS31_FAULT_TARGETS): counters31-fault-%:
	@test -f tb/3.1/faults/$*.sed || { echo "counters-3.1 FAIL: no tb/3.1/faults/$*.sed"; exit 1; }
	@test -f $(COUNTERS31_RTL_FILES) || { echo "counters-3.1 FAIL: no $(COUNTERS31_RTL_FILES)"; exit 1; }
	@rm -rf $(COUNTERS31_DIR)/faults/$* && mkdir -p $(COUNTERS31_DIR)/faults/$*/rtl
	@for file in $$(cat $(COUNTERS31_RTL_FILES)); do \
	  cp $$file $(COUNTERS31_DIR)/faults/$*/rtl/ || exit 1; \
	  echo $(COUNTERS31_DIR)/faults/$*/rtl/$$(basename $$file); \
	done > $(COUNTERS31_DIR)/faults/$*/rtl/files.f
	@registers=$(COUNTERS31_DIR)/faults/$*/rtl/fex_registers.sv; \
	  test -f $$registers || { echo "counters-3.1 FAIL: no fex_registers.sv in $(COUNTERS31_RTL_FILES)"; exit 1; }; \
	  sed -i -f tb/3.1/faults/$*.sed $$registers; \
	  ! cmp -s $$registers $$(grep '/fex_registers\.sv$$' $(COUNTERS31_RTL_FILES)) \
	  || { echo "counters-3.1 FAIL: tb/3.1/faults/$*.sed changes nothing"; exit 1; }
	$(call counters31_build,$(COUNTERS31_DIR)/faults/$*/rtl/files.f,$(COUNTERS31_DIR)/faults/$*,--no-assert)
	@echo "== fault $*"
	$(call counters31_runs,$(COUNTERS31_DIR)/faults/$*/verilator/V$(COUNTERS31_TOP),$(COUNTERS31_FAULT_SEED),$(COUNTERS31_DIR)/logs/$*,FAIL)

# every fault, even after one that passed the bench
counters31-faults:
	@caught=0; missed=""; \
	for fault in $(COUNTERS31_FAULTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) counters31-fault-$$fault; then \
	    caught=$$((caught + 1)); else missed="$$missed $$fault"; fi; \
	done; \
	echo "counters faults: $$caught caught, $$(echo $$missed | wc -w) missed$${missed:+ ($$missed )}"; \
	[ -z "$$missed" ]

counters-3.1:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) counters31-design || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) counters31-faults || status=1; \
	if [ $$status -eq 0 ]; then echo "counters-3.1 PASS"; else echo "counters-3.1 FAIL"; fi; \
	exit $$status
