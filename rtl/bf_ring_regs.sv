// Ring registers, command posting and sticky status bits on ring_clk.
module bf_ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic [1:0]  access_op,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        early_valid,
  input  logic [1:0]  early_op,
  input  logic [15:0] early_addr,
  input  logic [15:0] early_data,
  output logic [2:0]  access_code,
  output logic [31:0] access_rdata,
  input  logic        core_in_reset,           // core reset as seen in this domain
  input  logic        swap_in_flight,          // synchronized level
  input  logic        valid_mismatch_event,
  input  logic        swap_during_load_event,
  input  logic        load_abandoned,          // outcome of the last command, held with its acknowledge
  output logic        command_post,
  input  logic        command_done,
  output logic [1:0]  command_op,
  output logic [3:0]  command_set,
  output logic [8:0]  win_addr,
  output logic [63:0] win_data,
  input  logic [63:0] read_data              // core result, held while acknowledged
);

  // ADDRESSES
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0001;
  localparam logic [15:0] ADDR_WIN_ADDR    = 16'h0002;
  localparam logic [15:0] ADDR_WIN_DATA_LO = 16'h0003;
  localparam logic [15:0] ADDR_WIN_DATA_HI = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND     = 16'h0005;

  // RESPONSE CODES
  localparam logic [2:0] CODE_DONE        = 3'd0;
  localparam logic [2:0] CODE_BUSY        = 3'd1;
  localparam logic [2:0] CODE_CORE_RESET  = 3'd2;
  localparam logic [2:0] CODE_NO_REGISTER = 3'd3;
  localparam logic [2:0] CODE_RESERVED    = 3'd4;

  // OPERATIONS
  localparam logic [1:0] RING_WRITE        = 2'd1;
  localparam logic [1:0] COMMAND_NONE      = 2'd0;
  localparam logic [1:0] COMMAND_READ_WORD = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'hBF01_0001 | (32'(bf_pkg::NTAPS) << 4);

  logic        busy;
  logic [3:0]  sticky;             // command_lost, load_abandoned, swap_during_load, valid_mismatch
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic        is_write;
  logic        command_write;
  logic        accepted;
  logic        write_enable;
  logic        command_lost_event;
  logic        command_fields_write;
  logic        read_result;
  logic        abandon_result;
  logic [31:0] status;
  logic [31:0] register_value;
  logic        win_data_lo_enable;
  logic        win_data_hi_enable;
  logic [31:0] win_data_lo_next;
  logic [31:0] win_data_hi_next;

  // ACCESS CHECKS
  assign is_write = access_op == RING_WRITE;
  assign command_write = is_write
                       & (access_addr == ADDR_COMMAND)
                       & (access_wdata[1:0] != COMMAND_NONE);

  always_comb begin
    access_code = CODE_DONE;
    if (access_op[1]) begin
      access_code = CODE_RESERVED;
    end else if (access_addr > ADDR_COMMAND) begin
      access_code = CODE_NO_REGISTER;
    end else if (busy && access_addr >= ADDR_WIN_ADDR) begin
      access_code = CODE_BUSY;
    end else if (command_write && core_in_reset) begin
      access_code = CODE_CORE_RESET;
    end
  end

  assign accepted = access_valid & (access_code == CODE_DONE);
  assign write_enable = accepted & is_write;
  assign command_post = write_enable & command_write;

  // READ MUX
  assign status = {20'd0, sticky, 5'd0, swap_in_flight, core_in_reset, busy};

  always_comb begin
    case (access_addr)
      ADDR_ID:          register_value = ID_VALUE;
      ADDR_STATUS:      register_value = status;
      ADDR_WIN_ADDR:    register_value = {23'd0, win_addr};
      ADDR_WIN_DATA_LO: register_value = win_data[31:0];
      ADDR_WIN_DATA_HI: register_value = win_data[63:32];
      default:          register_value = '0;
    endcase
  end

  assign access_rdata = (access_code == CODE_DONE) ? register_value : '0;

  // COMMAND AND STATUS
  // COMMAND fields are stored one cycle before the frame is decided, so that
  // they are stable for a ring_clk period before the request toggle moves.
  assign command_fields_write = early_valid
                              & (early_op == RING_WRITE)
                              & (early_addr == ADDR_COMMAND)
                              & (~busy | core_in_reset | command_done);

  assign command_lost_event = core_in_reset & busy;
  assign read_result = command_done & busy & (command_op == COMMAND_READ_WORD);
  assign abandon_result = command_done & busy & load_abandoned;

  assign sticky_set = {command_lost_event, abandon_result, swap_during_load_event, valid_mismatch_event};
  assign sticky_clear = (write_enable && access_addr == ADDR_STATUS) ? access_wdata[11:8] : 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      sticky <= '0;
      win_addr <= '0;
      command_op <= '0;
      command_set <= '0;
    end else begin
      if (core_in_reset) begin
        busy <= 1'b0;
      end else if (command_post) begin
        busy <= 1'b1;
      end else if (command_done) begin
        busy <= 1'b0;
      end
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (write_enable && access_addr == ADDR_WIN_ADDR) begin
        win_addr <= access_wdata[8:0];
      end
      if (command_fields_write) begin
        command_op <= early_data[1:0];
        command_set <= early_data[7:4];
      end
    end
  end

  // WINDOW DATA
  // Ring writes and read results never meet, since WIN_DATA is refused while busy.
  assign win_data_lo_enable = read_result | (write_enable & (access_addr == ADDR_WIN_DATA_LO));
  assign win_data_hi_enable = read_result | (write_enable & (access_addr == ADDR_WIN_DATA_HI));
  assign win_data_lo_next = read_result ? read_data[31:0] : access_wdata;
  assign win_data_hi_next = read_result ? read_data[63:32] : access_wdata;

  bf_gated_reg #(.WIDTH(32)) u_win_data_lo (
    .clk     (ring_clk),
    .enable  (win_data_lo_enable),
    .rst     (ring_rst),
    .scan_en (scan_en),
    .d       (win_data_lo_next),
    .q       (win_data[31:0])
  );

  bf_gated_reg #(.WIDTH(32)) u_win_data_hi (
    .clk     (ring_clk),
    .enable  (win_data_hi_enable),
    .rst     (ring_rst),
    .scan_en (scan_en),
    .d       (win_data_hi_next),
    .q       (win_data[63:32])
  );

endmodule
