# Testbench runs in Verilator (make bench, make bench-one TEST=name) and in
# Poppy (make bench-poppy). Logs go to build/tb/RELEASE/logs and
# build/tb/RELEASE/poppy.
#
# make bench runs the newest release, 4.0: its RTL with its sign-off bench
# (release 2.1's testbench, which make r21-sources writes, with release
# 4.0's register package and the top lodos_fex_tb40 that adds the
# held-records monitor) and the twelve runs of its sign-off list in
# design_4.0.json, each with its cases (tests/cases40, the held-records case
# tests/held40 for backpressure), at 6.25 ns. make bench SIM_RELEASE=3.1
# runs release 3.1's RTL with release 2.1's bench and list, as before.
#
# The long benches below (stale, saturation, jitter) run release 3.1's RTL
# with the locked bench unless their own variables name others: their cases
# are the locked ones, which expect release 3.1's FIFO.

BUILD ?= build

SIM_RELEASE   ?= 4.0
SIM_TB_DIR    ?= $(BUILD)/eco21/src/tb
SIM_DIR       := $(BUILD)/tb/$(SIM_RELEASE)
SIM_SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS     = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 tb/cells/sg13g2_slgcp_1.sv
SIM_BENCH     := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/lodos_fex_tb.sv
ifeq ($(SIM_RELEASE),4.0)
SIM_FILE_LIST ?= rtl/4.0/files.f
SIM_TOP       := lodos_fex_tb40
MAIN_BENCH    := tb/4.0/lodos_fex_tb_pkg.sv $(SIM_TB_DIR)/lodos_fex_apb_master.sv $(SIM_TB_DIR)/lodos_fex_tb.sv \
                 tb/4.0/held_records_monitor.sv tb/4.0/lodos_fex_tb40.sv
MAIN_MODELS    = $(SIM_MODELS) $(SIM_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
SIM_RUNS      ?= workload latency backpressure duty cross0 core_reset+scan_reset+scan_short_reset config+counters \
                 random sync clear_burst apb_start+apb_reset+apb_reset_taken apb_core_reset
# the cases of each run, as design_4.0.json gives them
SIM_CASE_ARGS         := +cases=tests/cases40
SIM_BACKPRESSURE_ARGS := +cases=tests/held40 +held_records
SIM_NO_CASE_RUNS      := clear_burst apb_core_reset
# the register-map run rides on clear_burst, as design_4.0.json gives it
SIM_REGS_RUNS         := clear_burst
SIM_REGS_ARGS         := +regs40
else ifeq ($(SIM_RELEASE),3.1)
SIM_FILE_LIST ?= rtl/3.1/files.f
SIM_TOP       := lodos_fex_tb
MAIN_BENCH    := $(addprefix $(SIM_TB_DIR)/,lodos_fex_tb_pkg.sv lodos_fex_apb_master.sv lodos_fex_tb.sv)
MAIN_MODELS    = $(SIM_MODELS)
SIM_RUNS      ?= workload latency backpressure duty cross0 core_reset+scan_reset+scan_short_reset config+counters \
                 random sync regs+clear_burst apb_start+apb_reset+apb_reset_taken apb_core_reset
SIM_CASE_ARGS         :=
SIM_BACKPRESSURE_ARGS :=
SIM_NO_CASE_RUNS      :=
SIM_REGS_RUNS         :=
SIM_REGS_ARGS         :=
else
$(error SIM_RELEASE must be 4.0 or 3.1, not '$(SIM_RELEASE)')
endif
# the long benches' RTL
LONG_FILE_LIST ?= rtl/3.1/files.f
# apb_start needs random start values; the sign-off command adds the seed
SIM_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+1
SIM_PERIOD_NS ?= 6.25
SIM_SEED      ?= 1
SIM_ARGS      ?=
SIM_BINARY    := $(SIM_DIR)/verilator/Vbench
SIM_SOURCES   := $(SIM_DIR)/sources.f

# A run passes when it exits 0, prints no error of the simulator, and its
# last line other than the simulator's own closing lines (Verilator's "- "
# lines, Poppy's count of repeated warnings) is BENCH PASS.
define sim_judge
[ $$rc -eq 0 ] && ! grep -qE '^%Error|Assertion failed|^BENCH FAIL' $(1) \
  && [ "$$(grep -v -e '^- ' -e '^poppy: warning: ' $(1) | tail -n 1)" = "BENCH PASS" ]
endef

# runs each name in $(1) with the command in $(2), logs in $(3); with $(4)
# set, each run also takes the release's cases (SIM_CASE_ARGS and the rest),
# which only the main bench's runs do: the long benches keep their own
define sim_runs
@mkdir -p $(3); passed=0; failed=0; \
for run in $(1); do \
  log=$(3)/$$run.log; \
  start=$$(date +%s%N); \
  case $$run in apb_start*) random="$(SIM_RANDOM_START)";; *) random="";; esac; \
  case " $(SIM_NO_CASE_RUNS) " in *" $$run "*) cases="";; *) cases="$(if $(4),$(SIM_CASE_ARGS))";; esac; \
  case $$run in backpressure) cases="$(if $(4),$(or $(SIM_BACKPRESSURE_ARGS),$$cases),$$cases)";; esac; \
  case " $(if $(4),$(SIM_REGS_RUNS)) " in *" $$run "*) cases="$$cases $(SIM_REGS_ARGS)";; esac; \
  $(2) +test=$$run $$random $$cases +seed=$(SIM_SEED) $(SIM_ARGS) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; rc=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  if $(call sim_judge,$$log); then verdict=PASS; passed=$$((passed + 1)); \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  cycles=$$(sed -n 's/^run .*: \([0-9]*\) clk cycles.*/\1/p' $$log); \
  printf '%-22s %s %8s cycles %7d ms  %s\n' $$run $$verdict "$${cycles:-?}" $$ms $$log; \
  if [ $$verdict = FAIL ]; then grep -m 3 -E 'ERROR|%Error' $$log | sed 's/^/    /'; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: bench bench-one bench-poppy bench-build bench-run bench-one-run

