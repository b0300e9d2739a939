// Hold rule of the extractor's record outputs, for the formal proofs on the
// global clock. After a clk edge that met a stall or a record in the last
// stage, the record word keeps the value it had before that edge until the
// next edge, unless rst_n falls in between. kept is low where the rule is
// broken.
module fex_record_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        rec_valid,
  input  logic [63:0] rec_word,
  output logic        rising,
  output logic        holding,
  output logic        kept
);

  logic        clk_last = 1'b0;
  logic        rst_n_last = 1'b0;
  logic        scan_en_last = 1'b0;
  logic        stall_last = 1'b0;
  logic        rec_valid_last = 1'b0;
  logic [63:0] rec_last = '0;
  logic        holding_last = 1'b0;
  logic [63:0] held_last = '0;
  logic [63:0] held;

  always @($global_clock) begin
    clk_last <= clk;
    rst_n_last <= rst_n;
    scan_en_last <= scan_en;
    stall_last <= stall;
    rec_valid_last <= rec_valid;
    rec_last <= rec_word;
    holding_last <= holding;
    held_last <= held;
  end

  assign rising = clk && !clk_last;
  assign holding = rst_n && (rising ? rst_n_last && !scan_en_last && (stall_last || rec_valid_last)
                                    : holding_last);
  assign held = rising ? rec_last : held_last;
  assign kept = !holding || rec_word == held;

endmodule
