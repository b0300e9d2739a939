# Release 3.0 benches of the APB bridge, tb/3.0

PYTHON            ?= python3
BENCH30_DIR       := $(BUILD)/tb30
# paths from the top folder, in the copy of release 2.1 that make r21-sources writes
BENCH30_RTL_FILES ?= $(BUILD)/eco21/src/rtl/files.f
BENCH30_TB_DIR    ?= $(BUILD)/eco21/src/tb
BENCH30_SEED      ?= 1
BENCH30_TIMEOUT   ?= 120
HOLD_RUNS         ?= hold repost
HOLD_SCAN_MODES   := 1 0
HOLD_TOP          := lodos_fex_apb_hold_tb
HOLD_BENCH         = $(BENCH30_TB_DIR)/lodos_fex_tb_pkg.sv $(BENCH30_TB_DIR)/lodos_fex_apb_master.sv \
                     tb/3.0/lodos_fex_apb_hold_tb.sv
HOLD_MODELS        = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                     $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(BENCH30_TB_DIR)/cells/sg13g2_slgcp_1.sv
HOLD_FAULTS       := held_access_adopts_answer repeat_served_once
# the first $error ends a Poppy run, as it ends a Verilator one, so that no
# log with an $error closes on BENCH PASS
HOLD_POPPY_FLAGS  := --top $(HOLD_TOP) --seed $(BENCH30_SEED) --timescale 1ns/1ps --threads 1 --build-threads 4 \
                     --stop-after-errors 1

.PHONY: bench30 bench-apb-hold bench-apb-hold-poppy bench-apb-hold-faults mutant1-compare

bench30: bench-apb-hold bench-apb-hold-faults mutant1-compare

# source list in $(2)/sources.f for the RTL file list $(1)
define hold_sources
@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
@for file in $(1) $(HOLD_BENCH) $(HOLD_MODELS); do \
  test -f $$file || { echo "bench30 FAIL: no $$file"; exit 1; }; \
done
@mkdir -p $(2)
@{ echo -DFUNCTIONAL; \
   for file in $(HOLD_MODELS); do echo $$file; done; \
   echo -f $(1); \
   for file in $(HOLD_BENCH); do echo $$file; done; } > $(2)/sources.f
endef

# the bench built from $(2)/sources.f into $(2)/verilator
define hold_build
$(call hold_sources,$(1),$(2))
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module $(HOLD_TOP) -Mdir $(2)/verilator -o V$(HOLD_TOP) \
  -f $(2)/sources.f > $(2)/verilator.log 2>&1 \
  || { tail -n 30 $(2)/verilator.log; exit 1; }
endef

# The runs $(4) at both levels of scan_mode with the command $(1), logs in
# $(2). With $(3) = PASS a run passes as in tools/sim.mk. With $(3) = FAIL it
# must end on BENCH FAIL, so that a crash or a time-out fails the target.
define hold_runs
@mkdir -p $(2); good=0; bad=0; \
for run in $(4); do for mode in $(HOLD_SCAN_MODES); do \
  log=$(2)/$${run}_$$mode.log; \
  start=$$(date +%s%N); \
  timeout $(BENCH30_TIMEOUT) $(1) +test=$$run +scan_mode=$$mode +seed=$(BENCH30_SEED) > $$log 2>&1; rc=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last="$$(grep -v '^- ' $$log | tail -n 1)"; \
  if [ $$rc -eq 0 ] && ! grep -qE '^%Error|Assertion failed|^BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
    verdict=PASS; \
  elif [ "$$last" = "BENCH FAIL" ]; then \
    verdict=FAIL; \
  else \
    verdict="FAIL, rc $$rc, no verdict"; \
  fi; \
  if [ "$$verdict" = $(3) ]; then good=$$((good + 1)); else bad=$$((bad + 1)); fi; \
  summary=$$(sed -n 's/^run .*: \([0-9]* trials\).*, \([0-9]* errors\)$$/\1, \2/p' $$log); \
  printf '%-7s scan_mode %s  %-5s %-22s %6d ms  %s\n' $$run $$mode "$$verdict" "$${summary:-no summary}" $$ms $$log; \
  grep -m 3 -E ' ERROR |%Error' $$log | sed 's/^/    /'; \
