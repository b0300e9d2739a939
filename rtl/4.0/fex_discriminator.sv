// Discriminator of one channel: a four-sample running sum is compared with the
// tracked baseline plus the channel threshold, and a rising crossing opens a
// window of window_length samples. A retrigger inside the window extends it and
// marks pileup. The window is offered when the bank word holding its last
// sample completes, and every register moves only on sample_strobe.
module fex_discriminator #(
  parameter int LANE = 0,
  parameter int MAX_WINDOW = 36,
  localparam int LEN_W = $clog2(MAX_WINDOW + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sample_strobe,
  input  logic [11:0]      sample,
  input  logic [19:0]      sample_index,
  input  logic             enable,
  input  logic [13:0]      threshold,
  input  logic [LEN_W-1:0] window_length,
  output logic             win_done,
  output logic [19:0]      win_start,
  output logic [LEN_W-1:0] win_length,
  output logic             win_pileup
);

  // The window end is kept relative to the trigger, as the length n and the
  // number of samples since the trigger, so the sample index wrap never enters
  // a comparison. The count reaches MAX_WINDOW + 3 at most while open.
  localparam int CNT_W = $clog2(MAX_WINDOW + 4);
  localparam int SUM_W = CNT_W + 1;
  localparam logic [3:0] ARMED = 4'd12;
  localparam logic [1:0] LAST_PHASE = 2'(LANE + 3);

  logic strobe_clk;

  fex_clock_gate u_cg_strobe (
    .clk       (clk),
    .enable    (sample_strobe),
    .scan_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  // state
  logic [11:0]      history_1;
  logic [11:0]      history_2;
  logic [13:0]      partial;
  logic [17:0]      track;
  logic [3:0]       blank;
  logic             above_prev;
  logic             window_open;
  logic [CNT_W-1:0] since_trigger;

  // running sum and trigger
  logic [13:0] sum4;
  logic [14:0] level;
  logic        above;
  logic        armed;
  logic        trigger;

  // partial holds the sum of the three previous samples. The comparison
  // sum4 > level is made as sample > level - partial, whose right side comes
  // from registers alone, so only a comparator follows the sample.
  logic signed [16:0] margin;

  assign sum4 = 14'(sample) + partial;
  assign level = 15'(track[17:4]) + 15'(threshold);
  assign margin = $signed({2'b00, level}) - $signed({3'b000, partial});
  assign above = $signed({5'b00000, sample}) > margin;
  assign armed = enable & (blank == ARMED);
  assign trigger = armed & above & ~above_prev;

  // window update
  logic [SUM_W-1:0] reach;
  logic [LEN_W-1:0] extended;
  logic [LEN_W-1:0] length_next;
  logic [CNT_W-1:0] since_next;
  logic             open_next;
  logic             word_done;
  logic             close;

  assign reach = SUM_W'(since_trigger) + SUM_W'(window_length);
  assign word_done = (sample_index[1:0] == LAST_PHASE);

  // The trigger comes last out of the sum and the comparison, so the next
  // state is formed for both of its values and the trigger only selects.
  logic [LEN_W-1:0] length_triggered;
  logic [CNT_W-1:0] since_triggered;
  logic             close_triggered;
  logic             close_held;

  always_comb begin
    if (reach > SUM_W'(MAX_WINDOW)) begin
      extended = LEN_W'(MAX_WINDOW);
    end else begin
      extended = LEN_W'(reach);
    end

    if (!window_open) begin
      length_triggered = window_length;
      since_triggered = '0;
    end else if (extended > win_length) begin
      length_triggered = extended;
      since_triggered = since_trigger;
    end else begin
      length_triggered = win_length;
      since_triggered = since_trigger;
    end

    close_triggered = word_done & (SUM_W'(length_triggered) <= SUM_W'(since_triggered) + SUM_W'(1));
    close_held = window_open & word_done & (SUM_W'(win_length) <= SUM_W'(since_trigger) + SUM_W'(1));

    length_next = trigger ? length_triggered : win_length;
    since_next = trigger ? since_triggered : since_trigger;
    open_next = window_open | trigger;
    close = trigger ? close_triggered : close_held;
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      win_done <= 1'b0;
      since_trigger <= '0;
      win_start <= '0;
      win_length <= '0;
      win_pileup <= 1'b0;
    end else if (!enable) begin
      window_open <= 1'b0;
      win_done <= 1'b0;
    end else begin
      window_open <= open_next & ~close;
      win_done <= close;
      since_trigger <= since_next + CNT_W'(1);
      win_length <= length_next;
      if (trigger && !window_open) begin
        win_start <= sample_index - 20'd8;
        win_pileup <= 1'b0;
      end else if (trigger) begin
        win_pileup <= 1'b1;
      end
    end
  end

  // baseline, arming and history
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
      blank <= '0;
      above_prev <= 1'b0;
    end else if (!enable) begin
      blank <= '0;
      above_prev <= 1'b0;
    end else begin
      if (blank != ARMED) begin
        track <= {sum4, 4'd0};
      end else if (!window_open) begin
        track <= track + 18'(sum4) - 18'(track[17:4]);
      end
      above_prev <= above;
      if (blank != ARMED) begin
        blank <= blank + 4'd1;
      end
    end
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_1 <= '0;
      history_2 <= '0;
      partial <= '0;
    end else begin
      history_1 <= sample;
      history_2 <= history_1;
      partial <= 14'(sample) + 14'(history_1) + 14'(history_2);
    end
  end

endmodule
