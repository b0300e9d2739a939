rtl/3.1/fex_clock_gate.sv
rtl/3.1/fex_sync.sv
rtl/3.1/fex_reset_sync.sv
rtl/3.1/fex_sram_256x48.sv
rtl/3.1/fex_sram_256x64.sv
rtl/3.1/fex_capture.sv
rtl/3.1/fex_sample_packer.sv
rtl/3.1/fex_lookback_bank.sv
rtl/3.1/fex_discriminator.sv
rtl/3.1/fex_window_queue.sv
rtl/3.1/fex_scheduler.sv
rtl/3.1/fex_extractor.sv
rtl/3.1/fex_record_packer.sv
rtl/3.1/fex_output_fifo.sv
rtl/3.1/fex_registers.sv
rtl/3.1/fex_apb_bridge.sv
rtl/3.1/lodos_fex.sv
