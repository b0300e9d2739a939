# Directed bench of the strobe_spacing assertion around core resets (make
# strobe-4.0), in Verilator and in Poppy, with the RTL's assertions on.
# STROBE40_RTL_FILES names the tree under test, STROBE40_OLD_FILES release
# 3.1's, whose own correction of the assertion must pass the same cases, with
# paths from the top folder of the repository. Included by the top Makefile
# after tools/sim.mk.

STROBE40_DIR         := $(BUILD)/strobe40
STROBE40_MODELS       = $(SIM_MODELS) $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
STROBE40_RTL_FILES   ?= rtl/4.0/files.f
STROBE40_OLD_FILES   ?= rtl/3.1/files.f
STROBE40_TOP         := strobe_spacing_tb
STROBE40_BENCH       := tb/4.0/strobe_spacing_tb.sv
STROBE40_SIMULATORS  ?= verilator poppy
STROBE40_SEED        ?= 1
STROBE40_TIMEOUT     ?= 300
STROBE40_CASES       ?= short_reset_gap2 short_reset_gap3 short_reset_gap4 one_edge_reset long_reset \
                        functional_reset steady random
# release 3.1 must fire its assertion in the first list and pass the second
STROBE40_ALARM_CASES ?=
STROBE40_QUIET_CASES ?= $(STROBE40_CASES)
STROBE40_FAULTS      ?= strobe_compare_loose strobe_back_to_back strobe_phase_held
STROBE40_FAULT_CASES ?= steady random

.PHONY: strobe-4.0 strobe40-design strobe40-release31 strobe40-faults

# Source list for the tree $(1) in the folder $(2)
define strobe40_sources
test -n "$(PDK_ROOT)" || { echo "strobe-4.0 FAIL: PDK_ROOT is not set"; exit 1; }; \
test -f $(1) || { echo "strobe-4.0 FAIL: no $(1)"; exit 1; }; \
for file in $$(cat $(1)) $(STROBE40_BENCH) $(STROBE40_MODELS); do \
  test -f $$file || { echo "strobe-4.0 FAIL: no $$file"; exit 1; }; \
done; \
mkdir -p $(2); \
{ echo -DFUNCTIONAL; \
  for file in $(STROBE40_MODELS); do echo $$file; done; \
  echo -f $(1); \
  echo $(STROBE40_BENCH); } > $(2)/sources.f
endef

