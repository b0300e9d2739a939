// One scan capture of the stitched netlist, between a full load and a full unload
module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 40.0;

  // run settings
  int shift_cycles = 0;
  int unload_cycles = 0;
  real apb_delay_ns = 5.0;
  string trace_file = "";
  int trace;

  // ports
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [191:0] smp_data = '0;
  logic [63:0] hit_data;
  logic hit_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Test mode throughout, resets off, no strobe and the APB idle, so that the
  // sample register's clock gate and others see an enable of 0 in capture
  lodos_fex dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_data    (smp_data),
    .smp_valid   (1'b0),
    .ts_sync     (1'b0),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // write_flops, gate_pins_gate, gate_pins_sce and sample_register, generated
  // from the netlist and the chain file
  `include "scan_capture_probes.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Load, capture and unload. Inputs change a quarter period after the rising
  // edge of clk and scan_out is read three quarters in, as in the shift check.
  // The gates are sampled 1 ns ahead of their own clock's capture edge, which
  // for apb_pclk comes apb_delay_ns after that of clk.
  initial begin
    if (!$value$plusargs("cycles=%d", shift_cycles) || !$value$plusargs("unload=%d", unload_cycles)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_capture_tb: +cycles=, +unload= and +trace= are required");
    end
    void'($value$plusargs("apb_delay_ns=%f", apb_delay_ns));
    if (apb_delay_ns < 2.0 || apb_delay_ns > PERIOD / 4 - 2.0) begin
      $fatal(1, "scan_capture_tb: +apb_delay_ns must lie in 2 to %0.1f", PERIOD / 4 - 2.0);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_capture_tb: cannot write %s", trace_file);
    end

    fork
      begin
        #(PERIOD / 2 + apb_delay_ns);
        forever begin
          apb_pclk = 1'b1;
          #(PERIOD / 2) apb_pclk = 1'b0;
          #(PERIOD / 2);
        end
      end
    join_none

    $fwrite(trace, "capture shift_cycles %0d unload_cycles %0d apb_delay_ns %0.3f\n", shift_cycles, unload_cycles,
            apb_delay_ns);

    // load
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4) scan_in = 8'($urandom);
      $fwrite(trace, "in %0d %b\n", cycle, scan_in);
    end
    @(posedge clk);

    // capture, with the sample bus at the complement of the sample register
    #(PERIOD / 4);
    scan_en = 1'b0;
    scan_in = '0;
    smp_data = ~sample_register();
    #(PERIOD * 3 / 4 - 1.0);
    $fwrite(trace, "gates clk %b %b\n", gate_pins_gate(), gate_pins_sce());
    write_flops(trace, "pre");
    @(posedge clk);
    #(apb_delay_ns - 1.0);
    $fwrite(trace, "gates apb_pclk %b %b\n", gate_pins_gate(), gate_pins_sce());
    #(PERIOD / 4 - apb_delay_ns);
    write_flops(trace, "post");
    scan_en = 1'b1;
    smp_data = '0;

    // unload
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #(PERIOD / 4);
      end
      #(PERIOD / 2) $fwrite(trace, "out %0d %b\n", cycle, scan_out);
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule
