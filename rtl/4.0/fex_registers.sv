// Configuration, counters and status in the core domain. A request from the
// APB bridge is synchronized, and the access is performed in the first cycle
// in which the request is seen high. The acknowledge then stays high with its
// read data and error flag until the request falls.
module fex_registers #(
  parameter int MAX_WINDOW = 36,
  localparam int LEN_W = $clog2(MAX_WINDOW + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              req_async,
  input  logic [7:0]        req_addr,
  input  logic              req_write,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              ack_slverr,
  input  logic              drop,
  input  logic [3:0]        drop_channel,
  input  logic              discard,
  input  logic [3:0]        discard_channel,
  input  logic              strobe_error,
  input  logic [4:0]        queue_count,
  input  logic [10:0]       fifo_count,
  input  logic [1:0]        stage_count,
  output logic [15:0]       enable,
  output logic [16*14-1:0]  threshold,
  output logic [LEN_W-1:0]  window_length,
  output logic [2:0]        fraction
);

  localparam logic [31:0] IDENT_VALUE = 32'h4C46_5802;
  localparam logic [5:0] LENGTH_MIN = 6'd4;
  localparam logic [5:0] LENGTH_MAX = 6'(MAX_WINDOW);

  logic              req_sync;
  logic [1:0]        sync_filled;
  logic              req_low;
  logic              access;
  logic              write_access;
  logic [5:0]        word;
  logic [3:0]        channel;
  logic              unmapped;
  logic              refused;
  logic [31:0]       read_data;
  logic [5:0]        length_written;
  logic [LEN_W-1:0]  length_next;
  logic [2:0]        fraction_next;
  logic              config_write;
  logic              enable_write;
  logic              strobe_errors_clear;
  logic [15:0]       threshold_write;
  logic [15:0]       drops_clear;
  logic [15:0]       discards_clear;
  logic [15:0]       drop_hit;
  logic [15:0]       discard_hit;
  logic [15:0]       drop_count [16];
  logic [15:0]       discard_count [16];
  logic [15:0]       strobe_error_count;
  logic [31:0]       status;
  logic              config_clk;
  logic              enable_clk;
  logic              answer_clk;

  // Request handshake
  fex_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  // The synchronizer shows its reset value for two cycles after rst_n rises,
  // so a low request counts only once the first real sample is out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign req_low = sync_filled[1] && !req_sync;
  assign access = req_sync && !ack;
  assign write_access = access && req_write;

  // The acknowledge is low in reset and rises only after an access, so a
  // reset pulse of any length raises no acknowledge. The bridge clears its
  // request with the same rst_n edge, so no request from before the reset
  // is served.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= access || (ack && !req_low);
    end
  end

  // Address decode
  assign word = req_addr[7:2];
  assign channel = word[3:0];
  assign unmapped = word[5:4] == 2'b00 && word[3:0] > 4'd4;
  assign refused = unmapped || (req_write && (word == 6'd0 || word == 6'd3));

  assign config_write = write_access && word == 6'd1;
  assign enable_write = write_access && word == 6'd2;
  assign strobe_errors_clear = write_access && word == 6'd4;

  for (genvar c = 0; c < 16; c++) begin : g_decode
    assign threshold_write[c] = write_access && word[5:4] == 2'b01 && channel == c;
    assign drops_clear[c] = write_access && word[5:4] == 2'b10 && channel == c;
    assign discards_clear[c] = write_access && word[5:4] == 2'b11 && channel == c;
    assign drop_hit[c] = drop && drop_channel == c;
    assign discard_hit[c] = discard && discard_channel == c;
  end

  // Read data
  assign status = {2'b0, stage_count, 1'b0, fifo_count, 11'b0, queue_count};

  always_comb begin
    read_data = '0;
    case (word[5:4])
      2'b00: begin
        case (word[3:0])
          4'd0: read_data = IDENT_VALUE;
          4'd1: read_data = {21'b0, fraction, 2'b0, 6'(window_length)};
          4'd2: read_data = {16'b0, enable};
          4'd3: read_data = status;
          4'd4: read_data = {16'b0, strobe_error_count};
          default: read_data = '0;
        endcase
      end
      2'b01: read_data = {18'b0, threshold[14*channel +: 14]};
      2'b10: read_data = {16'b0, drop_count[channel]};
      default: read_data = {16'b0, discard_count[channel]};
    endcase
  end

  // The answer registers have no reset. The bridge reads them only behind an
  // acknowledge, and they must keep their value through a core reset that
  // falls while the bridge is taking them.
  fex_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_slverr <= refused;
    ack_rdata <= (req_write || refused) ? '0 : read_data;
  end

  // Configuration
  assign length_written = req_wdata[5:0];
  assign fraction_next = (req_wdata[10:8] == 3'd0) ? 3'd1 : req_wdata[10:8];

  always_comb begin
    if (length_written < LENGTH_MIN) begin
      length_next = LEN_W'(LENGTH_MIN);
    end else if (length_written > LENGTH_MAX) begin
      length_next = LEN_W'(LENGTH_MAX);
    end else begin
      length_next = LEN_W'(length_written);
    end
  end

  fex_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= LEN_W'(MAX_WINDOW);
      fraction <= 3'd4;
    end else begin
      window_length <= length_next;
      fraction <= fraction_next;
    end
  end

  fex_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (enable_write),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 16'hFFFF;
    end else begin
      enable <= req_wdata[15:0];
    end
  end

  // Per-channel thresholds
  for (genvar c = 0; c < 16; c++) begin : g_threshold
    logic        threshold_clk;
    logic [13:0] value;

    fex_clock_gate u_threshold_gate (
      .clk       (clk),
      .enable    (threshold_write[c]),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 14'd256;
      end else begin
        value <= req_wdata[13:0];
      end
    end

    assign threshold[14*c +: 14] = value;
  end

  // Event counters
  // A clear in the cycle of an increment leaves 1, so the event is kept.
  // Each counter has its own clock gate, open in the cycles of its clear or
  // its event, the only cycles in which its next value can differ from it.
  // The next value keeps its hold term, so an extra gate pulse changes
  // nothing.
  for (genvar c = 0; c < 16; c++) begin : g_counter
    logic        drop_clk;
    logic        discard_clk;
    logic        drop_open;
    logic        discard_open;
    logic [15:0] drop_next;
    logic [15:0] discard_next;
    logic [15:0] drops;
    logic [15:0] discards;

    assign drop_count[c] = drops;
    assign discard_count[c] = discards;

    assign drop_open = drops_clear[c] || drop_hit[c];
    assign discard_open = discards_clear[c] || discard_hit[c];

    always_comb begin
      if (drops_clear[c]) begin
        drop_next = {15'b0, drop_hit[c]};
      end else if (drop_hit[c]) begin
        drop_next = drops + {15'b0, ~&drops};
      end else begin
        drop_next = drops;
      end
      if (discards_clear[c]) begin
        discard_next = {15'b0, discard_hit[c]};
      end else if (discard_hit[c]) begin
        discard_next = discards + {15'b0, ~&discards};
      end else begin
        discard_next = discards;
      end
    end

    fex_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    (drop_open),
      .scan_en   (scan_en),
      .gated_clk (drop_clk)
    );

    fex_clock_gate u_discard_gate (
      .clk       (clk),
      .enable    (discard_open),
      .scan_en   (scan_en),
      .gated_clk (discard_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        drops <= '0;
      end else begin
        drops <= drop_next;
      end
    end

    always_ff @(posedge discard_clk or negedge rst_n) begin
      if (!rst_n) begin
        discards <= '0;
      end else begin
        discards <= discard_next;
      end
    end

    drop_gate_covers: assert property (
      @(posedge clk) disable iff (!rst_n)
      drop_next != drops |-> drop_open
    );

    discard_gate_covers: assert property (
      @(posedge clk) disable iff (!rst_n)
      discard_next != discards |-> discard_open
    );
  end

  logic        strobe_error_clk;
  logic        strobe_error_open;
  logic [15:0] strobe_error_next;

  assign strobe_error_open = strobe_errors_clear || strobe_error;

  always_comb begin
    if (strobe_errors_clear) begin
      strobe_error_next = {15'b0, strobe_error};
    end else if (strobe_error) begin
      strobe_error_next = strobe_error_count + {15'b0, ~&strobe_error_count};
    end else begin
      strobe_error_next = strobe_error_count;
    end
  end

  fex_clock_gate u_strobe_error_gate (
    .clk       (clk),
    .enable    (strobe_error_open),
    .scan_en   (scan_en),
    .gated_clk (strobe_error_clk)
  );

  always_ff @(posedge strobe_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_error_count <= '0;
    end else begin
      strobe_error_count <= strobe_error_next;
    end
  end

  strobe_error_gate_covers: assert property (
    @(posedge clk) disable iff (!rst_n)
    strobe_error_next != strobe_error_count |-> strobe_error_open
  );

  // Handshake checks
  ack_after_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(ack) |-> $past(access)
  );

  answer_stable: assert property (
    @(posedge clk) disable iff (!rst_n)
    ack && $past(ack) |-> $stable(ack_rdata) && $stable(ack_slverr)
  );

endmodule
