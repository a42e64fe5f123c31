// Request and acknowledge toggles that carry a ring command to the core domain.
module bf_command_sync (
  input  logic ring_clk,
  input  logic ring_clear,       // ring reset or core reset seen in the ring domain
  input  logic command_post,
  output logic command_done,
  input  logic core_clk,
  input  logic core_clear,       // core reset or ring reset seen in the core domain
  output logic request,
  input  logic take,
  input  logic finish
);

  logic request_toggle;
  logic request_level;
  logic request_taken;
  logic acknowledge_toggle;
  logic acknowledge_level;
  logic acknowledge_seen;
  logic acknowledge_change;

  // RING HALF
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request_toggle <= 1'b0;
    end else if (command_post) begin
      request_toggle <= ~request_toggle;
    end
  end

  bf_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (acknowledge_toggle),
    .q     (acknowledge_level)
  );

  // The change is registered once more, so that a toggle cleared by a core
  // reset always meets the clear here and never reads as a completion.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      acknowledge_seen <= 1'b0;
      acknowledge_change <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_level;
      acknowledge_change <= acknowledge_level ^ acknowledge_seen;
    end
  end

  assign command_done = acknowledge_change & ~ring_clear;

  // CORE HALF
  bf_sync u_request_sync (
    .clk   (core_clk),
    .clear (core_clear),
    .d     (request_toggle),
    .q     (request_level)
  );

  // A ring reset's clear first acts here at the edge at which the loader takes
  // a command posted just before the reset at the latest (bf_control), so that
  // command is still carried out. The toggle cleared by the reset can start a
  // request before the clear arrives. The command fields are cleared on the
  // same ring edge and timed to reach the loader within one core_clk period,
  // so that request reads SRAM 0, word 0 and changes nothing.
  assign request = request_level ^ request_taken;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_taken <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (take) begin
        request_taken <= request_level;
      end
      if (finish) begin
        acknowledge_toggle <= request_taken;   // unchanged if the handshake was cleared
      end
    end
  end

endmodule
