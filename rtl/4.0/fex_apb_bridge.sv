// APB slave on apb_pclk. Each access is latched and handed to the register
// file in the core domain by a four-phase request/acknowledge handshake, and
// apb_pready stays low until the acknowledge comes back. While the core is in
// reset, accesses complete with an error and no request reaches the core. An
// APB reset abandons the access on the bus but not a request that has reached
// the core: that handshake runs to its end, and its answer is dropped.
module fex_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        scan_mode,
  input  logic        scan_en,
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
  // verilator lint_off SYNCASYNCNET
  logic       core_held_n;
  // verilator lint_on SYNCASYNCNET
  logic       core_flag_n;
  logic       core_ready;
  logic [1:0] sync_filled;
  logic       ack_low;
  logic       core_down;
  logic       request;
  logic       request_next;
  logic       req_delayed;
  logic       refused;
  logic       reset_seen;
  logic       flag_seen;
  logic       forward;
  logic       forward_next;
  logic       req_clear_n;
  logic       idle;
  logic       access;
  logic       take;
  logic       start;
  logic       refuse;
  logic       keep_waiting;
  logic       answered;
  logic       failed;
  logic       complete;
  logic       request_clk;
  logic       request_free;

  // Acknowledge
  fex_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  // Core reset state
  // u_core_reset_flag clears as soon as rst_n falls, so a pulse that falls
  // between two pclk edges is still seen, and its output clears the request
  // path to the core below at once. It changes without a clock when it
  // falls, so the decisions read it only through u_core_reset_sync_apb.
  // They take the copy that scan_mode does not bypass: with the bypass, a
  // pulse between two pclk edges would clear forward and never be sampled.
  fex_reset_sync u_core_reset_flag (
    .clk       (apb_pclk),
    .rst_n_in  (core_rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (core_held_n),
    .rst_n_sync(core_flag_n)
  );

  fex_sync #(.WIDTH(1)) u_core_reset_sync_apb (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_flag_n),
    .q     (core_ready)
  );

  // Both synchronizers show their reset value for two cycles after apb_rst_n
  // rises, so neither a low acknowledge nor a core in reset counts before the
  // first real sample is out. An access waits for it.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      sync_filled <= 2'b00;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
    end
  end

  assign ack_low = sync_filled[1] && !ack_sync;
  assign core_down = sync_filled[1] && !core_ready;

  // Access decisions
  // req in idle: no access is taken while a request that an APB reset
  // abandoned is still up, so the next request waits for that handshake.
  assign idle = !request && !req_delayed && !refused && !apb_pready && !req;
  assign access = idle && apb_psel && apb_penable;
  assign take = access && ack_low;
  assign start = take && core_ready;
  assign refuse = access && core_down;
  assign keep_waiting = request && core_ready && !ack_sync;
  assign answered = req_delayed && !request;
  assign request_next = start || keep_waiting;

  // A core reset clears the core's acknowledge, so a request that the core
  // has not answered ends on the flag, which is low in the second or third
  // cycle after rst_n falls, however short the pulse. An acknowledge that
  // the core raised just before the reset can still show for a cycle.
  // reset_seen keeps any low flag since the request was raised, so with the
  // flag of the deciding cycle it catches every reset that met the request.
  assign failed = reset_seen || !core_ready || ack_slverr;
  assign complete = answered || refused;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      req_delayed <= 1'b0;
      refused <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      request <= request_next;
      req_delayed <= request;
      refused <= refuse;
      reset_seen <= !start && (reset_seen || !core_ready);
    end
  end

  // Request to the core
  // Until the flag shows a core reset here, the bridge can still raise a
  // request, and a core that has already left a short reset would take it.
  // rst_n therefore cuts the request to the core at once, through
  // u_core_reset_flag, and forward lets it through again only after the flag
  // has been seen low with no request up. Such a request ends with an error
  // and never reaches the core. The flag is always low in the cycle after
  // core_held_n releases flag_seen, so forward cannot stay closed. A low flag
  // counts only while rst_n_sync is high: with scan_mode high, flag_seen is
  // released at once, and the synchronizer may still show an earlier pulse.
  assign forward_next = forward || (flag_seen && !request);

  // Only the core's reset clears the request. An APB reset clears request,
  // but not req: a request that is up when apb_rst_n falls stays up until the
  // acknowledge is seen high, whatever the bridge's state, so the core
  // always sees it fall, and the next request starts a new handshake. The
  // acknowledge synchronizer reads low in the APB reset and for two cycles
  // after it, which holds the request until a real sample of the
  // acknowledge is out.
  assign req_clear_n = core_held_n;

  always_ff @(posedge apb_pclk or negedge core_held_n) begin
    if (!core_held_n) begin
      flag_seen <= 1'b0;
      forward <= 1'b0;
    end else begin
      flag_seen <= flag_seen || (!core_ready && core_flag_n);
      forward <= forward_next;
    end
  end

  always_ff @(posedge apb_pclk or negedge req_clear_n) begin
    if (!req_clear_n) begin
      req <= 1'b0;
    end else begin
      req <= (request_next && forward_next) || (req && !ack_sync);
    end
  end

  // Completion
  // The core keeps ack_rdata and ack_slverr until the next request, and its
  // reset leaves them alone, so they are taken here behind the registered
  // qualifier without a synchronizer of their own.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= (answered && failed) || refused;
      apb_prdata <= ack_rdata & {32{answered && !failed}};
    end
  end

  // Request registers
  // These hold through an APB reset, because the core reads them while the
  // request is up, and an APB reset does not end a request. They load at
  // every edge with neither request up, from two flops, and so at every edge
  // that can raise req. An enable from take would race an APB reset that
  // falls just before the edge: take falls with the reset's clear, and req
  // can still rise on a request that the registers did not load.
  assign request_free = !req && !request;

  fex_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (request_free),
    .scan_en   (scan_en),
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
    request |=> $stable(req_addr) && $stable(req_write) && $stable(req_wdata)
  );

  forwarded_request_raised: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    $rose(req) |-> $past(start && forward_next)
  );

  quiet_outside_completion: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    !apb_pready |-> !apb_pslverr && apb_prdata == '0
  );

  no_data_with_error: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    apb_pslverr |-> apb_prdata == '0
  );

  no_request_while_completing: assert property (
    @(posedge apb_pclk) disable iff (!apb_rst_n)
    apb_pready |-> !request
  );

endmodule