done; done; \
echo "$$good runs ended $(3) as they must, $$bad did not"; \
[ $$bad -eq 0 ]
endef

# RTL of $(BENCH30_RTL_FILES) copied to $(BENCH30_DIR)/$(1)/rtl, with the
# patch $(2)
define hold_copy
@test -f $(BENCH30_RTL_FILES) || { echo "bench30 FAIL: no $(BENCH30_RTL_FILES)"; exit 1; }
@rm -rf $(BENCH30_DIR)/$(1)/rtl && mkdir -p $(BENCH30_DIR)/$(1)/rtl
@for file in $$(grep -E '\.s?v$$' $(BENCH30_RTL_FILES)); do \
  cp $$file $(BENCH30_DIR)/$(1)/rtl/ || exit 1; \
  echo $(BENCH30_DIR)/$(1)/rtl/$$(basename $$file); \
done > $(BENCH30_DIR)/$(1)/rtl/files.f
@patch -s -p1 -d $(BENCH30_DIR)/$(1) < $(2) || { echo "bench30 FAIL: $(2) does not apply"; exit 1; }
endef

bench-apb-hold: r21-sources
	$(call hold_build,$(BENCH30_RTL_FILES),$(BENCH30_DIR)/design)
	$(call hold_runs,$(BENCH30_DIR)/design/verilator/V$(HOLD_TOP),$(BENCH30_DIR)/logs/design,PASS,$(HOLD_RUNS))

bench-apb-hold-poppy: r21-sources
	$(call hold_sources,$(BENCH30_RTL_FILES),$(BENCH30_DIR)/poppy)
	$(call hold_runs,poppy sim $(HOLD_POPPY_FLAGS) --cache $(BENCH30_DIR)/poppy/cache -f $(BENCH30_DIR)/poppy/sources.f,$(BENCH30_DIR)/logs/poppy,PASS,$(HOLD_RUNS))

HOLD_FAULT_TARGETS := $(addprefix hold-fault-,$(HOLD_FAULTS))
.PHONY: $(HOLD_FAULT_TARGETS)

bench-apb-hold-faults: $(HOLD_FAULT_TARGETS)

$(HOLD_FAULT_TARGETS): hold-fault-%: r21-sources
	@echo "== $*"
	$(call hold_copy,faults/$*,tb/3.0/faults/$*.patch)
	$(call hold_build,$(BENCH30_DIR)/faults/$*/rtl/files.f,$(BENCH30_DIR)/faults/$*)
	$(call hold_runs,$(BENCH30_DIR)/faults/$*/verilator/V$(HOLD_TOP),$(BENCH30_DIR)/logs/$*,FAIL,hold)

# Both copies must pass, since the mutant stays inside the interface. The
# table lists every trial whose completion or answer differs.
MUTANT1_PAIRS = $(foreach run,$(HOLD_RUNS),$(foreach mode,$(HOLD_SCAN_MODES),\
                  $(BENCH30_DIR)/logs/design/$(run)_$(mode).log:$(BENCH30_DIR)/logs/mutant1/$(run)_$(mode).log))

mutant1-compare: bench-apb-hold
	$(call hold_copy,mutant1,tb/3.0/faults/ack_meta_unreset.patch)
	$(call hold_build,$(BENCH30_DIR)/mutant1/rtl/files.f,$(BENCH30_DIR)/mutant1)
	$(call hold_runs,$(BENCH30_DIR)/mutant1/verilator/V$(HOLD_TOP),$(BENCH30_DIR)/logs/mutant1,PASS,$(HOLD_RUNS))
	@$(PYTHON) tb/3.0/side_by_side.py --names design,mutant $(MUTANT1_PAIRS) > $(BENCH30_DIR)/mutant1_compare.txt; \
	  status=$$?; cat $(BENCH30_DIR)/mutant1_compare.txt; exit $$status
