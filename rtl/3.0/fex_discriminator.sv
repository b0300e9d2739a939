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
  logic [11:0]      history_3;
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

  assign sum4 = 14'(sample) + 14'(history_1) + 14'(history_2) + 14'(history_3);
  assign level = 15'(track[17:4]) + 15'(threshold);
  assign above = ({1'b0, sum4} > level);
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

  always_comb begin
    if (reach > SUM_W'(MAX_WINDOW)) begin
      extended = LEN_W'(MAX_WINDOW);
    end else begin
      extended = LEN_W'(reach);
    end

    if (trigger && !window_open) begin
      length_next = window_length;
      since_next = '0;
    end else if (trigger && (extended > win_length)) begin
      length_next = extended;
      since_next = since_trigger;
    end else begin
      length_next = win_length;
      since_next = since_trigger;
    end

    open_next = window_open | trigger;
    close = open_next & word_done & (SUM_W'(length_next) <= SUM_W'(since_next) + SUM_W'(1));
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
      history_3 <= '0;
    end else begin
      history_1 <= sample;
      history_2 <= history_1;
      history_3 <= history_2;
    end
  end

endmodule
