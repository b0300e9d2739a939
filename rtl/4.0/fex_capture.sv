// Input capture: the sample bus and its strobe are registered at the pins. A
// strobe is accepted only when the previous accepted one is at least four cycles
// back, which keeps the four bank write slots apart. We also keep the sample
// index, the slot phase that paces the bank writes, and the time base that
// ts_sync sets.
module fex_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] smp_data,
  input  logic         smp_valid,
  input  logic         ts_sync,
  output logic         sample_strobe,
  output logic [191:0] sample_data,
  output logic [19:0]  sample_index,
  output logic [2:0]   slot_phase,
  output logic [2:0]   slot_phase_extractor,
  output logic [2:0]   slot_phase_packer,
  output logic [8:0]   ring_probe,
  output logic [19:0]  ts_base,
  output logic         strobe_error
);

  // strobe check
  logic accept;
  logic reject;

  assign accept = smp_valid & ~sample_strobe & (slot_phase >= 3'd2);
  assign reject = smp_valid & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      strobe_error <= 1'b0;
    end else begin
      sample_strobe <= accept;
      strobe_error <= reject;
    end
  end

  // slot phase, with the two copies that decide the stall of the extractor
  // and the record packer
  logic [2:0] slot_phase_next;

  always_comb begin
    if (sample_strobe) begin
      slot_phase_next = 3'd0;
    end else if (slot_phase != 3'd4) begin
      slot_phase_next = slot_phase + 3'd1;
    end else begin
      slot_phase_next = slot_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 3'd4;
      slot_phase_extractor <= 3'd4;
      slot_phase_packer <= 3'd4;
    end else begin
      slot_phase <= slot_phase_next;
      slot_phase_extractor <= slot_phase_next;
      slot_phase_packer <= slot_phase_next;
    end
  end

  // sample registers, loaded on an accepted strobe
  logic sample_clk;

  fex_clock_gate u_cg_sample (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= smp_data;
  end

  // The ring check compares word addresses with the index 259 samples back,
  // which is kept as a register of its own to spare the subtraction.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 20'hFFFFF;
      ring_probe <= 9'h1FF - 9'd259;
    end else begin
      sample_index <= sample_index + 20'd1;
      ring_probe <= ring_probe + 9'd1;
    end
  end

  // time base
  logic ts_sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_sync_q <= 1'b0;
    end else begin
      ts_sync_q <= ts_sync;
    end
  end

  logic base_clk;

  fex_clock_gate u_cg_base (
    .clk       (clk),
    .enable    (ts_sync_q),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  // without a strobe in this cycle, the next sample gets coarse time 0
  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_base <= 20'd0;
    end else begin
      ts_base <= sample_index + {19'd0, ~sample_strobe};
    end
  end

  // strobe spacing
  // The four cycles count from the last core reset. With scan_mode at 1 a
  // pulse that meets no edge, or only one, clears this unit while $past still
  // holds the strobes from before it, so the first strobe after a reset is
  // exempt. Only that strobe finds sample_index at 0 and slot_phase at 4,
  // both reset values, with another strobe less than four cycles back.
  strobe_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    (sample_strobe && !(sample_index == 20'd0 && slot_phase == 3'd4))
      |-> !($past(sample_strobe, 1) || $past(sample_strobe, 2) || $past(sample_strobe, 3)));

endmodule
