// Release 4.0's sign-off bench: the fixed testbench, with release 4.0's
// register package, the monitor of the records held beside it, and the
// register-map run regs40. The monitor sees only the testbench's own hit
// port signals.
module lodos_fex_tb40;

  import lodos_fex_tb_pkg::*;

  lodos_fex_tb u_tb ();

  held_records_monitor u_held_records (
    .clk       (u_tb.clk),
    .rst_n     (u_tb.rst_n),
    .hit_valid (u_tb.hit_valid),
    .hit_ready (u_tb.hit_ready),
    .hit_data  (u_tb.hit_data)
  );

  // ---------------------------------------------------------------------
  // run regs40

  localparam int QUEUE_ENTRIES = 16;
  localparam int STAGE_RECORDS = 2;
  localparam logic [31:0] STATUS_FULL = (32'(STAGE_RECORDS) << STATUS_STAGE_LSB)
                                        | (32'(FIFO_DEPTH) << STATUS_FIFO_LSB)
                                        | (32'(QUEUE_ENTRIES) << STATUS_QUEUE_LSB);

  // back-pressure phase, in sample periods
  localparam int PULSE_FIRST = 20;
  localparam int PULSE_LAST = 1219;
  localparam int SETTLE_PERIODS = 20;
  localparam int STALE_PERIODS = 300;
  localparam int DRAIN_PERIODS = 650;

  // DROPS and DISCARDS of channels 0, 5, 10 and 15 are cleared one by one
  localparam int CLEAR_STRIDE = 5;

  bit regs40_wanted = 1'b0;
  bit regs40_done = 1'b0;

  task automatic test_regs40();
    logic [31:0] data;
    logic [31:0] config_values[$] = '{32'h0, 32'h1, 32'h3, 32'h4, 32'h5, 32'h1F, 32'h20, 32'h21, 32'h3F,
                                      32'h0000_0710, 32'h0000_0108, 32'hFFFF_FFFF, 32'hFFFF_F8C0,
                                      32'h0000_0218, 32'h0000_0305, 32'h0000_0506, 32'h0000_0620};
    int offers;
    int taken;
    int drops;
    int discards;
    int total_drops = 0;
    int total_discards = 0;
    int kept_drops = 0;
    int kept_discards = 0;

    u_tb.hit_ready = 1'b1;
    u_tb.model.reset();

    // reset values
    u_tb.check_map();

    // refused writes, then nothing changed
    u_tb.check_write(ADDR_IDENT, $urandom);
    u_tb.check_write(ADDR_STATUS, $urandom);
    for (int a = 'h14; a < 'h40; a += 4) begin
      u_tb.check_write(8'(a), $urandom);
    end
    u_tb.check_map();

    // CONFIG clamping and field masks
    foreach (config_values[i]) begin
      u_tb.check_write(ADDR_CONFIG, config_values[i]);
      u_tb.check_read(ADDR_CONFIG);
    end
    repeat (8) begin
      u_tb.check_write(ADDR_CONFIG, $urandom);
      u_tb.check_read(ADDR_CONFIG);
    end

    // ENABLE and THRESHOLD, each channel its own value
    foreach (config_values[i]) begin
      u_tb.check_write(ADDR_ENABLE, config_values[i] ^ 32'hA5A5_5A5A);
      u_tb.check_read(ADDR_ENABLE);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      u_tb.check_write(8'(ADDR_THRESHOLD + 4 * c), 32'hFFFF_C000 | (32'h0123 * (c + 1)));
    end
    u_tb.check_map();
    for (int c = 0; c < CHANNELS; c++) begin
      u_tb.check_write(8'(ADDR_THRESHOLD + 4 * c), ~(32'h0123 * (c + 1)));
    end
    u_tb.check_map();

    // byte address bits 1:0 are ignored
    u_tb.check_write(8'h05, 32'h0000_0311);
    u_tb.check_read(8'h06);
    u_tb.check_write(8'h4B, 32'h0000_1234);
    u_tb.check_read(8'h49);
    u_tb.check_read(8'h07);

    // counters accept a write and stay 0
    u_tb.check_write(ADDR_STROBE_ERRORS, $urandom);
    u_tb.check_write(8'(ADDR_DROPS + 4 * ($urandom % 16)), $urandom);
    u_tb.check_write(8'(ADDR_DISCARDS + 4 * ($urandom % 16)), $urandom);
    u_tb.check_map();

    // Two 4-sample windows per sample period, 2,400 in all, with hit_ready
    // low: the FIFO, the output stage and the queue fill, and the queue
    // drops. The queued windows then age past their ring and are discarded
    // once hit_ready rises.
    u_tb.check_write(ADDR_CONFIG, 32'h0000_0404);
    u_tb.check_write(ADDR_ENABLE, 32'h0000_FFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      u_tb.check_write(8'(ADDR_THRESHOLD + 4 * c), 32'd100);
    end
    u_tb.apb.wait_idle();
    u_tb.pulse_spacing = 8;
    u_tb.pulse_first = PULSE_FIRST;
    u_tb.pulse_last = PULSE_LAST;
    u_tb.sample_index = 0;
    u_tb.check_pulse_records = 1'b1;
    u_tb.step();
    u_tb.hit_ready = 1'b0;
    repeat (PULSE_LAST + 1) u_tb.sample_period(1'b0);
    repeat (SETTLE_PERIODS) u_tb.sample_period(1'b0);

    u_tb.status_idle = 1'b0;
    u_tb.read_register(ADDR_STATUS, data);
    if (data !== STATUS_FULL) begin
      u_tb.fail($sformatf("STATUS %h under back-pressure, expected %h (output stage %0d, FIFO %0d, queue %0d)",
                          data, STATUS_FULL, STAGE_RECORDS, FIFO_DEPTH, QUEUE_ENTRIES));
    end
    repeat (STALE_PERIODS) u_tb.sample_period(1'b0);
    u_tb.step();
    u_tb.hit_ready = 1'b1;
    repeat (DRAIN_PERIODS) u_tb.sample_period(1'b0);
    u_tb.status_idle = 1'b1;
    u_tb.check_read(ADDR_STATUS);

    for (int c = 0; c < CHANNELS; c++) begin
      u_tb.read_register(8'(ADDR_DROPS + 4 * c), data);
      drops = int'(data);
      u_tb.read_register(8'(ADDR_DISCARDS + 4 * c), data);
      discards = int'(data);
      offers = u_tb.pulse_offers[c];
      taken = u_tb.channel_records[c];
      if (taken + drops + discards != offers) begin
        u_tb.fail($sformatf("channel %0d: %0d windows, but %0d records, %0d drops and %0d discards", c, offers,
                            taken, drops, discards));
      end
      u_tb.model.drops[c] = 16'(drops);
      u_tb.model.discards[c] = 16'(discards);
      total_drops += drops;
      total_discards += discards;
      if (c % CLEAR_STRIDE != 0) begin
        kept_drops += drops;
        kept_discards += discards;
      end
    end
    $display("back-pressure: %0d records, %0d drops, %0d discards", u_tb.record_count, total_drops,
             total_discards);
    if (kept_drops == 0 || kept_discards == 0) begin
      u_tb.fail_summary("the back-pressure phase gave no drop or no discard on the channels that keep theirs");
    end
    u_tb.check_map();

    // a write clears its own counter only
    for (int c = 0; c < CHANNELS; c += CLEAR_STRIDE) begin
      u_tb.check_write(8'(ADDR_DROPS + 4 * c), $urandom);
      u_tb.check_write(8'(ADDR_DISCARDS + 4 * (15 - c)), $urandom);
    end
    u_tb.check_map();

    // STROBE_ERRORS counts exactly the rejected strobes
    u_tb.check_pulse_records = 1'b0;
    u_tb.pulse_last = -1;
    repeat (10) u_tb.sample_period(1'b1);
    u_tb.model.strobe_errors = 16'd10;
    u_tb.steps(4);
    u_tb.check_read(ADDR_STROBE_ERRORS);
    u_tb.strobe_train(11);
    u_tb.model.strobe_errors += 16'd8;
    u_tb.steps(4);
    u_tb.check_read(ADDR_STROBE_ERRORS);
    u_tb.check_write(ADDR_STROBE_ERRORS, 32'h0);
    u_tb.check_read(ADDR_STROBE_ERRORS);

    // and stops at 0xFFFF: 87,400 cycles of smp_valid reject 65,550 strobes
    u_tb.strobe_train(87400);
    u_tb.model.strobe_errors = 16'hFFFF;
    u_tb.steps(4);
    u_tb.check_read(ADDR_STROBE_ERRORS);
    u_tb.check_write(ADDR_STROBE_ERRORS, $urandom);
    u_tb.check_map();
  endtask

  // The testbench starts the parts of +test itself, at time 0, and knows no
  // regs40. With +regs40 the run therefore takes place inside the first
  // part, while that part waits in its first model reset, which comes right
  // after its power-up reset (clear_burst has it). The part then gets a
  // fresh power-up reset, as if it had run alone.
  initial begin
    regs40_wanted = $test$plusargs("regs40");
    if (regs40_wanted) begin
      hold_next_reset = 1'b1;
      wait (reset_held);
      if (u_tb.apb.posted != 0) begin
        u_tb.fail_summary("regs40 needs a first part that resets the model before any APB access");
      end else begin
        void'($urandom(u_tb.seed));
        test_regs40();
        u_tb.start_part();
        u_tb.power_up_reset();
        regs40_done = 1'b1;
      end
      reset_held = 1'b0;
    end
  end

  final begin
    if (regs40_wanted && !regs40_done) begin
      $error("regs40 did not run to its end");
    end
  end

endmodule
