// Core-domain command executor: SRAM word accesses and the tap set loader.
module bf_loader (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        request,
  output logic        take,
  output logic        finish,
  input  logic [1:0]  command_op,
  input  logic [3:0]  command_set,
  input  logic [8:0]  win_addr,
  input  logic [63:0] win_data,
  output logic [63:0] read_data,
  input  logic        swap_strobe,
  input  logic        swap_in_flight,
  output logic        swap_during_load,
  output logic        load_abandoned,
  output logic [1:0]  sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] beam0_rdata,
  input  logic [63:0] beam1_rdata,
  output logic        tap_valid,
  output logic [4:0]  tap_addr,
  output logic [63:0] tap_data
);

  localparam logic [1:0] COMMAND_WRITE_WORD = 2'd1;
  localparam logic [1:0] COMMAND_LOAD = 2'd3;
  localparam logic [4:0] LAST_WORD = 5'd31;                   // 8 tiles, 2 beams, 2 words
  localparam logic [5:0] WAIT_LAST = 6'(bf_pkg::SWAP_WAIT_CYCLES - 1);
  localparam int BUS_STAGES = bf_pkg::BUS_STAGES;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    RESULT,
    WAIT,
    SEND
  } loader_state_t;

  loader_state_t state;

  logic [3:0]            load_set;
  logic [4:0]            load_index;         // bus word whose read is at the SRAM pins
  logic [4:0]            send_index;
  logic [5:0]            wait_count;
  logic                  access_beam;
  logic                  last_word;
  logic                  abandon;
  logic                  result_read;
  logic [63:0]           result_data;
  logic [BUS_STAGES-1:0] bus_history;

  // HANDSHAKE
  assign take = request & (state == IDLE);
  assign last_word = (state == SEND) & (load_index == LAST_WORD);
  assign abandon = (state == WAIT) & swap_in_flight & (wait_count == WAIT_LAST);
  assign finish = (state == RESULT) | last_word | abandon;

  // OUTCOME
  // The abandon flag moves on the same edge as the acknowledge and holds until the next command is taken, so the
  // ring domain reads it with the acknowledge and never ahead of it. It has no reset, since a core reset can land
  // while its acknowledge is still crossing, and the ring must then read the outcome with it.
  always_ff @(posedge core_clk) begin
    if (take) begin
      load_abandoned <= 1'b0;
    end else if (abandon) begin
      load_abandoned <= 1'b1;
    end
  end

  // EXECUTOR
  // Word i of a load is tile i[4:2], beam i[1], word i[0], read from SRAM
  // i[1] at address 16 * set + 2 * tile + word.
  assign send_index = (state == SEND) ? load_index + 5'd1 : 5'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      load_set <= '0;
      load_index <= '0;
      wait_count <= '0;
      access_beam <= 1'b0;
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_addr <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (request && command_op == COMMAND_LOAD) begin
            state <= WAIT;
            load_set <= command_set;
            wait_count <= '0;
          end else if (request) begin
            state <= ACCESS;
            access_beam <= win_addr[8];
            sram_enable <= win_addr[8] ? 2'b10 : 2'b01;
            sram_write <= command_op == COMMAND_WRITE_WORD;
            sram_addr <= win_addr[7:0];
          end
        end
        ACCESS: begin
          state <= RESULT;
          sram_enable <= '0;
        end
        RESULT: begin
          state <= IDLE;
        end
        WAIT: begin
          if (!swap_in_flight) begin
            state <= SEND;
            load_index <= send_index;
            sram_enable <= 2'b01;
            sram_write <= 1'b0;
            sram_addr <= {load_set, send_index[4:2], send_index[0]};
          end else if (abandon) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end
        SEND: begin
          if (last_word) begin
            state <= IDLE;
            sram_enable <= '0;
          end else begin
            load_index <= send_index;
            sram_enable <= send_index[1] ? 2'b10 : 2'b01;
            sram_addr <= {load_set, send_index[4:2], send_index[0]};
          end
        end
      endcase
    end
  end

  // WORD DATA
  bf_gated_reg #(.WIDTH(64)) u_write_data (
    .clk     (core_clk),
    .enable  (take & (command_op == COMMAND_WRITE_WORD)),
    .rst     (core_rst),
    .scan_en (scan_en),
    .d       (win_data),
    .q       (sram_wdata)
  );

  assign result_read = (state == RESULT) & ~sram_write;
  assign result_data = access_beam ? beam1_rdata : beam0_rdata;

  // The read result has no reset: a core reset can land while its acknowledge is still
  // crossing, and the ring must then take the word that was read, not a cleared one.
  bf_gated_reg #(.WIDTH(64)) u_read_data (
    .clk     (core_clk),
    .enable  (result_read),
    .rst     (1'b0),
    .scan_en (scan_en),
    .d       (result_data),
    .q       (read_data)
  );

  // TAP BUS
  // The SRAM output goes straight to the bus, so tap_valid and tap_addr
  // follow the read by one cycle to line up with rd_out.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tap_valid <= 1'b0;
      tap_addr <= '0;
      bus_history <= '0;
    end else begin
      tap_valid <= state == SEND;
      tap_addr <= load_index;
      bus_history <= {bus_history[BUS_STAGES-2:0], tap_valid};
    end
  end

  assign tap_data = tap_addr[1] ? beam1_rdata : beam0_rdata;

  // A strobe counts against the load from the first read until the last word
  // has left the top's bus pipeline.
  assign swap_during_load = swap_strobe & ((state == SEND) | tap_valid | (|bus_history));

endmodule
