// lodos-fex top level
module lodos_fex #(
  parameter int MAX_WINDOW = 36,
  localparam int LEN_W = $clog2(MAX_WINDOW + 1),
  localparam int READS_MAX = ((MAX_WINDOW + 10) >> 2) + 1,
  localparam int BEAT_W = $clog2(READS_MAX + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] smp_data,
  input  logic         smp_valid,
  input  logic         ts_sync,
  output logic [63:0]  hit_data,
  output logic         hit_valid,
  input  logic         hit_ready,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  // Sample path
  logic               sample_strobe;
  logic [191:0]       sample_data;
  logic [19:0]        sample_index;
  logic [2:0]         slot_phase;
  logic [2:0]         slot_phase_extractor;
  logic [2:0]         slot_phase_packer;
  logic [19:0]        ts_base;
  logic               strobe_error;
  logic [191:0]       bank_wdata;
  logic [31:0]        bank_waddr;
  logic [191:0]       bank_rd_data;

  // Windows
  logic [15:0]        win_done;
  logic [16*20-1:0]   win_start;
  logic [16*LEN_W-1:0] win_length;
  logic [15:0]        win_pileup;
  logic               head_valid;
  logic [3:0]         head_channel;
  logic [19:0]        head_start;
  logic [8:0]         head_first;
  logic [1:0]         head_offset;
  logic [LEN_W-1:0]   head_length;
  logic               head_pileup;
  logic               head_stale;
  logic [8:0]         ring_probe;
  logic [4:0]         queue_count;
  logic               drop;
  logic [3:0]         drop_channel;

  // Scheduler and extractor
  logic               pop;
  logic               stall;
  logic               stall_extractor;
  logic               stall_packer;
  logic [3:0]         rd_en;
  logic [7:0]         rd_addr;
  logic               discard;
  logic [3:0]         discard_channel;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic               beat_discard;
  logic [BEAT_W-1:0]  beat_index;
  logic [3:0]         beat_channel;
  logic [1:0]         beat_offset;
  logic [LEN_W-1:0]   beat_length;
  logic [19:0]        beat_start;
  logic               beat_pileup;
  logic               rec_valid;
  logic [3:0]         rec_channel;
  logic [19:0]        rec_coarse;
  logic [7:0]         rec_fine;
  logic [18:0]        rec_charge;
  logic               rec_pileup;
  logic [11:0]        rec_baseline;

  // Output
  logic               pack_valid;
  logic [63:0]        pack_data;
  logic               fifo_full;
  logic               fifo_full_extractor;
  logic               fifo_full_packer;
  logic [10:0]        fifo_count;
  logic [1:0]         stage_count;

  // Registers
  logic               req;
  logic [7:0]         req_addr;
  logic               req_write;
  logic [31:0]        req_wdata;
  logic               ack;
  logic [31:0]        ack_rdata;
  logic               ack_slverr;
  logic [15:0]        enable;
  logic [16*14-1:0]   threshold;
  logic [LEN_W-1:0]   window_length;
  logic [2:0]         fraction;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'b0;

  fex_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  fex_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Sample path
  fex_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .ts_sync       (ts_sync),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .sample_index  (sample_index),
    .slot_phase    (slot_phase),
    .slot_phase_extractor (slot_phase_extractor),
    .slot_phase_packer    (slot_phase_packer),
    .ring_probe    (ring_probe),
    .ts_base       (ts_base),
    .strobe_error  (strobe_error)
  );

  fex_sample_packer u_sample_packer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .sample_index  (sample_index),
    .bank_wdata    (bank_wdata),
    .bank_waddr    (bank_waddr)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fex_lookback_bank #(
      .BANK (b)
    ) u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .slot_phase (slot_phase),
      .wdata      (bank_wdata[48*b +: 48]),
      .waddr      (bank_waddr[8*b +: 8]),
      .stall      (stall),
      .rd_en      (rd_en[b]),
      .rd_addr    (rd_addr),
      .rd_data    (bank_rd_data[48*b +: 48])
    );
  end

  // Discriminators and window queue
  for (genvar c = 0; c < 16; c++) begin : g_disc
    fex_discriminator #(
      .LANE       (c % 4),
      .MAX_WINDOW (MAX_WINDOW)
    ) u_disc (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .sample_strobe (sample_strobe),
      .sample        (sample_data[12*c +: 12]),
      .sample_index  (sample_index),
      .enable        (enable[c]),
      .threshold     (threshold[14*c +: 14]),
      .window_length (window_length),
      .win_done      (win_done[c]),
      .win_start     (win_start[20*c +: 20]),
      .win_length    (win_length[LEN_W*c +: LEN_W]),
      .win_pileup    (win_pileup[c])
    );
  end

  fex_window_queue #(
    .MAX_WINDOW (MAX_WINDOW)
  ) u_window_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_phase   (slot_phase),
    .sample_index (sample_index),
    .ring_probe   (ring_probe),
    .win_done     (win_done),
    .win_start    (win_start),
    .win_length   (win_length),
    .win_pileup   (win_pileup),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_channel (head_channel),
    .head_start   (head_start),
    .head_first   (head_first),
    .head_offset  (head_offset),
    .head_length  (head_length),
    .head_pileup  (head_pileup),
    .head_stale   (head_stale),
    .count        (queue_count),
    .drop         (drop),
    .drop_channel (drop_channel)
  );

  // Scheduler, extractor and record packer
  fex_scheduler #(
    .MAX_WINDOW (MAX_WINDOW)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_phase      (slot_phase),
    .sample_index    (sample_index),
    .fifo_full       (fifo_full),
    .slot_phase_extractor (slot_phase_extractor),
    .slot_phase_packer    (slot_phase_packer),
    .fifo_full_extractor  (fifo_full_extractor),
    .fifo_full_packer     (fifo_full_packer),
    .head_valid      (head_valid),
    .head_channel    (head_channel),
    .head_start      (head_start),
    .head_first      (head_first),
    .head_offset     (head_offset),
    .head_length     (head_length),
    .head_pileup     (head_pileup),
    .head_stale      (head_stale),
    .ring_probe      (ring_probe),
    .pop             (pop),
    .stall           (stall),
    .stall_extractor (stall_extractor),
    .stall_packer    (stall_packer),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .discard         (discard),
    .discard_channel (discard_channel),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_discard    (beat_discard),
    .beat_index      (beat_index),
    .beat_channel    (beat_channel),
    .beat_offset     (beat_offset),
    .beat_length     (beat_length),
    .beat_start      (beat_start),
    .beat_pileup     (beat_pileup)
  );

  fex_extractor #(
    .MAX_WINDOW (MAX_WINDOW)
  ) u_extractor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stall        (stall_extractor),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_discard (beat_discard),
    .beat_index   (beat_index),
    .beat_channel (beat_channel),
    .beat_offset  (beat_offset),
    .beat_length  (beat_length),
    .beat_start   (beat_start),
    .beat_pileup  (beat_pileup),
    .bank_rd_data (bank_rd_data),
    .fraction     (fraction),
    .ts_base      (ts_base),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_channel),
    .rec_coarse   (rec_coarse),
    .rec_fine     (rec_fine),
    .rec_charge   (rec_charge),
    .rec_pileup   (rec_pileup),
    .rec_baseline (rec_baseline)
  );

  fex_record_packer u_record_packer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stall        (stall_packer),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_channel),
    .rec_coarse   (rec_coarse),
    .rec_fine     (rec_fine),
    .rec_charge   (rec_charge),
    .rec_pileup   (rec_pileup),
    .rec_baseline (rec_baseline),
    .pack_valid   (pack_valid),
    .pack_data    (pack_data)
  );

  // Output FIFO and hit port
  fex_output_fifo u_output_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pack_valid  (pack_valid),
    .pack_data   (pack_data),
    .hit_ready   (hit_ready),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .fifo_full   (fifo_full),
    .fifo_full_extractor (fifo_full_extractor),
    .fifo_full_packer    (fifo_full_packer),
    .fifo_count  (fifo_count),
    .stage_count (stage_count)
  );

  // Register file and APB bridge
  fex_registers #(
    .MAX_WINDOW (MAX_WINDOW)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_async       (req),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_slverr      (ack_slverr),
    .drop            (drop),
    .drop_channel    (drop_channel),
    .discard         (discard),
    .discard_channel (discard_channel),
    .strobe_error    (strobe_error),
    .queue_count     (queue_count),
    .fifo_count      (fifo_count),
    .stage_count     (stage_count),
    .enable          (enable),
    .threshold       (threshold),
    .window_length   (window_length),
    .fraction        (fraction)
  );

  fex_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n_raw (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_async      (ack),
    .ack_rdata      (ack_rdata),
    .ack_slverr     (ack_slverr)
  );

endmodule
