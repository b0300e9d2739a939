// Four-state run from power-up through both resets, inputs idle
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 7.142;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime APB_PHASE = 4.321;
  localparam realtime CLOCK_START = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 64;

  string trace_file = "";
  int trace;
  bit done = 1'b0;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
  logic [63:0] hit_data;
  logic hit_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  lodos_fex dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    ('0),
    .smp_valid   (1'b0),
    .ts_sync     (1'b0),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "reset_x_tb: +trace= is required");
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "reset_x_tb: cannot write %s", trace_file);
    end
    $fwrite(trace, "reset core %0d apb %0d idle %0d\n", CORE_RESET_CYCLES, APB_RESET_CYCLES, IDLE_CYCLES);

    // Both resets fall while the clocks are still stopped, so the outputs
    // seen before the first edge show the asynchronous reset alone.
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1 rst_n = 1'b0;
    apb_presetn = 1'b0;
    #2 $fwrite(trace, "clk 0 %b %b %b\n", rst_n, hit_valid, hit_data);
    $fwrite(trace, "apb 0 %b %b %b\n", apb_presetn, apb_pready, apb_pslverr);
  end

  initial begin
    #(CLOCK_START);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(CLOCK_START + APB_PHASE);
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Releases 20% of a period after a rising edge, as a synchronous source would
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(0.2 * CLK_PERIOD) rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #(0.2 * APB_PERIOD) apb_presetn = 1'b1;
  end

  // Outputs sampled late in every cycle of their clock
  initial begin
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      #(0.8 * CLK_PERIOD) $fwrite(trace, "clk %0d %b %b %b\n", cycle, rst_n, hit_valid, hit_data);
    end
    done = 1'b1;
  end

  initial begin
    for (int cycle = 1; !done; cycle++) begin
      @(posedge apb_pclk);
      #(0.8 * APB_PERIOD) $fwrite(trace, "apb %0d %b %b %b\n", cycle, apb_presetn, apb_pready, apb_pslverr);
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule
