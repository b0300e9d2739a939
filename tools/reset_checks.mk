# Reset table checks of tb/4.0/fex_reset_checks.sv on the sign-off bench
# (make reset-checks), and on a copy of the RTL with mutant 1 applied, where
# the check must fail (make reset-checks-mutant1). Sources, macros, the
# bench's top, its runs and the clock period come from RESET_CHECKS_DESIGN
# (release 4.0's by default, design_3.1.json for release 3.1), as the
# sign-off command takes them; mutant 1's run is the design's run of
# apb_reset_taken. The -poppy targets do the same in Poppy. The bench files
# must exist, so the targets run make r21-sources first. Included by the top
# Makefile after tools/sim.mk.

RESET_CHECKS_DIR         ?= $(BUILD)/reset_checks/$(basename $(notdir $(RESET_CHECKS_DESIGN)))
RESET_CHECKS_DESIGN      ?= design_4.0.json
RESET_CHECKS_FILE        ?= tb/4.0/fex_reset_checks.sv
RESET_CHECKS_TIMEOUT     ?= 120
RESET_CHECKS_MUTANT1     := tb/3.0/faults/ack_meta_unreset.patch
RESET_CHECKS_MODELS       = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/cells/sg13g2_slgcp_1.sv
RESET_CHECKS_POPPY_FLAGS := --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 4 \
                            --stop-after-errors 1

.PHONY: reset-checks reset-checks-mutant1 reset-checks-poppy reset-checks-mutant1-poppy

# From the design file: the models of its macros, the RTL list, the bench
# list with the check file added once, the bench's top, one line of plusargs
# for each run, mutant 1's run, and the first clock's period
define reset_checks_lists
@mkdir -p $(1)
@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  bench = design["bench"]["files"] + ([sys.argv[2]] if sys.argv[2] and sys.argv[2] not in design["bench"]["files"] else []); \
  open(sys.argv[3] + "/models.f", "w").write("".join(sys.argv[4] + "/" + m + ".v\n" for m in design["macros"])); \
  open(sys.argv[3] + "/rtl.f", "w").write("".join(f + "\n" for f in design["files"])); \
  open(sys.argv[3] + "/bench.f", "w").write("".join(f + "\n" for f in bench)); \
  open(sys.argv[3] + "/runs.txt", "w").write("".join(p + "\n" for p in design["bench"]["plusargs"])); \
  open(sys.argv[3] + "/top.txt", "w").write(design["bench"]["top"] + "\n"); \
  runs = [p for p in design["bench"]["plusargs"] if "apb_reset_taken" in p]; \
  open(sys.argv[3] + "/mutant1_run.txt", "w").write(runs[0] + "\n"); \
  open(sys.argv[3] + "/period.txt", "w").write("%g\n" % design["clocks"][0]["period_ns"])' \
  $(RESET_CHECKS_DESIGN) "$(RESET_CHECKS_FILE)" $(1) $(SIM_SRAM_DIR) \
  || { echo "reset-checks FAIL: cannot read $(RESET_CHECKS_DESIGN)"; exit 1; }
endef

# copy of the RTL in $(1)/rtl with mutant 1 applied, listed in $(1)/rtl.f
define reset_checks_mutant1_copy
@rm -rf $(1)/rtl && mkdir -p $(1)/rtl
@for file in $$(cat $(1)/rtl.f); do cp $$file $(1)/rtl/ || exit 1; done
@patch -s -p1 -d $(1) < $(RESET_CHECKS_MUTANT1) || { echo "reset-checks FAIL: $(RESET_CHECKS_MUTANT1) does not apply"; exit 1; }
@for file in $$(cat $(1)/rtl.f); do echo $(1)/rtl/$$(basename $$file); done > $(1)/rtl.f.new && mv $(1)/rtl.f.new $(1)/rtl.f
endef

# source list in $(1)/sources.f, read by both simulators
define reset_checks_sources
@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
@for file in $(RESET_CHECKS_MODELS) $$(cat $(1)/models.f $(1)/rtl.f $(1)/bench.f); do \
  test -f $$file || { echo "reset-checks FAIL: no $$file (make r21-sources writes the bench copy)"; exit 1; }; \
done
@{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
   for file in $(RESET_CHECKS_MODELS); do echo $$file; done; \
   cat $(1)/models.f $(1)/rtl.f $(1)/bench.f; } > $(1)/sources.f
endef

# the bench from $(1)/sources.f, with the options of the sign-off build
define reset_checks_build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module $$(cat $(1)/top.txt) -Mdir $(1)/verilator -o bench \
  -f $(1)/sources.f > $(1)/verilator.log 2>&1 \
  || { tail -n 30 $(1)/verilator.log; echo "reset-checks FAIL: build in $(1)"; exit 1; }
endef

