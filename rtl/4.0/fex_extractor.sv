// Extractor: turns the beats of a window into the fields of its hit record.
// Each beat brings one bank word of four samples, which is rotated by the
// window offset so that lane p holds sample r = 4g + p of aligned group g.
// The accumulate stage builds the pre-trigger sum, the raw sum, the raw peak
// and the window array; on the last beat the threshold stage captures the
// window's own values, and compare, crossing select and a three-stage
// restoring divider follow. A stage moves only in a cycle without stall.
module fex_extractor #(
  parameter  int MAX_WINDOW = 36,
  localparam int LEN_W      = $clog2(MAX_WINDOW + 1),
  localparam int READS_MAX  = ((MAX_WINDOW + 10) >> 2) + 1,
  localparam int BEAT_W     = $clog2(READS_MAX + 1)
) (
  input  logic              clk,
  // verilator lint_off SYNCASYNCNET
  input  logic              rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic              scan_en,
  input  logic              stall,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic              beat_last,
  input  logic              beat_discard,
  input  logic [BEAT_W-1:0] beat_index,
  input  logic [3:0]        beat_channel,
  input  logic [1:0]        beat_offset,
  input  logic [LEN_W-1:0]  beat_length,
  input  logic [19:0]       beat_start,
  input  logic              beat_pileup,
  input  logic [191:0]      bank_rd_data,
  input  logic [2:0]        fraction,
  input  logic [19:0]       ts_base,
  output logic              rec_valid,
  output logic [3:0]        rec_channel,
  output logic [19:0]       rec_coarse,
  output logic [7:0]        rec_fine,
  output logic [18:0]       rec_charge,
  output logic              rec_pileup,
  output logic [11:0]       rec_baseline
);

  localparam int PRE_W = 15;
  localparam int SUM_W = $clog2(MAX_WINDOW * 4095 + 1);
  localparam int KSTAR_W = $clog2(MAX_WINDOW);

  // ---------------------------------------------------------------------------
  // select and align (cycle 2)

  logic              sel_valid;
  logic              sel_first;
  logic              sel_last;
  logic              sel_discard;
  logic [BEAT_W-1:0] sel_index;
  logic [3:0]        sel_channel;
  logic [1:0]        sel_offset;
  logic [LEN_W-1:0]  sel_length;
  logic [19:0]       sel_start;
  logic              sel_pileup;

  logic step_clk;
  logic sel_window_clk;

  fex_clock_gate u_cg_step (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  fex_clock_gate u_cg_sel_window (
    .clk       (clk),
    .enable    (~stall & beat_valid & beat_first),
    .scan_en   (scan_en),
    .gated_clk (sel_window_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_first <= 1'b0;
      sel_last <= 1'b0;
      sel_discard <= 1'b0;
      sel_index <= '0;
    end else begin
      sel_valid <= beat_valid;
      sel_first <= beat_first;
      sel_last <= beat_last;
      sel_discard <= beat_discard;
      sel_index <= beat_index;
    end
  end

  always_ff @(posedge sel_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_channel <= '0;
      sel_offset <= '0;
      sel_length <= '0;
      sel_start <= '0;
      sel_pileup <= 1'b0;
    end else begin
      sel_channel <= beat_channel;
      sel_offset <= beat_offset;
      sel_length <= beat_length;
      sel_start <= beat_start;
      sel_pileup <= beat_pileup;
    end
  end

  // bank select and rotation by the offset
  logic [47:0]       sel_word;
  logic [11:0]       sel_sample [4];
  logic [3:0]        sel_pre;
  logic [3:0]        sel_win;
  logic [BEAT_W-1:0] sel_group [4];

  assign sel_word = bank_rd_data[48 * sel_channel[3:2] +: 48];

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [1:0]        lane;
    logic              wrap;
    logic              present;
    logic [BEAT_W-1:0] group;
    logic [BEAT_W+1:0] slot;

    assign lane = 2'(p) + sel_offset;
    assign wrap = ({1'b0, sel_offset} + 3'(p)) >= 3'd4;
    assign present = sel_valid & ~sel_discard & ~(wrap & (sel_index == '0));
    assign group = sel_index - BEAT_W'(wrap);
    assign slot = {group, 2'(p)} - (BEAT_W + 2)'(8);

    assign sel_sample[p] = sel_word[12 * lane +: 12];
    assign sel_pre[p] = present & (group < BEAT_W'(2));
    assign sel_win[p] = present & (group >= BEAT_W'(2)) & (slot < (BEAT_W + 2)'(sel_length));
    assign sel_group[p] = group - BEAT_W'(2);
  end

  // ---------------------------------------------------------------------------
  // accumulate (cycle 3)

  logic              acc_valid;
  logic              acc_first;
  logic              acc_record;
  logic [11:0]       acc_sample [4];
  logic [3:0]        acc_pre;
  logic [3:0]        acc_win;
  logic              acc_has_p7;
  logic [BEAT_W-1:0] acc_group [4];
  logic [3:0]        acc_channel;
  logic [LEN_W-1:0]  acc_length;
  logic [19:0]       acc_start;
  logic              acc_pileup;

  logic sel_data_clk;
  logic acc_window_clk;

  fex_clock_gate u_cg_sel_data (
    .clk       (clk),
    .enable    (~stall & sel_valid),
    .scan_en   (scan_en),
    .gated_clk (sel_data_clk)
  );

  fex_clock_gate u_cg_acc_window (
    .clk       (clk),
    .enable    (~stall & sel_valid & sel_first),
    .scan_en   (scan_en),
    .gated_clk (acc_window_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_record <= 1'b0;
      acc_pre <= '0;
      acc_win <= '0;
      acc_has_p7 <= 1'b0;
    end else begin
      acc_valid <= sel_valid;
      acc_first <= sel_first;
      acc_record <= sel_valid & sel_last & ~sel_discard;
      acc_pre <= sel_pre;
      acc_win <= sel_win;
      acc_has_p7 <= sel_pre[3] & (sel_group[3] == {BEAT_W{1'b1}});
    end
  end

  always_ff @(posedge sel_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        acc_sample[p] <= '0;
        acc_group[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        acc_sample[p] <= sel_sample[p];
        acc_group[p] <= sel_group[p];
      end
    end
  end

  always_ff @(posedge acc_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_channel <= '0;
      acc_length <= '0;
      acc_start <= '0;
      acc_pileup <= 1'b0;
    end else begin
      acc_channel <= sel_channel;
      acc_length <= sel_length;
      acc_start <= sel_start;
      acc_pileup <= sel_pileup;
    end
  end

  // lane sums and the largest window lane
  logic [11:0]      pre_lane [4];
  logic [11:0]      win_lane [4];
  logic [13:0]      pre_add;
  logic [13:0]      win_add;
  logic [11:0]      win_max_low;
  logic [11:0]      win_max_high;
  logic [11:0]      win_max;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pre_lane[p] = acc_pre[p] ? acc_sample[p] : 12'd0;
      win_lane[p] = acc_win[p] ? acc_sample[p] : 12'd0;
    end
  end

  assign pre_add = 14'(pre_lane[0]) + 14'(pre_lane[1]) + 14'(pre_lane[2]) + 14'(pre_lane[3]);
  assign win_add = 14'(win_lane[0]) + 14'(win_lane[1]) + 14'(win_lane[2]) + 14'(win_lane[3]);
  assign win_max_low = (win_lane[1] > win_lane[0]) ? win_lane[1] : win_lane[0];
  assign win_max_high = (win_lane[3] > win_lane[2]) ? win_lane[3] : win_lane[2];
  assign win_max = (win_max_high > win_max_low) ? win_max_high : win_max_low;

  // accumulators, read by the threshold stage
  logic              thr_record;
  logic [PRE_W-1:0]  thr_presum;
  logic [SUM_W-1:0]  thr_rawsum;
  logic [11:0]       thr_rawpeak;
  logic [11:0]       thr_p7;
  logic [3:0]        thr_channel;
  logic [LEN_W-1:0]  thr_length;
  logic [19:0]       thr_start;
  logic              thr_pileup;

  logic [PRE_W-1:0]  presum_base;
  logic [SUM_W-1:0]  rawsum_base;
  logic [11:0]       rawpeak_base;

  assign presum_base = acc_first ? '0 : thr_presum;
  assign rawsum_base = acc_first ? '0 : thr_rawsum;
  assign rawpeak_base = acc_first ? '0 : thr_rawpeak;

  logic acc_data_clk;
  logic thr_window_clk;

  fex_clock_gate u_cg_acc_data (
    .clk       (clk),
    .enable    (~stall & acc_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_data_clk)
  );

  fex_clock_gate u_cg_thr_window (
    .clk       (clk),
    .enable    (~stall & acc_valid & acc_first),
    .scan_en   (scan_en),
    .gated_clk (thr_window_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_record <= 1'b0;
    end else begin
      thr_record <= acc_record;
    end
  end

  always_ff @(posedge acc_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_presum <= '0;
      thr_rawsum <= '0;
      thr_rawpeak <= '0;
      thr_p7 <= '0;
    end else begin
      thr_presum <= presum_base + PRE_W'(pre_add);
      thr_rawsum <= rawsum_base + SUM_W'(win_add);
      thr_rawpeak <= (win_max > rawpeak_base) ? win_max : rawpeak_base;
      if (acc_has_p7) begin
        thr_p7 <= acc_sample[3];
      end
    end
  end

  always_ff @(posedge thr_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_channel <= '0;
      thr_length <= '0;
      thr_start <= '0;
      thr_pileup <= 1'b0;
    end else begin
      thr_channel <= acc_channel;
      thr_length <= acc_length;
      thr_start <= acc_start;
      thr_pileup <= acc_pileup;
    end
  end

  // Window array s[m], sample r = m + 8. It has one clock gate per entry, so an
  // entry is written only by the beat that carries its sample.
  logic [11:0]           window [MAX_WINDOW];
  logic [MAX_WINDOW-1:0] window_write;
  logic [MAX_WINDOW-1:0] window_clk;

  for (genvar m = 0; m < MAX_WINDOW; m++) begin : g_window
    assign window_write[m] = acc_win[m % 4] & (acc_group[m % 4] == BEAT_W'(m / 4));

    fex_clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (~stall & window_write[m]),
      .scan_en   (scan_en),
      .gated_clk (window_clk[m])
    );

    logic [11:0] entry;

    always_ff @(posedge window_clk[m]) begin
      entry <= acc_sample[m % 4];
    end

    assign window[m] = entry;
  end

  // ---------------------------------------------------------------------------
  // threshold (cycle 4)
  //
  // T = B + floor(f * (peak - B) / 8) is taken as floor(((8 - f) * B + f * rawpeak) / 8),
  // the same value without the chain of subtract, multiply and add. With
  // 8 - f = ~f + 1, each bit of f picks rawpeak or B for its weight, and B
  // itself is added once more. T is a weighted mean of two 12-bit values, so
  // it is never negative and fits 12 bits.

  logic [11:0] baseline;
  logic [14:0] blend;
  logic [14:0] blend_term [3];
  logic [18:0] scaled_baseline;
  logic [18:0] scale_term [LEN_W];
  logic [18:0] charge;

  assign baseline = thr_presum[14:3];

  for (genvar i = 0; i < 3; i++) begin : g_blend
    assign blend_term[i] = fraction[i] ? (15'(thr_rawpeak) << i) : (15'(baseline) << i);
  end

  assign blend = 15'(baseline) + blend_term[0] + blend_term[1] + blend_term[2];

  for (genvar i = 0; i < LEN_W; i++) begin : g_scale
    assign scale_term[i] = thr_length[i] ? (19'(baseline) << i) : 19'd0;
  end

  always_comb begin
    scaled_baseline = '0;
    for (int i = 0; i < LEN_W; i++) begin
      scaled_baseline = scaled_baseline + scale_term[i];
    end
  end

  assign charge = 19'(thr_rawsum) - scaled_baseline;

  // per-window registers, read by the compare stage
  logic             cmp_record;
  logic [11:0]      cmp_threshold;
  logic [11:0]      cmp_baseline;
  logic [18:0]      cmp_charge;
  logic [11:0]      cmp_p7;
  logic [19:0]      cmp_time;
  logic [LEN_W-1:0] cmp_length;
  logic [3:0]       cmp_channel;
  logic             cmp_pileup;

  logic thr_clk;

  fex_clock_gate u_cg_thr (
    .clk       (clk),
    .enable    (~stall & thr_record),
    .scan_en   (scan_en),
    .gated_clk (thr_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_record <= 1'b0;
    end else begin
      cmp_record <= thr_record;
    end
  end

  always_ff @(posedge thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_threshold <= '0;
      cmp_baseline <= '0;
      cmp_charge <= '0;
      cmp_p7 <= '0;
      cmp_time <= '0;
      cmp_length <= '0;
      cmp_channel <= '0;
      cmp_pileup <= 1'b0;
    end else begin
      cmp_threshold <= blend[14:3];
      cmp_baseline <= baseline;
      cmp_charge <= charge;
      cmp_p7 <= thr_p7;
      cmp_time <= thr_start + 20'd7;
      cmp_length <= thr_length;
      cmp_channel <= thr_channel;
      cmp_pileup <= thr_pileup;
    end
  end

  // ---------------------------------------------------------------------------
  // compare (cycle 5)

  logic [MAX_WINDOW-1:0] above;

  always_comb begin
    for (int k = 0; k < MAX_WINDOW; k++) begin
      above[k] = (LEN_W'(k) < cmp_length) & (window[k] > cmp_threshold);
    end
  end

  logic                  crs_record;
  logic [MAX_WINDOW-1:0] crs_above;
  logic [11:0]           crs_threshold;
  logic [11:0]           crs_baseline;
  logic [18:0]           crs_charge;
  logic [11:0]           crs_p7;
  logic [19:0]           crs_time;
  logic [3:0]            crs_channel;
  logic                  crs_pileup;

  logic cmp_clk;

  fex_clock_gate u_cg_cmp (
    .clk       (clk),
    .enable    (~stall & cmp_record),
    .scan_en   (scan_en),
    .gated_clk (cmp_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      crs_record <= 1'b0;
    end else begin
      crs_record <= cmp_record;
    end
  end

  always_ff @(posedge cmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      crs_above <= '0;
      crs_threshold <= '0;
      crs_baseline <= '0;
      crs_charge <= '0;
      crs_p7 <= '0;
      crs_time <= '0;
      crs_channel <= '0;
      crs_pileup <= 1'b0;
    end else begin
      crs_above <= above;
      crs_threshold <= cmp_threshold;
      crs_baseline <= cmp_baseline;
      crs_charge <= cmp_charge;
      crs_p7 <= cmp_p7;
      crs_time <= cmp_time;
      crs_channel <= cmp_channel;
      crs_pileup <= cmp_pileup;
    end
  end

  // ---------------------------------------------------------------------------
  // crossing select (cycle 6)

  logic [MAX_WINDOW-1:0] earlier;
  logic [MAX_WINDOW-1:0] pick;
  logic                  found;
  logic [KSTAR_W-1:0]    kstar;
  logic [11:0]           cross_high;
  logic [11:0]           cross_low;
  logic [11:0]           cross_before;

  // earlier[k]: some sample below k is above T
  assign earlier[0] = 1'b0;

  for (genvar k = 1; k < MAX_WINDOW; k++) begin : g_earlier
    assign earlier[k] = |crs_above[k-1:0];
  end

  // k* = 0 also when nothing is above T
  always_comb begin
    for (int k = 1; k < MAX_WINDOW; k++) begin
      pick[k] = crs_above[k] & ~earlier[k];
    end
    pick[0] = ~|pick[MAX_WINDOW-1:1];
  end

  assign found = |crs_above;

  always_comb begin
    kstar = '0;
    cross_high = '0;
    cross_before = '0;
    for (int k = 0; k < MAX_WINDOW; k++) begin
      kstar = kstar | (pick[k] ? KSTAR_W'(k) : '0);
      cross_high = cross_high | (pick[k] ? window[k] : 12'd0);
    end
    for (int k = 1; k < MAX_WINDOW; k++) begin
      cross_before = cross_before | (pick[k] ? window[k - 1] : 12'd0);
    end
  end

  assign cross_low = pick[0] ? crs_p7 : cross_before;

  logic [19:0] coarse;

  // k* comes last out of the encoder, so it enters only the last addition
  logic [19:0] time_base;

  assign time_base = crs_time - ts_base;
  assign coarse = time_base + 20'(kstar);

  logic        div1_record;
  logic        div1_found;
  logic [11:0] div1_low;
  logic [11:0] div1_high;
  logic [11:0] div1_threshold;
  logic [19:0] div1_coarse;
  logic [11:0] div1_baseline;
  logic [18:0] div1_charge;
  logic [3:0]  div1_channel;
  logic        div1_pileup;

  logic crs_clk;

  fex_clock_gate u_cg_crs (
    .clk       (clk),
    .enable    (~stall & crs_record),
    .scan_en   (scan_en),
    .gated_clk (crs_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      div1_record <= 1'b0;
    end else begin
      div1_record <= crs_record;
    end
  end

  always_ff @(posedge crs_clk or negedge rst_n) begin
    if (!rst_n) begin
      div1_found <= 1'b0;
      div1_low <= '0;
      div1_high <= '0;
      div1_threshold <= '0;
      div1_coarse <= '0;
      div1_baseline <= '0;
      div1_charge <= '0;
      div1_channel <= '0;
      div1_pileup <= 1'b0;
    end else begin
      div1_found <= found;
      div1_low <= cross_low;
      div1_high <= cross_high;
      div1_threshold <= crs_threshold;
      div1_coarse <= coarse;
      div1_baseline <= crs_baseline;
      div1_charge <= crs_charge;
      div1_channel <= crs_channel;
      div1_pileup <= crs_pileup;
    end
  end

  // ---------------------------------------------------------------------------
  // interpolate: fine = floor((T - a) * 256 / (b - a)), restoring, 2 + 3 + 3 bits

  // one restoring step, remainder below the divisor on entry and exit
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor);
    logic [12:0] doubled;
    logic [13:0] difference;
    logic        fits;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    fits = ~difference[13];
    divide_step = {fits, fits ? difference[11:0] : doubled[11:0]};
  endfunction

  // interpolate 1 (cycle 7)
  logic [12:0] numerator;
  logic [11:0] divisor;
  logic        no_fraction;
  logic [12:0] step7;
  logic [12:0] step6;

  assign numerator = {1'b0, div1_threshold} - {1'b0, div1_low};
  assign divisor = div1_high - div1_low;
  assign no_fraction = ~div1_found | numerator[12];
  assign step7 = divide_step(numerator[11:0], divisor);
  assign step6 = divide_step(step7[11:0], divisor);

  logic        div2_record;
  logic        div2_zero;
  logic [11:0] div2_remainder;
  logic [11:0] div2_divisor;
  logic [1:0]  div2_quotient;
  logic [19:0] div2_coarse;
  logic [11:0] div2_baseline;
  logic [18:0] div2_charge;
  logic [3:0]  div2_channel;
  logic        div2_pileup;

  logic div1_clk;

  fex_clock_gate u_cg_div1 (
    .clk       (clk),
    .enable    (~stall & div1_record),
    .scan_en   (scan_en),
    .gated_clk (div1_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      div2_record <= 1'b0;
    end else begin
      div2_record <= div1_record;
    end
  end

  always_ff @(posedge div1_clk or negedge rst_n) begin
    if (!rst_n) begin
      div2_zero <= 1'b0;
      div2_remainder <= '0;
      div2_divisor <= '0;
      div2_quotient <= '0;
      div2_coarse <= '0;
      div2_baseline <= '0;
      div2_charge <= '0;
      div2_channel <= '0;
      div2_pileup <= 1'b0;
    end else begin
      div2_zero <= no_fraction;
      div2_remainder <= step6[11:0];
      div2_divisor <= divisor;
      div2_quotient <= {step7[12], step6[12]};
      div2_coarse <= div1_coarse;
      div2_baseline <= div1_baseline;
      div2_charge <= div1_charge;
      div2_channel <= div1_channel;
      div2_pileup <= div1_pileup;
    end
  end

  // interpolate 2 (cycle 8)
  logic [12:0] step5;
  logic [12:0] step4;
  logic [12:0] step3;

  assign step5 = divide_step(div2_remainder, div2_divisor);
  assign step4 = divide_step(step5[11:0], div2_divisor);
  assign step3 = divide_step(step4[11:0], div2_divisor);

  logic        div3_record;
  logic        div3_zero;
  logic [11:0] div3_remainder;
  logic [11:0] div3_divisor;
  logic [4:0]  div3_quotient;
  logic [19:0] div3_coarse;
  logic [11:0] div3_baseline;
  logic [18:0] div3_charge;
  logic [3:0]  div3_channel;
  logic        div3_pileup;

  logic div2_clk;

  fex_clock_gate u_cg_div2 (
    .clk       (clk),
    .enable    (~stall & div2_record),
    .scan_en   (scan_en),
    .gated_clk (div2_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      div3_record <= 1'b0;
    end else begin
      div3_record <= div2_record;
    end
  end

  always_ff @(posedge div2_clk or negedge rst_n) begin
    if (!rst_n) begin
      div3_zero <= 1'b0;
      div3_remainder <= '0;
      div3_divisor <= '0;
      div3_quotient <= '0;
      div3_coarse <= '0;
      div3_baseline <= '0;
      div3_charge <= '0;
      div3_channel <= '0;
      div3_pileup <= 1'b0;
    end else begin
      div3_zero <= div2_zero;
      div3_remainder <= step3[11:0];
      div3_divisor <= div2_divisor;
      div3_quotient <= {div2_quotient, step5[12], step4[12], step3[12]};
      div3_coarse <= div2_coarse;
      div3_baseline <= div2_baseline;
      div3_charge <= div2_charge;
      div3_channel <= div2_channel;
      div3_pileup <= div2_pileup;
    end
  end

  // interpolate 3 (cycle 9), straight into the pack register
  logic [12:0] step2;
  logic [12:0] step1;
  logic [12:0] step0;

  assign step2 = divide_step(div3_remainder, div3_divisor);
  assign step1 = divide_step(step2[11:0], div3_divisor);
  assign step0 = divide_step(step1[11:0], div3_divisor);

  assign rec_valid = div3_record;
  assign rec_channel = div3_channel;
  assign rec_coarse = div3_coarse;
  assign rec_fine = div3_zero ? 8'd0 : {div3_quotient, step2[12], step1[12], step0[12]};
  assign rec_charge = div3_charge;
  assign rec_pileup = div3_pileup;
  assign rec_baseline = div3_baseline;

  // ---------------------------------------------------------------------------
  // checks

  // The window array is read up to the crossing-select cycle of its window;
  // a write in that cycle lands after the read.
  window_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !(!stall && (window_write != '0) && (thr_record || cmp_record)));

  // Records are at least three stages apart, so one at most reaches the pack stage.
  record_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({thr_record, cmp_record, crs_record}) &&
    $onehot0({cmp_record, crs_record, div1_record}) &&
    $onehot0({crs_record, div1_record, div2_record}) &&
    $onehot0({div1_record, div2_record, div3_record}));

endmodule
