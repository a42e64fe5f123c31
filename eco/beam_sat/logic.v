// New logic of the beam saturation status, written on the nets of release 1.2's top that it taps.

// Saturation event at the east end: run, valid_a3 and an exact clamp of any part, registered once.
module beam_sat_detect (
  input  wire       core_clk,
  input  wire [3:0] sign_n,        // A3 sum bit 21 of each part, complement
  input  wire [3:0] bit20_n,
  input  wire [3:0] bit19_n,
  input  wire [3:0] bit18_n,
  input  wire [3:0] carry15_n,     // carry of the round-up into quotient bit 15, complement
  input  wire       run_n,
  input  wire       valid_a3_n,
  output wire       event_n
);

  // A part clamps high when its quotient is above 32767, or is 32767 and rounds up, and low when it is below
  // -32769, or is -32769 and does not round up.
  wire [3:0] clamped;
  genvar part;
  for (part = 0; part < 4; part = part + 1) begin : part_clamp
    wire positive = sign_n[part];
    wire high_or = ~(bit20_n[part] & bit19_n[part] & bit18_n[part]);
    wire carry = ~carry15_n[part];
    assign clamped[part] = positive ? (high_or | carry)
                                    : ~(~bit20_n[part] & ~bit19_n[part] & (~bit18_n[part] | carry));
  end

  reg saturation_event;
  always @(posedge core_clk) saturation_event <= ~run_n & ~valid_a3_n & (|clamped);
  assign event_n = ~saturation_event;

endmodule

// Event crossing, sticky bit and read mux at the spine centre, beside the existing synchronizers, on spare cells.
// Each flop stores its register's value and drives only QN, so every gate reads the complement of the state.
module beam_sat_status (
  input  wire core_clk,
  input  wire ring_clk,
  input  wire event_n,             // detect flop's output, repeated along the spine
  input  wire core_clear,
  input  wire ring_clear,
  input  wire ring_rst_n,
  input  wire status_write_n,      // ring write to STATUS accepted, complement
  input  wire wdata12_n,           // write data bit 12, complement
  input  wire read_back,
  input  wire addr_status,         // access address is STATUS
  input  wire addr_status_n,
  input  wire addr_id,             // access address is ID
  input  wire rdata12_d,           // release 1.2's next state of the read data flops for bits 12, 1 and 0
  input  wire rdata1_d,
  input  wire rdata0_d,
  output wire rdata12_next,
  output wire rdata1_next,
  output wire rdata0_next
);

  wire toggle_n, held_n, echo_stage1_n, echo_level_n;
  wire stage1_n, level_n, seen_n, change_n, saturated_n;
  wire toggle_d, held_d, echo_stage1_d, echo_level_d;
  wire stage1_d, level_d, seen_d, change_d, saturated_d;
  wire not_ready, go, stay_n, pending, held_and, level_change, level_change_n, clear, kept, saturated_and;
  wire reading_n, reading, status_hit, rdata0_n;

  // CORE HALF
  // A synchronous clear is a NOR2 of the clear and the complement of the next state.
  NOR2x1_ASAP7_75t_L u_echo_stage1_d (.A(core_clear), .B(seen_n), .Y(echo_stage1_d));
  NOR2x1_ASAP7_75t_L u_echo_level_d (.A(core_clear), .B(echo_stage1_n), .Y(echo_level_d));
  XOR2x1_ASAP7_75t_L u_not_ready (.A(echo_level_n), .B(toggle_n), .Y(not_ready));
  AOI22x1_ASAP7_75t_L u_go (.A1(held_n), .A2(event_n), .B1(not_ready), .B2(not_ready), .Y(go));
  XOR2x1_ASAP7_75t_L u_stay_n (.A(toggle_n), .B(go), .Y(stay_n));
  NOR2x1_ASAP7_75t_L u_toggle_d (.A(core_clear), .B(stay_n), .Y(toggle_d));
  AOI22x1_ASAP7_75t_L u_pending (.A1(held_n), .A2(event_n), .B1(core_clear), .B2(core_clear), .Y(pending));
  NAND2x1_ASAP7_75t_L u_held_and (.A(pending), .B(not_ready), .Y(held_and));
  INVx2_ASAP7_75t_L u_held_d (.A(held_and), .Y(held_d));
  DFFHQNx1_ASAP7_75t_L u_toggle (.CLK(core_clk), .D(toggle_d), .QN(toggle_n));
  DFFHQNx1_ASAP7_75t_L u_held (.CLK(core_clk), .D(held_d), .QN(held_n));
  DFFHQNx1_ASAP7_75t_L u_echo_stage1 (.CLK(core_clk), .D(echo_stage1_d), .QN(echo_stage1_n));
  DFFHQNx1_ASAP7_75t_L u_echo_level (.CLK(core_clk), .D(echo_level_d), .QN(echo_level_n));

  // RING HALF
  NOR2x1_ASAP7_75t_L u_stage1_d (.A(ring_clear), .B(toggle_n), .Y(stage1_d));
  NOR2x1_ASAP7_75t_L u_level_d (.A(ring_clear), .B(stage1_n), .Y(level_d));
  NOR2x1_ASAP7_75t_L u_seen_d (.A(ring_clear), .B(level_n), .Y(seen_d));
  XOR2x1_ASAP7_75t_L u_level_change (.A(level_n), .B(seen_n), .Y(level_change));
  INVx2_ASAP7_75t_L u_level_change_n (.A(level_change), .Y(level_change_n));
  NOR2x1_ASAP7_75t_L u_change_d (.A(ring_clear), .B(level_change_n), .Y(change_d));
  DFFHQNx1_ASAP7_75t_L u_stage1 (.CLK(ring_clk), .D(stage1_d), .QN(stage1_n));
  DFFHQNx1_ASAP7_75t_L u_level (.CLK(ring_clk), .D(level_d), .QN(level_n));
  DFFHQNx1_ASAP7_75t_L u_seen (.CLK(ring_clk), .D(seen_d), .QN(seen_n));
  DFFHQNx1_ASAP7_75t_L u_change (.CLK(ring_clk), .D(change_d), .QN(change_n));

  // STICKY BIT
  // The event out of the crossing is the change flop gated by the ring clear, as in the other sticky bits.
  NOR2x1_ASAP7_75t_L u_clear (.A(status_write_n), .B(wdata12_n), .Y(clear));
  OAI22x1_ASAP7_75t_L u_kept (.A1(saturated_n), .A2(clear), .B1(change_n), .B2(ring_clear), .Y(kept));
  NAND2x1_ASAP7_75t_L u_saturated_and (.A(ring_rst_n), .B(kept), .Y(saturated_and));
  INVx2_ASAP7_75t_L u_saturated_d (.A(saturated_and), .Y(saturated_d));
  DFFHQNx1_ASAP7_75t_L u_saturated (.CLK(ring_clk), .D(saturated_d), .QN(saturated_n));

  // READ MUX
  // STATUS bit 12 joins the read data, and ID bits 1:0 go from 01 to 10. The read data flops clear on a ring
  // reset, which their old next state already holds.
  NAND2x1_ASAP7_75t_L u_reading_n (.A(ring_rst_n), .B(read_back), .Y(reading_n));
  INVx2_ASAP7_75t_L u_reading (.A(reading_n), .Y(reading));
  NOR2x1_ASAP7_75t_L u_status_hit (.A(addr_status_n), .B(saturated_n), .Y(status_hit));
  AO22x1_ASAP7_75t_L u_rdata12 (.A1(rdata12_d), .A2(rdata12_d), .B1(reading), .B2(status_hit), .Y(rdata12_next));
  AO22x1_ASAP7_75t_L u_rdata1 (.A1(rdata1_d), .A2(rdata1_d), .B1(reading), .B2(addr_id), .Y(rdata1_next));
  INVx2_ASAP7_75t_L u_rdata0_n (.A(rdata0_d), .Y(rdata0_n));
  AOI22x1_ASAP7_75t_L u_rdata0 (.A1(rdata0_n), .A2(rdata0_n), .B1(read_back), .B2(addr_id), .Y(rdata0_next));

