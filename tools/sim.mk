# Testbench runs in Verilator (make bench, make bench-one TEST=name) and in
# Poppy (make bench-poppy). Logs go to build/tb/logs and build/tb/poppy.

BUILD ?= build

SIM_DIR       := $(BUILD)/tb
SIM_RUNS      ?= workload latency backpressure duty cross0 core_reset config random sync regs apb_reset apb_core_reset
SIM_PERIOD_NS ?= 7.142
SIM_SEED      ?= 1
SIM_ARGS      ?=
SIM_SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS     = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 tb/cells/sg13g2_slgcp_1.sv
SIM_BENCH     := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/lodos_fex_tb.sv
SIM_BINARY    := $(SIM_DIR)/verilator/Vlodos_fex_tb
SIM_SOURCES   := $(SIM_DIR)/sources.f

# A run passes when it exits 0, prints no error of the simulator, and its
# last line other than the simulator's own closing lines is BENCH PASS.
define sim_judge
[ $$rc -eq 0 ] && ! grep -qE '^%Error|Assertion failed|^BENCH FAIL' $(1) \
  && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ]
endef

# runs each name in $(1) with the command in $(2), logs in $(3)
define sim_runs
@mkdir -p $(3); passed=0; failed=0; \
for run in $(1); do \
  log=$(3)/$$run.log; \
  start=$$(date +%s%N); \
  $(2) +test=$$run +seed=$(SIM_SEED) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if $(call sim_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  cycles=$$(sed -n 's/^run .*: \([0-9]*\) clk cycles.*/\1/p' $$log); \
  printf '%-15s %s %8s cycles %7d ms  %s\n' $$run $$verdict "$${cycles:-?}" $$ms $$log; \
  if [ $$verdict = FAIL ]; then grep -m 3 -E 'ERROR|%Error' $$log | sed 's/^/    /'; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: bench bench-one bench-poppy bench-build

$(SIM_SOURCES): rtl/files.f tools/sim.mk
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	   for file in $(SIM_MODELS); do echo $$file; done; \
	   echo -f rtl/files.f; \
	   for file in $(SIM_BENCH); do echo $$file; done; } > $@

# One thread at run time keeps every run repeatable; the build takes four.
# Split output and -O1 cut the C++ build from minutes to under one.
$(SIM_BINARY): $(SIM_SOURCES) $(wildcard rtl/*.sv) $(SIM_BENCH) tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module lodos_fex_tb -Mdir $(SIM_DIR)/verilator -o Vlodos_fex_tb \
	  -f $(SIM_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

bench-build: $(SIM_BINARY)

bench: $(SIM_BINARY)
	$(call sim_runs,$(SIM_RUNS),$(SIM_BINARY),$(SIM_DIR)/logs)

bench-one: $(SIM_BINARY)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	$(call sim_runs,$(TEST),$(SIM_BINARY),$(SIM_DIR)/logs)

POPPY_FLAGS := --top lodos_fex_tb --seed $(SIM_SEED) --timescale 1ns/1ps --threads 1 --build-threads 4 \
               --cache $(SIM_DIR)/poppy-cache

bench-poppy: $(SIM_SOURCES)
	$(call sim_runs,$(or $(TEST),$(SIM_RUNS)),poppy sim $(POPPY_FLAGS) -f $(SIM_SOURCES),$(SIM_DIR)/poppy)

# Windows that wait 2^20 samples behind a full FIFO (make bench-stale). The run
# takes about 4.2 million cycles and stays out of make bench. STALE_RTL_FILES
# can name the file list of another copy of the RTL, with paths from the top
# folder of the repository.
STALE_DIR       := $(BUILD)/tb_stale
STALE_RTL_FILES ?= rtl/files.f
STALE_BENCH     := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/lodos_fex_stale_tb.sv
STALE_BINARY    := $(STALE_DIR)/verilator/Vlodos_fex_stale_tb
STALE_SOURCES   := $(STALE_DIR)/sources.f
STALE_TIMEOUT   ?= 1800

.PHONY: bench-stale stale-force

stale-force:

# rewritten only when its content changes, so a new STALE_RTL_FILES rebuilds
$(STALE_SOURCES): stale-force
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(STALE_RTL_FILES) || { echo "bench-stale FAIL: no $(STALE_RTL_FILES)"; exit 1; }
	@mkdir -p $(STALE_DIR)
	@{ echo -DFUNCTIONAL; \
	   for file in $(SIM_MODELS); do echo $$file; done; \
	   echo -f $(STALE_RTL_FILES); \
	   for file in $(STALE_BENCH); do echo $$file; done; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(STALE_BINARY): $(STALE_SOURCES) $(shell cat $(STALE_RTL_FILES) 2> /dev/null) $(STALE_BENCH) tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(STALE_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module lodos_fex_stale_tb -Mdir $(STALE_DIR)/verilator -o Vlodos_fex_stale_tb \
	  -f $(STALE_SOURCES) > $(STALE_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(STALE_DIR)/verilator.log; exit 1; }

bench-stale: $(STALE_BINARY)
	$(call sim_runs,stale,timeout $(STALE_TIMEOUT) $(STALE_BINARY),$(STALE_DIR)/logs)