# source list, rewritten only when its content changes
.PHONY: sim-sources
sim-sources: r21-sources
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	   for file in $(MAIN_MODELS); do echo $$file; done; \
	   echo -f $(SIM_FILE_LIST); \
	   for file in $(MAIN_BENCH); do echo $$file; done; } > $(SIM_SOURCES).new
	@cmp -s $(SIM_SOURCES).new $(SIM_SOURCES) && rm $(SIM_SOURCES).new || mv $(SIM_SOURCES).new $(SIM_SOURCES)
	@echo "bench: release $(SIM_RELEASE), $(SIM_FILE_LIST) with the bench in $(SIM_TB_DIR), clk at $(SIM_PERIOD_NS) ns"


# One thread at run time keeps every run repeatable; the build takes four.
# Split output and -O1 cut the C++ build from minutes to under one.
$(SIM_BINARY): $(SIM_SOURCES) $(shell cat $(SIM_FILE_LIST) 2> /dev/null) $(MAIN_BENCH) tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o Vbench \
	  -f $(SIM_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

bench-build: sim-sources
	@$(MAKE) --no-print-directory $(SIM_BINARY)

bench: sim-sources
	@$(MAKE) --no-print-directory bench-run

bench-run: $(SIM_BINARY)
	$(call sim_runs,$(SIM_RUNS),$(SIM_BINARY),$(SIM_DIR)/logs,cases)

bench-one: sim-sources
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	@$(MAKE) --no-print-directory bench-one-run

bench-one-run: $(SIM_BINARY)
	$(call sim_runs,$(TEST),$(SIM_BINARY),$(SIM_DIR)/logs,cases)

POPPY_FLAGS := --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps --threads 1 --build-threads 4 \
               --cache $(SIM_DIR)/poppy-cache

bench-poppy: sim-sources
	$(call sim_runs,$(or $(TEST),$(SIM_RUNS)),poppy sim $(POPPY_FLAGS) -f $(SIM_SOURCES),$(SIM_DIR)/poppy,cases)

# Windows that wait 2^20 samples behind a full FIFO (make bench-stale). The run
# takes about 4.2 million cycles and stays out of make bench. STALE_RTL_FILES
# can name the file list of another copy of the RTL, with paths from the top
# folder of the repository.
STALE_DIR       := $(BUILD)/tb_stale
STALE_RTL_FILES ?= $(LONG_FILE_LIST)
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

# The saturation case (make bench-saturation): DROPS and DISCARDS of channel 0
# run into 0xFFFF over some 5.6 million cycles, so the case stays out of make
# bench. SATURATION_RTL_FILES works like STALE_RTL_FILES. The watchdog is
# raised to fit the run.
SATURATION_DIR       := $(BUILD)/saturation
SATURATION_RTL_FILES ?= $(LONG_FILE_LIST)
SATURATION_BINARY    := $(SATURATION_DIR)/verilator/Vlodos_fex_tb
SATURATION_SOURCES   := $(SATURATION_DIR)/sources.f
SATURATION_TIMEOUT   ?= 900
SATURATION_WATCHDOG  := +watchdog_us=60000

.PHONY: bench-saturation saturation-force

saturation-force:

$(SATURATION_SOURCES): saturation-force
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f $(SATURATION_RTL_FILES) || { echo "bench-saturation FAIL: no $(SATURATION_RTL_FILES)"; exit 1; }
	@mkdir -p $(SATURATION_DIR)
	@{ echo -DFUNCTIONAL; \
	   for file in $(SIM_MODELS); do echo $$file; done; \
	   echo -f $(SATURATION_RTL_FILES); \
	   for file in $(SIM_BENCH); do echo $$file; done; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SATURATION_BINARY): $(SATURATION_SOURCES) $(shell cat $(SATURATION_RTL_FILES) 2> /dev/null) $(SIM_BENCH) tb/cells/sg13g2_slgcp_1.sv
	@mkdir -p $(SATURATION_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
	  --top-module lodos_fex_tb -Mdir $(SATURATION_DIR)/verilator -o Vlodos_fex_tb \
	  -f $(SATURATION_SOURCES) > $(SATURATION_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SATURATION_DIR)/verilator.log; exit 1; }

bench-saturation: $(SATURATION_BINARY)
	@test -f tests/cases/saturation.stim || { echo "bench-saturation FAIL: no tests/cases/saturation.stim"; exit 1; }
	$(call sim_runs,saturation,timeout $(SATURATION_TIMEOUT) $(SATURATION_BINARY) $(SATURATION_WATCHDOG),$(SATURATION_DIR)/logs)

# The core-reset and APB-reset runs with every fex_sync replaced by a model
# whose first stage takes a change one clk edge late at random (make
# bench-jitter), and clear_burst of lodos_fex_jitter_tb on the same model.
# Each seed in JITTER_SEEDS draws other late edges, and every seed runs, even
# after a failing one. JITTER_RTL_FILES works like STALE_RTL_FILES and must
# list a fex_sync.sv, which the model replaces.
JITTER_DIR          := $(BUILD)/tb_jitter
JITTER_RTL_FILES    ?= $(LONG_FILE_LIST)
JITTER_MODEL        := tb/models/fex_sync_jitter.sv
JITTER_RUNS         ?= apb_core_reset apb_reset
JITTER_SEEDS        ?= 1 2 3 4 5 6 7 8 9 10
JITTER_TIMEOUT      ?= 120
JITTER_BINARY       := $(JITTER_DIR)/verilator/Vlodos_fex_tb
JITTER_SOURCES      := $(JITTER_DIR)/sources.f
JITTER_CLEAR_RUNS   ?= clear_burst
JITTER_CLEAR_BENCH  := tb/lodos_fex_tb_pkg.sv tb/lodos_fex_apb_master.sv tb/lodos_fex_jitter_tb.sv
JITTER_CLEAR_BINARY := $(JITTER_DIR)/verilator_clear/Vlodos_fex_jitter_tb
JITTER_CLEAR_SOURCES := $(JITTER_DIR)/sources_clear.f
JITTER_DEPENDS      := $(shell cat $(JITTER_RTL_FILES) 2> /dev/null) $(JITTER_MODEL) tb/cells/sg13g2_slgcp_1.sv

.PHONY: bench-jitter jitter-seed jitter-clear-seed jitter-force

jitter-force:

# source list for the bench files in $(1), rewritten only when it changes
define jitter_sources
@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
@test -f $(JITTER_RTL_FILES) || { echo "bench-jitter FAIL: no $(JITTER_RTL_FILES)"; exit 1; }
@grep -qE '(^|/)fex_sync\.sv$$' $(JITTER_RTL_FILES) \
  || { echo "bench-jitter FAIL: no fex_sync.sv in $(JITTER_RTL_FILES)"; exit 1; }
@mkdir -p $(JITTER_DIR)
@{ echo -DFUNCTIONAL; \
   for file in $(SIM_MODELS); do echo $$file; done; \
   echo $(JITTER_MODEL); \
   grep -vE '(^|/)fex_sync\.sv$$' $(JITTER_RTL_FILES); \
   for file in $(1); do echo $$file; done; } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# builds top $(1) from the source list $(2) into the folder $(3)
define jitter_build
@mkdir -p $(3)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module $(1) -Mdir $(3) -o V$(1) \
  -f $(2) > $(3).log 2>&1 \
  || { tail -n 30 $(3).log; exit 1; }
endef

$(JITTER_SOURCES): jitter-force
	$(call jitter_sources,$(SIM_BENCH))

$(JITTER_CLEAR_SOURCES): jitter-force
	$(call jitter_sources,$(JITTER_CLEAR_BENCH))

$(JITTER_BINARY): $(JITTER_SOURCES) $(JITTER_DEPENDS) $(SIM_BENCH)
	$(call jitter_build,lodos_fex_tb,$(JITTER_SOURCES),$(JITTER_DIR)/verilator)

$(JITTER_CLEAR_BINARY): $(JITTER_CLEAR_SOURCES) $(JITTER_DEPENDS) $(JITTER_CLEAR_BENCH)
	$(call jitter_build,lodos_fex_jitter_tb,$(JITTER_CLEAR_SOURCES),$(JITTER_DIR)/verilator_clear)

# one seed, SIM_SEED, with its logs in a folder of its own
jitter-seed: $(JITTER_BINARY)
	$(call sim_runs,$(JITTER_RUNS),timeout $(JITTER_TIMEOUT) $(JITTER_BINARY),$(JITTER_DIR)/logs/seed$(SIM_SEED))

jitter-clear-seed: $(JITTER_CLEAR_BINARY)
	$(call sim_runs,$(JITTER_CLEAR_RUNS),timeout $(JITTER_TIMEOUT) $(JITTER_CLEAR_BINARY),$(JITTER_DIR)/logs/seed$(SIM_SEED))

bench-jitter: $(JITTER_BINARY) $(JITTER_CLEAR_BINARY)
	@failed=""; \
	for seed in $(JITTER_SEEDS); do \
	  echo "== seed $$seed"; \
	  passed=1; \
	  $(MAKE) --no-print-directory jitter-seed SIM_SEED=$$seed || passed=0; \
	  $(MAKE) --no-print-directory jitter-clear-seed SIM_SEED=$$seed || passed=0; \
	  [ $$passed -eq 1 ] || failed="$$failed $$seed"; \
	done; \
	total=$(words $(JITTER_SEEDS)); bad=$$(echo $$failed | wc -w); \
	echo "$$((total - bad)) seeds passed, $$bad failed"; \
	if [ -n "$$failed" ]; then echo "failed seeds:$$failed"; exit 1; fi
