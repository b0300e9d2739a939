# Directed bench of short scan-mode core resets against record_held and
# strobe_spacing (make reset-pulse), in Verilator and in Poppy, with the
# RTL's assertions on, on release 4.0's and release 3.1's trees and on
# faulty copies of them. Included by the top Makefile after tools/sim.mk.

RESET_PULSE_DIR         := $(BUILD)/reset-pulse
RESET_PULSE_MODELS       = $(SIM_MODELS) $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
RESET_PULSE_TOP         := reset_pulse_tb
RESET_PULSE_BENCH       := tb/4.0/reset_pulse_tb.sv
RESET_PULSE_SIMULATORS  ?= verilator poppy
RESET_PULSE_SEED        ?= 1
RESET_PULSE_TIMEOUT     ?= 120
RESET_PULSE_HELD_CASES  := held_start held_third held_toggle held_ready_low held_full
RESET_PULSE_CASES       := $(RESET_PULSE_HELD_CASES) cycle_sweep long_reset no_pulse strobe_restart strobe_four

# Each fault is SCRIPT-RELEASE: tb/4.0/faults/SCRIPT.sed applied to one file
# of a copy of that release's tree. A run is CASE:PASS, or CASE:NAME when the
# assertion NAME must be the first to fail.
RESET_PULSE_FAULTS      ?= record_held_unexcused-4.0 record_held_unexcused-3.1 strobe_spacing_unexcused-3.1 \
                           record_dropped-4.0

reset_pulse_file_record_held_unexcused    := fex_record_packer.sv
reset_pulse_file_strobe_spacing_unexcused := fex_sample_packer.sv
reset_pulse_file_record_dropped           := fex_record_packer.sv

# Poppy stops the pending attempt of record_held when rst_n falls, as the
# standard's disable iff does, so only Verilator raises the false alarm.
reset_pulse_verilator_record_held_unexcused    := $(addsuffix :record_held,$(RESET_PULSE_HELD_CASES)) no_pulse:PASS
reset_pulse_poppy_record_held_unexcused        := $(addsuffix :PASS,$(RESET_PULSE_HELD_CASES) no_pulse)
reset_pulse_verilator_strobe_spacing_unexcused := strobe_restart:strobe_spacing strobe_four:PASS
reset_pulse_poppy_strobe_spacing_unexcused     := strobe_restart:strobe_spacing strobe_four:PASS

# A record dropped in the cycle after a pulse is excused like one that the
# pulse cleared, so the real fault is judged where records are held with no
# pulse near.
reset_pulse_verilator_record_dropped           := no_pulse:record_held held_full:record_held
reset_pulse_poppy_record_dropped               := no_pulse:record_held held_full:record_held

.PHONY: reset-pulse reset-pulse-4.0 reset-pulse-3.1 reset-pulse-faults

# Source list for the tree $(1) in the folder $(2)
define reset_pulse_sources
test -n "$(PDK_ROOT)" || { echo "reset-pulse FAIL: PDK_ROOT is not set"; exit 1; }; \
test -f $(1) || { echo "reset-pulse FAIL: no $(1)"; exit 1; }; \
for file in $$(cat $(1)) $(RESET_PULSE_BENCH) $(RESET_PULSE_MODELS); do \
  test -f $$file || { echo "reset-pulse FAIL: no $$file"; exit 1; }; \
done; \
mkdir -p $(2); \
{ echo -DFUNCTIONAL; \
  for file in $(RESET_PULSE_MODELS); do echo $$file; done; \
  echo -f $(1); \
  echo $(RESET_PULSE_BENCH); } > $(2)/sources.f
endef

