rtl/4.0/fex_clock_gate.sv
rtl/4.0/fex_sync.sv
rtl/4.0/fex_reset_sync.sv
rtl/4.0/fex_sram_256x48.sv
rtl/4.0/fex_sram_1024x64.sv
rtl/4.0/fex_capture.sv
rtl/4.0/fex_sample_packer.sv
rtl/4.0/fex_lookback_bank.sv
rtl/4.0/fex_discriminator.sv
rtl/4.0/fex_window_queue.sv
rtl/4.0/fex_scheduler.sv
rtl/4.0/fex_extractor.sv
rtl/4.0/fex_record_packer.sv
rtl/4.0/fex_output_fifo.sv
rtl/4.0/fex_registers.sv
rtl/4.0/fex_apb_bridge.sv
rtl/4.0/lodos_fex.sv