endmodule

// Behaviour of beam_sat_status, against which its cells are checked.
module beam_sat_status_reference (
  input  wire core_clk,
  input  wire ring_clk,
  input  wire event_n,             // detect flop's output, repeated along the spine
  input  wire core_clear,
  input  wire ring_clear,
  input  wire ring_rst_n,
  input  wire status_write_n,      // ring write to STATUS accepted, complement
  input  wire wdata12_n,           // write data bit 12, complement
  input  wire read_back,
  input  wire addr_status,         // access address is STATUS
  input  wire addr_status_n,
  input  wire addr_id,             // access address is ID
  input  wire rdata12_d,           // release 1.2's next state of the read data flops for bits 12, 1 and 0
  input  wire rdata1_d,
  input  wire rdata0_d,
  output wire rdata12_next,
  output wire rdata1_next,
  output wire rdata0_next
);

  // CORE HALF
  reg event_toggle;
  reg event_held;
  reg echo_stage1;
  reg echo_level;
  reg event_seen;
  wire event_in = ~event_n;
  wire ready = echo_level == event_toggle;

  always @(posedge core_clk) begin
    if (core_clear) begin
      echo_stage1 <= 1'b0;
      echo_level <= 1'b0;
      event_toggle <= 1'b0;
      event_held <= 1'b0;
    end else begin
      echo_stage1 <= event_seen;
      echo_level <= echo_stage1;
      if (ready && (event_held || event_in)) begin
        event_toggle <= ~event_toggle;
        event_held <= 1'b0;
      end else if (event_in) begin
        event_held <= 1'b1;
      end
    end
  end

  // RING HALF
  reg event_stage1;
  reg event_level;
  reg event_change;
  always @(posedge ring_clk) begin
    if (ring_clear) begin
      event_stage1 <= 1'b0;
      event_level <= 1'b0;
      event_seen <= 1'b0;
      event_change <= 1'b0;
    end else begin
      event_stage1 <= event_toggle;
      event_level <= event_stage1;
      event_seen <= event_level;
      event_change <= event_level ^ event_seen;
    end
  end

  // STICKY BIT
  reg beam_saturated;
  wire event_out = event_change & ~ring_clear;
  wire clear = ~status_write_n & ~wdata12_n;
  always @(posedge ring_clk) begin
    if (~ring_rst_n) begin
      beam_saturated <= 1'b0;
    end else begin
      beam_saturated <= (beam_saturated & ~clear) | event_out;
    end
  end

  // READ MUX
  // STATUS bit 12 joins the read data, and ID bits 1:0 go from 01 to 10. The read data flops clear on a ring
  // reset, which their old next state already holds.
  wire reading = ring_rst_n & read_back;
  assign rdata12_next = rdata12_d | (reading & addr_status & beam_saturated);
  assign rdata1_next = rdata1_d | (reading & addr_id);
  assign rdata0_next = rdata0_d & ~(read_back & addr_id);

endmodule