# Builds and runs the tree $(1) in the folder $(2), with the runs $(3) in
# Verilator and $(4) in Poppy. Verilator stops at the first failed assertion,
# while Poppy goes on, names the assertion on the line after the failure, and
# ends with the bench's own verdict. The line gives the number of other
# assertions that failed after the first and, in parentheses, that verdict. A
# run that ends any other way fails, a time-out or a crash included.
define reset_pulse_check
@$(call reset_pulse_sources,$(1),$(2))
@echo "reset-pulse: $(1)"
@status=0; \
for simulator in $(RESET_PULSE_SIMULATORS); do \
  case $$simulator in \
    verilator) \
      runs="$(3)"; \
      verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
        --top-module $(RESET_PULSE_TOP) -Mdir $(2)/verilator -o V$(RESET_PULSE_TOP) \
        -f $(2)/sources.f > $(2)/verilator.log 2>&1 \
        || { tail -n 20 $(2)/verilator.log; echo "reset-pulse FAIL: Verilator build of $(1)"; exit 1; }; \
      command="$(2)/verilator/V$(RESET_PULSE_TOP)";; \
    poppy) \
      runs="$(4)"; \
      command="poppy sim --top $(RESET_PULSE_TOP) --seed $(RESET_PULSE_SEED) --timescale 1ns/1ps --threads 1 \
               --build-threads 4 --cache $(2)/poppy-cache -f $(2)/sources.f";; \
    *) echo "reset-pulse FAIL: unknown simulator $$simulator"; exit 1;; \
  esac; \
  mkdir -p $(2)/logs/$$simulator; \
  for run in $$runs; do \
    name=$${run%%:*}; expect=$${run##*:}; log=$(2)/logs/$$simulator/$$name.log; \
    [ $$expect = PASS ] || expect="ALARM $$expect"; \
    start=$$(date +%s%N); \
    timeout $(RESET_PULSE_TIMEOUT) $$command +test=$$name +seed=$(RESET_PULSE_SEED) +period_ns=6.25 > $$log 2>&1; rc=$$?; \
    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
    fired=$$(grep -iA1 'assertion failed' $$log | grep -oE '(Assertion failed in|Scope:) [^ :]+' \
             | sed 's/.*[ .]//' | awk '!seen[$$0]++'); \
    first=$$(echo $$fired | cut -d ' ' -f 1); others=$$(( $$(echo $$fired | wc -w) - 1 )); \
    if $(call sim_judge,$$log); then verdict=PASS; \
    elif [ $$rc -ne 124 ] && [ -n "$$first" ]; then verdict="ALARM $$first"; \
    else verdict="FAIL, rc $$rc"; fi; \
    if [ "$$verdict" = "$$expect" ]; then result=ok; else result=WRONG; status=1; fi; \
    bench=$$(grep -h '^BENCH ' $$log | tail -n 1 | sed 's/^BENCH //'); \
    case $$verdict in ALARM*) \
      [ $$others -gt 0 ] && verdict="$$verdict +$$others"; \
      [ -n "$$bench" ] && verdict="$$verdict (bench $$bench)";; esac; \
    printf '  %-9s %-15s %-5s %-34s %6d ms  %s\n' $$simulator $$name $$result "$$verdict" $$ms $$log; \
    grep -E ' ERROR |^ERROR:|^%Error' $$log | grep -v 'assertion failed\|Assertion failed\|\$$stop' | head -n 3 | sed 's/^/      /'; \
    grep -h '^exercised' $$log | sed 's/^/      /'; \
  done; \
done; \
exit $$status
endef

reset-pulse-4.0:
	$(call reset_pulse_check,rtl/4.0/files.f,$(RESET_PULSE_DIR)/4.0,$(addsuffix :PASS,$(RESET_PULSE_CASES)),$(addsuffix :PASS,$(RESET_PULSE_CASES)))

reset-pulse-3.1:
	$(call reset_pulse_check,rtl/3.1/files.f,$(RESET_PULSE_DIR)/3.1,$(addsuffix :PASS,$(RESET_PULSE_CASES)),$(addsuffix :PASS,$(RESET_PULSE_CASES)))

RESET_PULSE_FAULT_TARGETS := $(addprefix reset-pulse-fault-,$(RESET_PULSE_FAULTS))
.PHONY: $(RESET_PULSE_FAULT_TARGETS)

# A script that leaves its file as it was fails.
$(RESET_PULSE_FAULT_TARGETS): reset-pulse-fault-%:
	@script=$(word 1,$(subst -, ,$*)); release=$(word 2,$(subst -, ,$*)); file=$(reset_pulse_file_$(word 1,$(subst -, ,$*))); \
	  copy=$(RESET_PULSE_DIR)/faults/$*/rtl; \
	  test -f tb/4.0/faults/$$script.sed || { echo "reset-pulse FAIL: no tb/4.0/faults/$$script.sed"; exit 1; }; \
	  test -n "$$file" || { echo "reset-pulse FAIL: no file named for $$script"; exit 1; }; \
	  test -f rtl/$$release/files.f || { echo "reset-pulse FAIL: no rtl/$$release/files.f"; exit 1; }; \
	  rm -rf $$copy && mkdir -p $$copy || exit 1; \
	  for source in $$(cat rtl/$$release/files.f); do \
	    cp $$source $$copy/ || exit 1; \
	    echo $$copy/$$(basename $$source); \
	  done > $$copy/files.f; \
	  test -f $$copy/$$file || { echo "reset-pulse FAIL: no $$file in rtl/$$release"; exit 1; }; \
	  sed -i -f tb/4.0/faults/$$script.sed $$copy/$$file; \
	  ! cmp -s $$copy/$$file rtl/$$release/$$file \
	  || { echo "reset-pulse FAIL: tb/4.0/faults/$$script.sed changes nothing in rtl/$$release/$$file"; exit 1; }
	@echo "== fault $*"
	$(call reset_pulse_check,$(RESET_PULSE_DIR)/faults/$*/rtl/files.f,$(RESET_PULSE_DIR)/faults/$*,$(reset_pulse_verilator_$(word 1,$(subst -, ,$*))),$(reset_pulse_poppy_$(word 1,$(subst -, ,$*))))

# every fault, even after one that was missed
reset-pulse-faults:
	@caught=0; missed=""; \
	for fault in $(RESET_PULSE_FAULTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-pulse-fault-$$fault; then \
	    caught=$$((caught + 1)); else missed="$$missed $$fault"; fi; \
	done; \
	echo "reset-pulse faults: $$caught as expected, $$(echo $$missed | wc -w) not$${missed:+ ($$missed )}"; \
	[ -z "$$missed" ]

reset-pulse:
	@start=$$(date +%s); status=0; \
	for target in reset-pulse-4.0 reset-pulse-3.1 reset-pulse-faults; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	echo "reset-pulse: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "reset-pulse PASS"; else echo "reset-pulse FAIL"; fi; \
	exit $$status
