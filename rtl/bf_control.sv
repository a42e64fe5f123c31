// Control block of the top: ring interface and registers, crossings, resets, tap SRAMs and loader.
module bf_control (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  output logic        core_rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  input  logic        swap_strobe,
  input  logic        swap_in_flight,
  input  logic        valid_mismatch,
  output logic        tap_valid,
  output logic [4:0]  tap_addr,
  output logic [63:0] tap_data
);

  // RESETS
  logic ring_rst;
  logic core_reset_at_ring;
  logic ring_reset_at_core;
  logic ring_reset_held;
  logic [2:0] ring_reset_delay;
  logic core_in_reset;           // core reset, used by the ring domain
  logic ring_in_reset;           // ring reset, used by the core domain
  logic ring_clear;
  logic core_clear;

  bf_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst    (core_rst)
  );

  bf_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst    (ring_rst)
  );

  // Each pin is also brought into the other domain. The two plain flops after
  // the asynchronous stages make the assertion a synchronous event there.
  bf_reset_sync u_core_reset_ring_sync (
    .clk    (ring_clk),
    .arst_n (core_rst_n),
    .rst    (core_reset_at_ring)
  );

  bf_sync u_core_reset_ring_hold (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (core_reset_at_ring),
    .q     (core_in_reset)
  );

  bf_reset_sync u_ring_reset_core_sync (
    .clk    (core_clk),
    .arst_n (ring_rst_n),
    .rst    (ring_reset_at_core)
  );

  bf_sync u_ring_reset_core_hold (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (ring_reset_at_core),
    .q     (ring_reset_held)
  );

  // The request toggle of a command posted on the last ring_clk edge before
  // the ring reset pin falls reaches the request synchronizer less than two
  // core_clk periods after the pin reaches this domain: one period of path
  // and the ring clock's insertion delay, which is shorter than a period. The
  // synchronizer's second stage holds the request by the fourth core_clk edge
  // after the pin, or by the fifth if its first stage resolves late, and the
  // loader takes it at the next edge. Three more flops make the ring reset's
  // clear act first at the sixth edge, so that this command is carried out.
  always_ff @(posedge core_clk) begin
    ring_reset_delay <= {ring_reset_delay[1:0], ring_reset_held};
  end

  assign ring_in_reset = ring_reset_delay[2];

  // Both halves of every crossing are cleared while either domain is in reset.
  assign ring_clear = ring_rst | core_in_reset;
  assign core_clear = core_rst | ring_in_reset;

  // RING INTERFACE
  logic        access_valid;
  logic [1:0]  access_op;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        early_valid;
  logic [1:0]  early_op;
  logic [15:0] early_addr;
  logic [15:0] early_data;
  logic [2:0]  access_code;
  logic [31:0] access_rdata;

  bf_ring_if u_ring_if (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .access_valid   (access_valid),
    .access_op      (access_op),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .early_valid    (early_valid),
    .early_op       (early_op),
    .early_addr     (early_addr),
    .early_data     (early_data),
    .access_code    (access_code),
    .access_rdata   (access_rdata)
  );

  // RING REGISTERS
  logic        swap_in_flight_core;
  logic        swap_in_flight_ring;
  logic        valid_mismatch_event;
  logic        swap_during_load_event;
  logic        load_abandoned;
  logic        command_post;
  logic        command_done;
  logic [1:0]  command_op;
  logic [3:0]  command_set;
  logic [8:0]  win_addr;
  logic [63:0] win_data;
  logic [63:0] read_data;

  bf_ring_regs u_ring_regs (
    .ring_clk               (ring_clk),
    .ring_rst               (ring_rst),
    .scan_en                (scan_en),
    .access_valid           (access_valid),
    .access_op              (access_op),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .early_valid            (early_valid),
    .early_op               (early_op),
    .early_addr             (early_addr),
    .early_data             (early_data),
    .access_code            (access_code),
    .access_rdata           (access_rdata),
    .core_in_reset          (core_in_reset),
    .swap_in_flight         (swap_in_flight_ring),
    .valid_mismatch_event   (valid_mismatch_event),
    .swap_during_load_event (swap_during_load_event),
    .load_abandoned         (load_abandoned),
    .command_post           (command_post),
    .command_done           (command_done),
    .command_op             (command_op),
    .command_set            (command_set),
    .win_addr               (win_addr),
    .win_data               (win_data),
    .read_data              (read_data)
  );

  // COMMAND CROSSING
  logic request;
  logic take;
  logic finish;

  bf_command_sync u_command_sync (
    .ring_clk     (ring_clk),
    .ring_clear   (ring_clear),
    .command_post (command_post),
    .command_done (command_done),
    .core_clk     (core_clk),
    .core_clear   (core_clear),
    .request      (request),
    .take         (take),
    .finish       (finish)
  );

  // STATUS CROSSINGS
  logic swap_during_load;

  // The top's swap_in_flight is a combination of several flops, so it is
  // registered once here to give the synchronizer a single source.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      swap_in_flight_core <= 1'b0;
    end else begin
      swap_in_flight_core <= swap_in_flight;
    end
  end

  bf_sync u_swap_in_flight_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (swap_in_flight_core),
    .q     (swap_in_flight_ring)
  );

  bf_event_sync u_valid_mismatch_sync (
    .core_clk   (core_clk),
    .core_clear (core_clear),
    .event_in   (valid_mismatch),
    .ring_clk   (ring_clk),
    .ring_clear (ring_clear),
    .event_out  (valid_mismatch_event)
  );

  bf_event_sync u_swap_during_load_sync (
    .core_clk   (core_clk),
    .core_clear (core_clear),
    .event_in   (swap_during_load),
    .ring_clk   (ring_clk),
    .ring_clear (ring_clear),
    .event_out  (swap_during_load_event)
  );

  // LOADER
  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] beam0_rdata;
  logic [63:0] beam1_rdata;

  bf_loader u_loader (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .request          (request),
    .take             (take),
    .finish           (finish),
    .command_op       (command_op),
    .command_set      (command_set),
    .win_addr         (win_addr),
    .win_data         (win_data),
    .read_data        (read_data),
    .swap_strobe      (swap_strobe),
    .swap_in_flight   (swap_in_flight),
    .swap_during_load (swap_during_load),
    .load_abandoned   (load_abandoned),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata),
    .beam0_rdata      (beam0_rdata),
    .beam1_rdata      (beam1_rdata),
    .tap_valid        (tap_valid),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data)
  );

  // TAP SRAMS
  bf_sram_taps u_taps (
    .clk         (core_clk),
    .enable      (sram_enable),
    .write       (sram_write),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .beam0_rdata (beam0_rdata),
    .beam1_rdata (beam1_rdata)
  );

endmodule
