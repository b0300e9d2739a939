// Simulation stand-in for fex_sync whose first stage can resolve a cycle late.
// When an input bit has changed since the last clock edge and differs from the
// first stage, a coin decides whether the stage takes it at this edge or at
// the next one, the way a metastable flop that settles late looks from the
// output. A bit that reverts before the next edge is lost, as a flop that
// resolved to the old value would lose it.
module fex_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] previous;
  int unsigned state;

  // xorshift32, so the draws stay out of the bench's own $urandom stream
  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Seed from +seed and the instance path, so every instance draws its own
  // sequence and a run repeats exactly for the same seed.
  initial begin
    int unsigned seed;
    string path;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    end
    state ^= seed * 32'h9E37_79B9;
    if (state == 0) begin
      state = 32'h2545_F491;
    end
    repeat (4) begin
      state = next_state(state);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      late <= '0;
      q <= '0;
      previous <= d;
    end else begin
      q <= meta;
      previous <= d;

      // An input that has not moved since the last edge only differs from
      // the first stage because of its reset, and cannot meet the aperture.
      for (int i = 0; i < WIDTH; i++) begin
        late[i] <= 1'b0;
        if (d[i] !== meta[i]) begin
          if (late[i] || d[i] === previous[i]) begin
            meta[i] <= d[i];
          end else begin
            state = next_state(state);
            if (state[31]) begin
              meta[i] <= d[i];
            end else begin
              late[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
