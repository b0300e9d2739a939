// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 40.0;
  localparam int SNAPSHOTS = 32;

  // run settings
  int cycles = 0;
  real apb_delay_ns = 0.0;
  string trace_file = "";
  int trace;

  // ports
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] hit_data;
  logic hit_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Shift mode: resets held off, functional inputs at 0
  lodos_fex dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_data    ('0),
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
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // write_chains(fd, cycle), generated from the chain file
  `include "scan_probes.svh"

  always #(PERIOD / 2) clk = ~clk;

  // Shift: a random bit per chain and cycle, scan_out seen late in the cycle.
  // Every flop is written out in each of the last SNAPSHOTS cycles, because
  // one snapshot tells two swapped neighbours apart only where their bits differ.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_shift_tb: +cycles= and +trace= are required");
    end
    void'($value$plusargs("apb_delay_ns=%f", apb_delay_ns));
    if (apb_delay_ns < 0.0 || apb_delay_ns >= PERIOD) begin
      $fatal(1, "scan_shift_tb: +apb_delay_ns must lie in 0 to %0.1f", PERIOD);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace_file);
    end

    // apb_pclk at the shift period too, behind clk by apb_delay_ns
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

    $fwrite(trace, "shift cycles %0d apb_delay_ns %0.3f\n", cycles, apb_delay_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4) scan_in = 8'($urandom);
      #(PERIOD / 2) $fwrite(trace, "%0d %b %b\n", cycle, scan_in, scan_out);
      if (cycle >= cycles - SNAPSHOTS) begin
        write_chains(trace, cycle);
      end
    end
    $fwrite(trace, "end\n");
    $fclose(trace);
    $finish;
  end

endmodule
