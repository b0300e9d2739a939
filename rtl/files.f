rtl/fex_clock_gate.sv
rtl/fex_sync.sv
rtl/fex_reset_sync.sv
rtl/fex_sram_256x48.sv
rtl/fex_sram_256x64.sv
rtl/fex_capture.sv
rtl/fex_sample_packer.sv
rtl/fex_lookback_bank.sv
rtl/fex_discriminator.sv
rtl/fex_window_queue.sv
rtl/fex_scheduler.sv
rtl/fex_extractor.sv
rtl/fex_record_packer.sv
rtl/fex_output_fifo.sv
rtl/fex_registers.sv
rtl/fex_apb_bridge.sv
rtl/lodos_fex.sv
