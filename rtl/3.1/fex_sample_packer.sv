// Sample packer: gathers four samples per channel into a bank word and loads
// the word that completes at this strobe into each bank's write registers. Lane
// j starts its words at sample phase j, so one lane per bank completes at every
// strobe, namely lane (i + 1) mod 4 at the strobe of sample i.
module fex_sample_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_strobe,
  input  logic [191:0] sample_data,
  input  logic [19:0]  sample_index,
  output logic [191:0] bank_wdata,
  output logic [31:0]  bank_waddr
);

  logic strobe_clk;

  fex_clock_gate u_cg_strobe (
    .clk       (clk),
    .enable    (sample_strobe),
    .scan_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  // assembly registers
  // Each channel shifts every sample in from the top. When its word completes,
  // the register holds exactly positions 0 to 2 of that word, so no per-lane
  // write enable is needed.
  logic [16*36-1:0] assembly;

  always_ff @(posedge strobe_clk) begin
    for (int c = 0; c < 16; c++) begin
      assembly[36*c +: 36] <= {sample_data[12*c +: 12], assembly[36*c + 12 +: 24]};
    end
  end

  // completing lane and word address
  logic [7:0] next_index;
  logic [1:0] lane;
  logic [7:0] address;

  assign next_index = sample_index[7:0] + 8'd1;
  assign lane = next_index[1:0];
  assign address = {lane, next_index[7:2] - 6'd1};

  // bank write registers
  // All banks complete the same lane at the same word, so one address
  // register serves the four banks.
  logic [7:0] waddr;

  always_ff @(posedge strobe_clk) begin
    waddr <= address;
  end

  assign bank_waddr = {4{waddr}};

  always_ff @(posedge strobe_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_wdata[48*b +: 48] <= {sample_data[12*(4*b + int'(lane)) +: 12], assembly[36*(4*b + int'(lane)) +: 36]};
    end
  end

  // the capture unit spaces strobes at least four cycles apart
`ifndef SYNTHESIS
  // The check keeps its own record of the last three strobes, which the core
  // reset clears with the capture unit. $past would still hold strobes from
  // before a short reset pulse (scan_mode at 1), and the first strobe after
  // it would fire the check.
  logic [2:0] recent_strobes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_strobes <= '0;
    end else begin
      recent_strobes <= {recent_strobes[1:0], sample_strobe};
    end
  end

  strobe_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    sample_strobe |-> recent_strobes == 3'b000);
`endif

endmodule