# Builds and runs the tree $(1) in the folder $(2) with each simulator, the
# cases of $(3) expected to pass and those of $(4) to fail strobe_spacing.
# Verilator stops at the first failed assertion, while Poppy goes on and
# names the assertion on the line after the failure. A case that ends any
# other way fails, a time-out or a crash included.
define strobe40_check
@$(call strobe40_sources,$(1),$(2))
@echo "strobe: $(1)"
@status=0; \
for simulator in $(STROBE40_SIMULATORS); do \
  case $$simulator in \
    verilator) \
      verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
        --top-module $(STROBE40_TOP) -Mdir $(2)/verilator -o V$(STROBE40_TOP) \
        -f $(2)/sources.f > $(2)/verilator.log 2>&1 \
        || { tail -n 20 $(2)/verilator.log; echo "strobe-4.0 FAIL: Verilator build of $(1)"; exit 1; }; \
      command="$(2)/verilator/V$(STROBE40_TOP)";; \
    poppy) \
      command="poppy sim --top $(STROBE40_TOP) --seed $(STROBE40_SEED) --timescale 1ns/1ps --threads 1 \
               --build-threads 4 --cache $(2)/poppy-cache -f $(2)/sources.f";; \
    *) echo "strobe-4.0 FAIL: unknown simulator $$simulator"; exit 1;; \
  esac; \
  mkdir -p $(2)/logs/$$simulator; \
  for run in $(addsuffix :PASS,$(3)) $(addsuffix :ALARM,$(4)); do \
    name=$${run%%:*}; expect=$${run##*:}; log=$(2)/logs/$$simulator/$$name.log; \
    start=$$(date +%s%N); \
    timeout $(STROBE40_TIMEOUT) $$command +test=$$name +seed=$(STROBE40_SEED) +period_ns=6.25 > $$log 2>&1; rc=$$?; \
    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    if $(call sim_judge,$$log); then verdict=PASS; \
    elif [ $$rc -ne 124 ] && grep -iA1 'assertion failed' $$log | grep -q 'strobe_spacing'; then verdict=ALARM; \
    else verdict="FAIL, rc $$rc"; fi; \
    if [ "$$verdict" = $$expect ]; then result=ok; else result=WRONG; status=1; fi; \
    printf '  %-9s %-18s %-5s %-13s %6d ms  %s\n' $$simulator $$name $$result "$$verdict" $$ms $$log; \
    grep -E ' ERROR |^%Error|^ERROR:|Scope:' $$log | head -n 4 | sed 's/^/      /'; \
    grep -h '^exercised' $$log | sed 's/^/      /'; \
  done; \
done; \
exit $$status
endef

strobe40-design:
	$(call strobe40_check,$(STROBE40_RTL_FILES),$(STROBE40_DIR)/design,$(STROBE40_CASES),)

strobe40-release31:
	$(call strobe40_check,$(STROBE40_OLD_FILES),$(STROBE40_DIR)/release31,$(STROBE40_QUIET_CASES),$(STROBE40_ALARM_CASES))

STROBE40_FAULT_TARGETS := $(addprefix strobe40-fault-,$(STROBE40_FAULTS))
.PHONY: $(STROBE40_FAULT_TARGETS)

# Each fault is a copy of the tree with one sed script of tb/4.0/faults
# applied to its fex_capture.sv, and the assertion must stop every case of
# STROBE40_FAULT_CASES. A script that leaves the file as it was fails.
$(STROBE40_FAULT_TARGETS): strobe40-fault-%:
	@test -f tb/4.0/faults/$*.sed || { echo "strobe-4.0 FAIL: no tb/4.0/faults/$*.sed"; exit 1; }
	@test -f $(STROBE40_RTL_FILES) || { echo "strobe-4.0 FAIL: no $(STROBE40_RTL_FILES)"; exit 1; }
	@rm -rf $(STROBE40_DIR)/faults/$*/rtl && mkdir -p $(STROBE40_DIR)/faults/$*/rtl
	@for file in $$(cat $(STROBE40_RTL_FILES)); do \
	  cp $$file $(STROBE40_DIR)/faults/$*/rtl/ || exit 1; \
	  echo $(STROBE40_DIR)/faults/$*/rtl/$$(basename $$file); \
	done > $(STROBE40_DIR)/faults/$*/rtl/files.f
	@capture=$(STROBE40_DIR)/faults/$*/rtl/fex_capture.sv; \
	  test -f $$capture || { echo "strobe-4.0 FAIL: no fex_capture.sv in $(STROBE40_RTL_FILES)"; exit 1; }; \
	  sed -i -f tb/4.0/faults/$*.sed $$capture; \
	  ! cmp -s $$capture $$(grep '/fex_capture\.sv$$' $(STROBE40_RTL_FILES)) \
	  || { echo "strobe-4.0 FAIL: tb/4.0/faults/$*.sed changes nothing"; exit 1; }
	@echo "== fault $*"
	$(call strobe40_check,$(STROBE40_DIR)/faults/$*/rtl/files.f,$(STROBE40_DIR)/faults/$*,,$(STROBE40_FAULT_CASES))

# every fault, even after one that was missed
strobe40-faults:
	@caught=0; missed=""; \
	for fault in $(STROBE40_FAULTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) strobe40-fault-$$fault; then \
	    caught=$$((caught + 1)); else missed="$$missed $$fault"; fi; \
	done; \
	echo "strobe faults: $$caught caught, $$(echo $$missed | wc -w) missed$${missed:+ ($$missed )}"; \
	[ -z "$$missed" ]

strobe-4.0:
	@status=0; \
	for target in strobe40-design strobe40-release31 strobe40-faults; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "strobe-4.0 PASS"; else echo "strobe-4.0 FAIL"; fi; \
	exit $$status
