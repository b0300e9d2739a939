// APB master and protocol monitor for the testbench
module lodos_fex_apb_master
  import lodos_fex_tb_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [7:0]  apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 2.0;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int PRINT_LIMIT = 20;

  // Transfers are kept by ticket number. A test posts one and waits for the
  // completed count to pass its ticket; the driver below works them off in
  // order, back to back while the queue holds more.
  apb_transfer_t transfers[$];
  int unsigned posted = 0;
  int unsigned completed = 0;

  int errors = 0;
  int printed = 0;
  bit check_enable = 1'b0;
  int longest_wait = 0;
  realtime presetn_fall_time = -1.0;

  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("%t ERROR apb: %s", $realtime, message);
    end else if (printed == PRINT_LIMIT) begin
      $display("%t ERROR apb: further errors are counted but not printed", $realtime);
    end
    printed++;
  endfunction

  function automatic int unsigned post(bit write, logic [7:0] addr, logic [31:0] wdata);
    apb_transfer_t t;
    t.write = write;
    t.addr = addr;
    t.wdata = wdata;
    t.done = 1'b0;
    t.aborted = 1'b0;
    t.timeout = 1'b0;
    t.rdata = '0;
    t.slverr = 1'b0;
    t.start_time = -1.0;
    t.setup_time = -1.0;
    t.end_time = -1.0;
    transfers.push_back(t);
    posted++;
    return posted - 1;
  endfunction

  task automatic wait_for(int unsigned ticket, output apb_transfer_t result);
    wait (completed > ticket);
    result = transfers[ticket];
  endtask

  task automatic transfer(bit write, logic [7:0] addr, logic [31:0] wdata, output apb_transfer_t result);
    int unsigned ticket;
    ticket = post(write, addr, wdata);
    wait_for(ticket, result);
  endtask

  task automatic wait_idle();
    wait (completed == posted);
  endtask

  function automatic void idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endfunction

  always @(negedge apb_presetn) begin
    presetn_fall_time = $realtime;
  end

  // an APB reset since the start of a transfer
  function automatic bit reset_since(realtime start);
    return apb_presetn !== 1'b1 || presetn_fall_time >= start;
  endfunction

  // One transfer, from its setup phase to the edge that completes or
  // abandons it. The bus is read right at the rising edge, ahead of the
  // design's nonblocking updates, so the values are those just before the
  // edge, and the result is posted at that edge. A core reset that falls
  // after the edge but before the next drive point then finds the transfer
  // already judged.
  task automatic run_transfer(int unsigned ticket);
    apb_transfer_t t;
    int waited;
    t = transfers[ticket];
    t.start_time = $realtime;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = t.write;
    apb_paddr = t.addr;
    apb_pwdata = t.write ? t.wdata : $urandom;

    @(posedge apb_pclk);
    t.setup_time = $realtime;
    if (reset_since(t.start_time)) begin
      t.aborted = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_pclk);
        if (reset_since(t.start_time)) begin
          t.aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          t.rdata = apb_prdata;
          t.slverr = apb_pslverr;
          t.done = 1'b1;
          t.end_time = $realtime;
          break;
        end
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          fail($sformatf("%s of %s did not complete in %0d cycles", access_kind(t.write),
                         register_name(t.addr), TIMEOUT_CYCLES));
          t.timeout = 1'b1;
          break;
        end
      end
      if (waited > longest_wait && t.done) begin
        longest_wait = waited;
      end
    end
    transfers[ticket] = t;
  endtask

  // driver
  initial begin
    idle_bus();
    forever begin
      @(posedge apb_pclk);
      forever begin
        #(DRIVE_DELAY);
        // a master in reset abandons what it had queued
        if (apb_presetn !== 1'b1) begin
          while (completed < posted) begin
            transfers[completed].aborted = 1'b1;
            completed++;
          end
        end
        if (apb_presetn !== 1'b1 || completed == posted) begin
          idle_bus();
          break;
        end
        run_transfer(completed);
        completed++;
      end
    end
  end

  // Output pins change only at a rising edge of apb_pclk
  // In a zero-delay simulation a register output changes in the time step of
  // its clock edge, so any other time stamp means a path from a reset or from
  // the core domain. The one exception is the asynchronous clear of the
  // output registers when apb_presetn falls, which takes all three to 0.
  realtime pclk_rise_time = -1.0;
  int pin_faults = 0;

  always @(posedge apb_pclk) begin
    pclk_rise_time = $realtime;
  end

  function automatic bit outputs_cleared();
    return apb_presetn !== 1'b1 && apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === '0;
  endfunction

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (check_enable && $realtime != pclk_rise_time && !outputs_cleared()) begin
      pin_faults++;
      fail($sformatf("pready %b pslverr %b prdata %h changed %0.3f ns after an apb_pclk edge", apb_pready,
                     apb_pslverr, apb_prdata, $realtime - pclk_rise_time));
    end
  end

  // protocol checks at every rising edge
  logic previous_pready = 1'b0;

  always @(posedge apb_pclk) begin
    if (check_enable) begin
      if (apb_presetn !== 1'b1) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
          fail($sformatf("pready %b pslverr %b prdata %h while apb_presetn is low",
                         apb_pready, apb_pslverr, apb_prdata));
        end
      end else if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("pready %b pslverr %b unknown", apb_pready, apb_pslverr));
      end else if (apb_pready === 1'b1) begin
        if (!(apb_psel && apb_penable)) begin
          fail("pready high outside an access phase");
        end
        if (previous_pready === 1'b1) begin
          fail("pready high at two edges in a row");
        end
      end else if (apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
        fail($sformatf("pslverr %b prdata %h without pready", apb_pslverr, apb_prdata));
      end
    end
    previous_pready = apb_pready;
  end

endmodule
