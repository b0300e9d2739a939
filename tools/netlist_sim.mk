# Scan shift, scan capture and four-state reset checks in Poppy

BUILD    ?= build
PYTHON   ?= python3
FLOW_RUN ?= main

NETCHECK_FLOW   := $(BUILD)/flow/$(FLOW_RUN)
NETCHECK_DIR    := $(BUILD)/netcheck/$(FLOW_RUN)
NETCHECK_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETCHECK_SRAMS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# the models of the release's SRAMs (SRAM_CELLS, tools/flow.mk)
NETCHECK_MODELS  = $(NETCHECK_CELLS)/sg13g2_udp.v $(NETCHECK_CELLS)/sg13g2_stdcell.v \
                   $(foreach cell,$(SRAM_CELLS),$(NETCHECK_SRAMS)/$(cell).v) \
                   $(NETCHECK_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETCHECK_SIM    := poppy sim --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 \
                   --cache $(NETCHECK_DIR)/poppy-cache -DFUNCTIONAL

# Netlist runs give every flop a clock-to-Q delay by SDF, because with the
# kit's zero-delay models a flop behind a clock gate or buffer can take the bit
# that its neighbour launched on the same edge. The kit's timing checks, all
# at 0 ns, stay off.
NETCHECK_TIMED = -notimingchecks -sdf $(1).dut=$(2)

.PHONY: scan-check reset-x-check netcheck-tools

netcheck-tools:
	@test -n "$(PDK_ROOT)" -a -f "$(NETCHECK_CELLS)/sg13g2_stdcell.v" \
	  || { echo "netlist checks FAIL: no IHP SG13G2 cell models under PDK_ROOT ($(PDK_ROOT))"; exit 1; }
	@command -v poppy > /dev/null || { echo "netlist checks FAIL: poppy is not installed"; exit 1; }

# The shift runs twice, with apb_pclk 5 ns behind clk and 5 ns ahead of it, so
# that each lockup latch must hold its bit against the other clock's edge.
SCAN_STAGE      ?= placed
SCAN_NETLIST    ?= $(NETCHECK_FLOW)/layout/$(SCAN_STAGE).v
SCAN_CHAINS     ?= $(NETCHECK_FLOW)/reports/scan_chains.txt
SCAN_DIR        := $(NETCHECK_DIR)/scan
SCAN_APB_DELAYS ?= 5 35

scan-check: netcheck-tools
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan-check FAIL: no $(SCAN_NETLIST), run make place"; exit 1; }
	@$(PYTHON) scripts/scan_shift_check.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)
	@$(PYTHON) scripts/clock_to_q_sdf.py $(SCAN_NETLIST) $(NETCHECK_CELLS)/sg13g2_stdcell.v -o $(SCAN_DIR)/clock_to_q.sdf > /dev/null \
	  || { echo "scan-check FAIL: no SDF"; exit 1; }
	@for delay in $(SCAN_APB_DELAYS); do \
	  log=$(SCAN_DIR)/shift_$$delay.log; \
	  timeout 600 $(NETCHECK_SIM) --top scan_shift_tb $(call NETCHECK_TIMED,scan_shift_tb,$(SCAN_DIR)/clock_to_q.sdf) \
	    +incdir+$(SCAN_DIR) $(NETCHECK_MODELS) $(SCAN_NETLIST) tb/netlist/scan_shift_tb.sv \
	    +cycles=$$(cat $(SCAN_DIR)/cycles) +apb_delay_ns=$$delay +trace=$(SCAN_DIR)/shift_$$delay.txt > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "scan-check FAIL: simulation with apb_pclk $$delay ns behind clk, log $$log"; exit 1; }; \
	done
	@$(PYTHON) scripts/scan_shift_check.py judge --chains $(SCAN_CHAINS) \
	  --trace $(foreach delay,$(SCAN_APB_DELAYS),$(SCAN_DIR)/shift_$(delay).txt)

# Four-state reset run of the RTL and of the synthesized netlist
RESET_X_FILES   ?= rtl/files.f
RESET_X_NETLIST ?= $(NETCHECK_FLOW)/synth/lodos_fex.v
RESET_X_DIR     := $(NETCHECK_DIR)/reset_x

