// APB slave on apb_pclk. Each access is latched and handed to the register
// file in the core domain by a four-phase request/acknowledge handshake, and
// apb_pready stays low until the acknowledge comes back. While the core is in
// reset, accesses complete with an error and no request is raised.
module fex_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [7:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  logic       ack_sync;
  logic       core_ready;
  logic [1:0] sync_filled;
  logic       ack_low;
  logic       req_delayed;
  logic       refused;
  logic       error;
  logic       idle;
  logic       take;
  logic       start;
  logic       refuse;
  logic       keep_waiting;
  logic       answered;
  logic       complete;
  logic       request_clk;

  // Acknowledge and core reset state
  fex_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  fex_reset_sync u_core_reset_flag (
    .clk       (apb_pclk),
    .rst_n_in  (core_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_ready)
  );

  // The synchronizer shows its reset value for two cycles after apb_rst_n
  // rises, so a low acknowledge counts only once the first real sample is out.
  // The core holds its acknowledge high from its own reset until it has seen
  // the request low. The core-in-reset flag is released two pclk edges after
  // rst_n rises, and by then ack_sync already shows that high level, so no
  // request is raised into a core that has not yet seen the old one fall.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign ack_low = sync_filled[1] && !ack_sync;

  // Access decisions
  // core_ready falls asynchronously with rst_n. Every decision that reads it
  // lands in exactly one flop (req or refused), and the completion is made a
  // cycle later from registered state alone, so a flag that changes at a
  // clock edge can never leave a request raised and the access completed.
  assign idle = !req && !req_delayed && !refused && !apb_pready;
  assign take = idle && apb_psel && apb_penable && ack_low;
  assign start = take && core_ready;
  assign refuse = idle && apb_psel && apb_penable && !core_ready;
  assign keep_waiting = req && core_ready && !ack_sync;
  assign answered = req_delayed && !req;
  assign complete = answered || (refused && !req);

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      req_delayed <= 1'b0;
      refused <= 1'b0;
      error <= 1'b0;
    end else begin
      req <= start || keep_waiting;
      req_delayed <= req;
      refused <= refuse;
      error <= !core_ready || !ack_sync;
    end
  end

  // Completion
  // The core keeps ack_rdata and ack_slverr until the next request, and its
  // reset leaves them alone, so they are taken here behind the registered
  // qualifier without a synchronizer of their own.
  logic        slverr_q;
  logic [31:0] rdata_q;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      apb_pready <= complete;
      slverr_q <= (answered && (error || ack_slverr)) || (refused && !req);
      rdata_q <= ack_rdata & {32{answered && !error}};
    end
  end

  // A core reset that falls after the decision still turns the completion
  // into an error, because the flag takes priority over the acknowledge.
  assign apb_pslverr = slverr_q || (apb_pready && !core_ready);
  assign apb_prdata = rdata_q & {32{core_ready}};

  // Request registers
  // These hold through an APB reset, because the core may still be reading
  // them in the cycles after the request falls.
  fex_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (take),
    .scan_mode (scan_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= apb_paddr;
    req_write <= apb_pwrite;
    req_wdata <= apb_pwdata;
  end

  // Protocol checks
  pready_one_cycle: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    apb_pready |=> !apb_pready
  );

  request_stable: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    req |=> $stable(req_addr) && $stable(req_write) && $stable(req_wdata)
  );

  quiet_outside_completion: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    !apb_pready |-> !apb_pslverr && apb_prdata == '0
  );

  no_request_while_completing: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    apb_pready |-> !req
  );

endmodule
