// Output FIFO: records go into a 1024x64 single-port SRAM and are read ahead
// into a two-entry output stage that drives the hit port. The SRAM's read
// takes two cycles: a read issued in one cycle (rd1 in the next) is captured
// at the end of the cycle after that (rd2), and the port stays idle in
// between. A record that meets a read in flight waits one cycle (held) in the
// pack stage's register, which loads no new record for at least three
// cycles. A record bypasses the SRAM only when the FIFO is empty, no read is
// in flight and the stage has room, so it never overtakes an older one.
module fex_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pack_valid,
  input  logic [63:0] pack_data,
  input  logic        hit_ready,
  output logic        hit_valid,
  output logic [63:0] hit_data,
  output logic        fifo_full,
  output logic        fifo_full_extractor,
  output logic        fifo_full_packer,
  output logic [10:0] fifo_count,
  output logic [1:0]  stage_count
);

  logic rd1;
  logic rd2;
  logic held;
  logic capture;
  logic arrive;
  logic pop;
  logic bypass;
  logic accept;
  logic write;
  logic read;

  assign pop = hit_valid & hit_ready;
  assign bypass = pack_valid & (fifo_count == 11'd0) & ~rd1 & ~rd2 & (stage_count != 2'd2);
  assign accept = pack_valid & ~bypass;
  assign write = held | (accept & ~rd1);
  assign read = ~write & ~rd1 & (fifo_count != 11'd0) & (3'(stage_count) + 3'(rd2) < 3'd2);

  // SRAM port
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [63:0] dout;

  fex_sram_1024x64 u_sram (
    .clk    (clk),
    .enable (write | read),
    .write  (write),
    .addr   (write ? write_pointer : read_pointer),
    .wdata  (pack_data),
    .rdata  (dout)
  );

  // occupancy
  // The full flag is the stall's register, so its next value is found from
  // the count by comparisons with constants, and accept and read come last.
  // They are never both set.
  logic [10:0] count_next;
  logic [1:0] stage_next;
  logic full_next;

  assign count_next = fifo_count + 11'(accept) - 11'(read);
  assign full_next = (fifo_count == 11'd1023 && accept) || (fifo_count == 11'd1024 && !read);
  assign stage_next = stage_count - 2'(pop) + 2'(arrive);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      fifo_full <= 1'b0;
      fifo_full_extractor <= 1'b0;
      fifo_full_packer <= 1'b0;
      rd1 <= 1'b0;
      rd2 <= 1'b0;
      held <= 1'b0;
      stage_count <= '0;
      hit_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
      end
      fifo_count <= count_next;
      fifo_full <= full_next;
      fifo_full_extractor <= full_next;
      fifo_full_packer <= full_next;
      rd1 <= read;
      rd2 <= rd1;
      held <= accept & rd1;
      stage_count <= stage_next;
      hit_valid <= (stage_next != 2'd0);
    end
  end

  // output stage
  // A new entry goes behind those left after the pop. A_DOUT passes a single
  // multiplexer on its way to either register. The data of both registers
  // follow from the stage count alone, so hit_ready reaches only the count
  // and the head's load enable: the head takes the tail entry when two are
  // held and the arriving one otherwise, and the tail takes every arrival
  // while an entry is held. When that entry is popped in the same cycle the
  // head takes the arrival too, and the tail's copy is never read.
  logic [1:0] remaining;
  logic head_load;
  logic tail_load;
  logic [63:0] tail_data;
  logic tail_clk;

  assign capture = rd2;
  assign arrive = capture | bypass;
  assign remaining = stage_count - 2'(pop);
  assign head_load = (arrive && remaining == 2'd0) || (pop && stage_count == 2'd2);
  assign tail_load = arrive && stage_count != 2'd0;

  // The head's gates each drive eight bits, so they sit just above their
  // flops in the tree and hit_ready, which arrives late, keeps most of its
  // cycle up to their enables.
  logic [7:0] head_clk;

  for (genvar g = 0; g < 8; g++) begin : g_head
    fex_clock_gate u_cg_head (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk[g])
    );

    // Read data arrive only with at most one entry held, so A_DOUT passes a
    // single multiplexer here.
    always_ff @(posedge head_clk[g]) begin
      if (capture) begin
        hit_data[8*g +: 8] <= dout[8*g +: 8];
      end else if (stage_count == 2'd2) begin
        hit_data[8*g +: 8] <= tail_data[8*g +: 8];
      end else begin
        hit_data[8*g +: 8] <= pack_data[8*g +: 8];
      end
    end
  end

  fex_clock_gate u_cg_tail (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (capture) begin
      tail_data <= dout;
    end else begin
      tail_data <= pack_data;
    end
  end

  // checks
  // The two-cycle read: A_DOUT is taken only at the second edge after its
  // read, and no operation reaches the SRAM at the edge in between. Each
  // antecedent is a register that the core reset clears, so a reset between
  // two edges starts the schedule afresh.
  read_capture_second_edge: assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> rd2 && $past(rd1) && $past(read, 2));
  read_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    rd1 |-> $past(read));
  port_idle_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    rd1 |-> !(write || read));
  held_single: assert property (@(posedge clk) disable iff (!rst_n)
    held |-> !pack_valid && !rd1);
  held_record_stable: assert property (@(posedge clk) disable iff (!rst_n)
    held |-> $stable(pack_data));
  no_consecutive_writes: assert property (@(posedge clk) disable iff (!rst_n)
    write |=> !write);
  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && fifo_count == 11'd1024));
  full_matches_count: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_full == (fifo_count == 11'd1024));
  stage_within_two: assert property (@(posedge clk) disable iff (!rst_n) stage_count <= 2'd2);
  one_arrival_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(capture && bypass));
  valid_matches_stage: assert property (@(posedge clk) disable iff (!rst_n) hit_valid == (stage_count != 2'd0));
  read_behind_one: assert property (@(posedge clk) disable iff (!rst_n) capture |-> stage_count != 2'd2);
  full_copies_agree: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_full_extractor == fifo_full && fifo_full_packer == fifo_full);

endmodule
