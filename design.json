{
 "top": "lodos_fex",
 "files": [
  "rtl/fex_clock_gate.sv",
  "rtl/fex_sync.sv",
  "rtl/fex_reset_sync.sv",
  "rtl/fex_sram_256x48.sv",
  "rtl/fex_sram_256x64.sv",
  "rtl/fex_capture.sv",
  "rtl/fex_sample_packer.sv",
  "rtl/fex_lookback_bank.sv",
  "rtl/fex_discriminator.sv",
  "rtl/fex_window_queue.sv",
  "rtl/fex_scheduler.sv",
  "rtl/fex_extractor.sv",
  "rtl/fex_record_packer.sv",
  "rtl/fex_output_fifo.sv",
  "rtl/fex_registers.sv",
  "rtl/fex_apb_bridge.sv",
  "rtl/lodos_fex.sv"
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
   "tb/lodos_fex_tb_pkg.sv",
   "tb/lodos_fex_apb_master.sv",
   "tb/lodos_fex_tb.sv"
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
   "+test=core_reset+scan_reset",
   "+test=config+counters",
   "+test=random",
   "+test=sync",
   "+test=regs+clear_burst",
   "+test=apb_start+apb_reset +verilator+rand+reset+2",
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