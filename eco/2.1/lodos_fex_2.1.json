{
 "top": "lodos_fex",
 "files": [
  "build/eco21/src/rtl/fex_clock_gate.sv",
  "build/eco21/src/rtl/fex_sync.sv",
  "build/eco21/src/rtl/fex_reset_sync.sv",
  "build/eco21/src/rtl/fex_sram_256x48.sv",
  "build/eco21/src/rtl/fex_sram_256x64.sv",
  "build/eco21/src/rtl/fex_capture.sv",
  "build/eco21/src/rtl/fex_sample_packer.sv",
  "build/eco21/src/rtl/fex_lookback_bank.sv",
  "build/eco21/src/rtl/fex_discriminator.sv",
  "build/eco21/src/rtl/fex_window_queue.sv",
  "build/eco21/src/rtl/fex_scheduler.sv",
  "build/eco21/src/rtl/fex_extractor.sv",
  "build/eco21/src/rtl/fex_record_packer.sv",
  "build/eco21/src/rtl/fex_output_fifo.sv",
  "build/eco21/src/rtl/fex_registers.sv",
  "build/eco21/src/rtl/fex_apb_bridge.sv",
  "build/eco21/src/rtl/lodos_fex.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "apb_pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lodos_fex_tb",
  "files": [
   "build/eco21/src/tb/lodos_fex_tb_pkg.sv",
   "build/eco21/src/tb/lodos_fex_apb_master.sv",
   "build/eco21/src/tb/lodos_fex_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=backpressure",
   "+test=duty",
   "+test=cross0",
   "+test=core_reset+scan_reset+scan_short_reset",
   "+test=config+counters",
   "+test=random",
   "+test=sync",
   "+test=regs+clear_burst",
   "+test=apb_start+apb_reset+apb_reset_taken +verilator+rand+reset+2",
   "+test=apb_core_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/fex_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "tools/flow.mk",
  "sdc": [
   "constraints/flow.sdc",
   "constraints/crossings.sdc"
  ]
 },
 "goal": {
  "figure": "bench_window_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
