// Register map of release 4.0, APB transfer records and a register model for the testbench
package lodos_fex_tb_pkg;

  localparam int MAX_WINDOW = 36;
  localparam int CHANNELS = 16;

  // register map
  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_STROBE_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDR_DROPS = 8'h80;
  localparam logic [7:0] ADDR_DISCARDS = 8'hC0;

  // IDENT's low byte numbers the register map: 01 up to release 3.1, 02 from
  // release 4.0, whose STATUS has the wider FIFO field
  localparam logic [31:0] IDENT_VALUE = 32'h4C46_5802;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0424;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_FFFF;
  localparam logic [31:0] THRESHOLD_RESET = 32'd256;

  // STATUS fields
  localparam int STATUS_QUEUE_LSB = 0;
  localparam int STATUS_QUEUE_BITS = 5;
  localparam int STATUS_FIFO_LSB = 16;
  localparam int STATUS_FIFO_BITS = 11;
  localparam int STATUS_STAGE_LSB = 28;
  localparam int STATUS_STAGE_BITS = 2;
  localparam logic [31:0] STATUS_USED = 32'h37FF_001F;
  localparam int FIFO_DEPTH = 1024;

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    bit done;
    bit aborted;
    bit timeout;
    logic [31:0] rdata;
    logic slverr;
    realtime start_time;
    realtime setup_time;
    realtime end_time;
  } apb_transfer_t;

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string register_name(logic [7:0] addr);
    logic [7:0] word = {addr[7:2], 2'b00};
    if (word == ADDR_IDENT) return "IDENT";
    if (word == ADDR_CONFIG) return "CONFIG";
    if (word == ADDR_ENABLE) return "ENABLE";
    if (word == ADDR_STATUS) return "STATUS";
    if (word == ADDR_STROBE_ERRORS) return "STROBE_ERRORS";
    if (word >= ADDR_THRESHOLD && word < ADDR_DROPS) return $sformatf("THRESHOLD[%0d]", word[5:2]);
    if (word >= ADDR_DROPS && word < ADDR_DISCARDS) return $sformatf("DROPS[%0d]", word[5:2]);
    if (word >= ADDR_DISCARDS) return $sformatf("DISCARDS[%0d]", word[5:2]);
    return $sformatf("unused 0x%02h", word);
  endfunction

  // Hand-over to a run of the bench's top (regs40). The testbench starts its
  // own parts, so such a run takes place while a part waits in a model reset:
  // the top sets hold_next_reset, and the next reset waits until the top
  // clears reset_held.
  bit hold_next_reset = 1'b0;
  bit reset_held = 1'b0;

  // Expected register contents. STATUS reads as its idle value, 0, and the
  // counters hold whatever a test sets in them.
  class register_model;
    logic [5:0] window_length;
    logic [2:0] fraction;
    logic [15:0] enable;
    logic [13:0] threshold[CHANNELS];
    logic [15:0] strobe_errors;
    logic [15:0] drops[CHANNELS];
    logic [15:0] discards[CHANNELS];

    function new();
      load_reset_values();
    endfunction

    task reset();
      if (hold_next_reset) begin
        hold_next_reset = 1'b0;
        reset_held = 1'b1;
        wait (!reset_held);
      end
      load_reset_values();
    endtask

    function void load_reset_values();
      window_length = CONFIG_RESET[5:0];
      fraction = CONFIG_RESET[10:8];
      enable = ENABLE_RESET[15:0];
      strobe_errors = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        threshold[c] = THRESHOLD_RESET[13:0];
        drops[c] = '0;
        discards[c] = '0;
      end
    endfunction

    function register_model copy();
      register_model other = new();
      other.window_length = window_length;
      other.fraction = fraction;
      other.enable = enable;
      other.strobe_errors = strobe_errors;
      other.threshold = threshold;
      other.drops = drops;
      other.discards = discards;
      return other;
    endfunction

    static function bit is_mapped(logic [7:0] addr);
      logic [7:0] word = {addr[7:2], 2'b00};
      return word <= ADDR_STROBE_ERRORS || word >= ADDR_THRESHOLD;
    endfunction

    // an access that must complete with pslverr whatever the core state
    static function bit refused(bit write, logic [7:0] addr);
      logic [7:0] word = {addr[7:2], 2'b00};
      if (!is_mapped(addr)) return 1'b1;
      return write && (word == ADDR_IDENT || word == ADDR_STATUS);
    endfunction

    static function bit is_counter(logic [7:0] addr);
      logic [7:0] word = {addr[7:2], 2'b00};
      return word == ADDR_STROBE_ERRORS || word >= ADDR_DROPS;
    endfunction

    function logic [31:0] read(logic [7:0] addr);
      logic [7:0] word = {addr[7:2], 2'b00};
      logic [3:0] channel = word[5:2];
      if (!is_mapped(addr)) return '0;
      if (word == ADDR_IDENT) return IDENT_VALUE;
      if (word == ADDR_CONFIG) return {21'd0, fraction, 2'd0, window_length};
      if (word == ADDR_ENABLE) return {16'd0, enable};
      if (word == ADDR_STATUS) return '0;
      if (word == ADDR_STROBE_ERRORS) return {16'd0, strobe_errors};
      if (word < ADDR_DROPS) return {18'd0, threshold[channel]};
      if (word < ADDR_DISCARDS) return {16'd0, drops[channel]};
      return {16'd0, discards[channel]};
    endfunction

    function void write(logic [7:0] addr, logic [31:0] data);
      logic [7:0] word = {addr[7:2], 2'b00};
      logic [3:0] channel = word[5:2];
      if (refused(1'b1, addr)) return;
      if (word == ADDR_CONFIG) begin
        if (data[5:0] < 6'd4) window_length = 6'd4;
        else if (data[5:0] > 6'(MAX_WINDOW)) window_length = 6'(MAX_WINDOW);
        else window_length = data[5:0];
        fraction = (data[10:8] == 3'd0) ? 3'd1 : data[10:8];
      end else if (word == ADDR_ENABLE) begin
        enable = data[15:0];
      end else if (word == ADDR_STROBE_ERRORS) begin
        strobe_errors = '0;
      end else if (word >= ADDR_THRESHOLD && word < ADDR_DROPS) begin
        threshold[channel] = data[13:0];
      end else if (word >= ADDR_DROPS && word < ADDR_DISCARDS) begin
        drops[channel] = '0;
      end else if (word >= ADDR_DISCARDS) begin
        discards[channel] = '0;
      end
    endfunction
  endclass

endpackage