reset-x-check: netcheck-tools
	@rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	@test -f $(RESET_X_NETLIST) || { echo "reset-x-check FAIL: no $(RESET_X_NETLIST), run make synth"; exit 1; }
	@timeout 120 $(NETCHECK_SIM) --top reset_x_tb $(NETCHECK_MODELS) -f $(RESET_X_FILES) tb/netlist/reset_x_tb.sv \
	  +trace=$(RESET_X_DIR)/rtl.txt > $(RESET_X_DIR)/rtl.log 2>&1 \
	  || { tail -n 20 $(RESET_X_DIR)/rtl.log; echo "reset-x-check FAIL: RTL simulation, log $(RESET_X_DIR)/rtl.log"; exit 1; }
	@$(PYTHON) scripts/clock_to_q_sdf.py $(RESET_X_NETLIST) $(NETCHECK_CELLS)/sg13g2_stdcell.v -o $(RESET_X_DIR)/clock_to_q.sdf \
	  > /dev/null || { echo "reset-x-check FAIL: no SDF"; exit 1; }
	@timeout 120 $(NETCHECK_SIM) --top reset_x_tb $(call NETCHECK_TIMED,reset_x_tb,$(RESET_X_DIR)/clock_to_q.sdf) \
	  $(NETCHECK_MODELS) $(RESET_X_NETLIST) tb/netlist/reset_x_tb.sv \
	  +trace=$(RESET_X_DIR)/netlist.txt > $(RESET_X_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(RESET_X_DIR)/netlist.log; echo "reset-x-check FAIL: netlist simulation, log $(RESET_X_DIR)/netlist.log"; exit 1; }
	@$(PYTHON) scripts/reset_x_check.py --trace rtl=$(RESET_X_DIR)/rtl.txt --trace netlist=$(RESET_X_DIR)/netlist.txt

# One capture edge of each clock in test mode, between a full load and a full
# unload of the chains. Every flop behind a clock gate whose enable is 0 at
# that edge must keep its bit. SCAN_NETLIST and SCAN_CHAINS as for scan-check.
CAPTURE_DIR       := $(NETCHECK_DIR)/capture
CAPTURE_APB_DELAY ?= 5

.PHONY: scan-capture-check

scan-capture-check: netcheck-tools
	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan-capture-check FAIL: no $(SCAN_NETLIST), run make place"; exit 1; }
	@$(PYTHON) scripts/scan_capture_check.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --cells $(NETCHECK_CELLS)/sg13g2_stdcell.v --out $(CAPTURE_DIR)
	@$(PYTHON) scripts/clock_to_q_sdf.py $(SCAN_NETLIST) $(NETCHECK_CELLS)/sg13g2_stdcell.v -o $(CAPTURE_DIR)/clock_to_q.sdf \
	  > /dev/null || { echo "scan-capture-check FAIL: no SDF"; exit 1; }
	@read load unload < $(CAPTURE_DIR)/cycles; \
	timeout 600 $(NETCHECK_SIM) --top scan_capture_tb $(call NETCHECK_TIMED,scan_capture_tb,$(CAPTURE_DIR)/clock_to_q.sdf) \
	  +incdir+$(CAPTURE_DIR) $(NETCHECK_MODELS) $(SCAN_NETLIST) tb/netlist/scan_capture_tb.sv \
	  +cycles=$$load +unload=$$unload +apb_delay_ns=$(CAPTURE_APB_DELAY) +trace=$(CAPTURE_DIR)/capture.txt \
	  > $(CAPTURE_DIR)/capture.log 2>&1 \
	  || { tail -n 20 $(CAPTURE_DIR)/capture.log; echo "scan-capture-check FAIL: simulation, log $(CAPTURE_DIR)/capture.log"; exit 1; }
	@$(PYTHON) scripts/scan_capture_check.py judge --chains $(SCAN_CHAINS) --map $(CAPTURE_DIR)/clock_gates.json \
	  --trace $(CAPTURE_DIR)/capture.txt