# A run passes as in tools/sim.mk, except that Poppy's closing count of
# repeated warnings may follow BENCH PASS.
define reset_checks_judge
[ $$rc -eq 0 ] && ! grep -qE '^%Error|Assertion failed|^BENCH FAIL|^ERROR' $(1) \
  && [ "$$(grep -vE '^- |^poppy: warning' $(1) | tail -n 1)" = "BENCH PASS" ]
endef

# Runs the command $(2) once for each line of $(1)/runs.txt, logs in
# $(1)/logs.
define reset_checks_runs
@rm -rf $(1)/logs && mkdir -p $(1)/logs; passed=0; failed=0; total=0; period=$$(cat $(1)/period.txt); \
while read -r args; do \
  name=$$(echo $$args | sed 's/^+//; s/ +/,/g; s|/|_|g'); log=$(1)/logs/$$name.log; \
  start=$$(date +%s%N); \
  timeout $(RESET_CHECKS_TIMEOUT) $(2) $$args +period_ns=$$period < /dev/null > $$log 2>&1; rc=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
  if $(call reset_checks_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-62s %s %7d ms\n' $$name $$verdict $$ms; \
  if [ $$verdict = FAIL ]; then grep -m 3 -E 'ERROR|%Error|Assertion' $$log | sed 's/^/    /'; fi; \
done < $(1)/runs.txt; \
echo "runs took $$total ms together"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# Runs the command $(2) once with the mutant's run, log $(1)/mutant1.log. It
# must end on a failure of ack_sync_cleared, so a crash, a time-out or a
# pass fails the target.
define reset_checks_mutant1_run
@period=$$(cat $(1)/period.txt); log=$(1)/mutant1.log; \
timeout $(RESET_CHECKS_TIMEOUT) $(2) $$(cat $(1)/mutant1_run.txt) +period_ns=$$period < /dev/null > $$log 2>&1; rc=$$?; \
grep -m 2 -E 'ack_sync_cleared|Assertion failed|ERROR' $$log; \
if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q 'ack_sync_cleared' $$log; then \
  echo "mutant 1 caught by ack_sync_cleared (exit $$rc)"; \
else \
  echo "reset-checks FAIL: mutant 1 not caught (exit $$rc), see $$log"; exit 1; \
fi
endef

reset-checks: r21-sources
	$(call reset_checks_lists,$(RESET_CHECKS_DIR)/design)
	$(call reset_checks_sources,$(RESET_CHECKS_DIR)/design)
	$(call reset_checks_build,$(RESET_CHECKS_DIR)/design)
	$(call reset_checks_runs,$(RESET_CHECKS_DIR)/design,$(RESET_CHECKS_DIR)/design/verilator/bench +verilator+seed+1)

reset-checks-mutant1: r21-sources
	$(call reset_checks_lists,$(RESET_CHECKS_DIR)/mutant1)
	$(call reset_checks_mutant1_copy,$(RESET_CHECKS_DIR)/mutant1)
	$(call reset_checks_sources,$(RESET_CHECKS_DIR)/mutant1)
	$(call reset_checks_build,$(RESET_CHECKS_DIR)/mutant1)
	$(call reset_checks_mutant1_run,$(RESET_CHECKS_DIR)/mutant1,$(RESET_CHECKS_DIR)/mutant1/verilator/bench +verilator+seed+1 +verilator+rand+reset+1)

# The Verilator plusargs of a run do nothing in Poppy.
reset-checks-poppy: r21-sources
	$(call reset_checks_lists,$(RESET_CHECKS_DIR)/poppy)
	$(call reset_checks_sources,$(RESET_CHECKS_DIR)/poppy)
	$(call reset_checks_runs,$(RESET_CHECKS_DIR)/poppy,poppy sim $(RESET_CHECKS_POPPY_FLAGS) --top $$(cat $(RESET_CHECKS_DIR)/poppy/top.txt) --cache $(RESET_CHECKS_DIR)/poppy/cache -f $(RESET_CHECKS_DIR)/poppy/sources.f)

reset-checks-mutant1-poppy: r21-sources
	$(call reset_checks_lists,$(RESET_CHECKS_DIR)/mutant1-poppy)
	$(call reset_checks_mutant1_copy,$(RESET_CHECKS_DIR)/mutant1-poppy)
	$(call reset_checks_sources,$(RESET_CHECKS_DIR)/mutant1-poppy)
	$(call reset_checks_mutant1_run,$(RESET_CHECKS_DIR)/mutant1-poppy,poppy sim $(RESET_CHECKS_POPPY_FLAGS) --top $$(cat $(RESET_CHECKS_DIR)/mutant1-poppy/top.txt) --cache $(RESET_CHECKS_DIR)/mutant1-poppy/cache -f $(RESET_CHECKS_DIR)/mutant1-poppy/sources.f)
