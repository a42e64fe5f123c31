--- a/model/bf_model_pkg.sv
+++ b/model/bf_model_pkg.sv
@@ -98,6 +98,13 @@
     int beam_clamps_low;
     longint partial_peak;
     int swaps;
+    int beam_full_scale_high;   // since release 1.3: parts that round to exactly 32767 or -32768
+    int beam_full_scale_low;
+
+    // SATURATION OF THE LAST STEP
+    // Since release 1.3: set by step() when any of the four parts of the beam sample that it returned was clamped,
+    // that is, when STATUS bit 12 is to be set by that sample if it leaves with beam_valid high.
+    bit saturated;
 
     function new();
       clear_counters();
@@ -116,11 +123,14 @@
       beam_clamps_low = 0;
       partial_peak = 0;
       swaps = 0;
+      beam_full_scale_high = 0;
+      beam_full_scale_low = 0;
     endfunction
 
     // A core reset clears every pointing register and the whole history.
     function void reset();
       slot = 0;
+      saturated = 1'b0;
       for (int t = 0; t < TILES; t++) begin
         for (int b = 0; b < BEAMS; b++) begin
           for (int k = 0; k < NTAPS; k++) begin
@@ -229,6 +239,7 @@
         window_imag[t][0] = ddc_imag;
       end
 
+      saturated = 1'b0;
       for (int b = 0; b < BEAMS; b++) begin
         longint sum_real;
         longint sum_imag;
@@ -281,6 +292,9 @@
       clamped = sat(rounded, BEAM_WIDTH);
       if (rounded > clamped) beam_clamps_high++;
       if (rounded < clamped) beam_clamps_low++;
+      if (rounded != clamped) saturated = 1'b1;
+      if (rounded == 32767) beam_full_scale_high++;
+      if (rounded == -32768) beam_full_scale_low++;
       return clamped;
     endfunction
 
--- a/rtl/bf_beam_output.sv
+++ b/rtl/bf_beam_output.sv
@@ -8,7 +8,8 @@
   input  logic [4*bf_pkg::PAIR_WIDTH-1:0] west,
   input  logic [4*bf_pkg::PAIR_WIDTH-1:0] east,
   output logic [63:0]                     beam_data,
-  output logic                            beam_valid
+  output logic                            beam_valid,
+  output logic                            saturation_event
 );
 
   localparam int IW = bf_pkg::PAIR_WIDTH;
@@ -39,6 +40,7 @@
 
   // A4 ROUND AND SATURATE
   logic [63:0] beam_next;
+  logic [3:0]  clamped;
 
   // Saturation is decided from the quotient alongside the 16-bit increment, so that the increment and the
   // range compare do not follow each other in this stage. A quotient of 32767 saturates whether or not it
@@ -58,6 +60,11 @@
     assign below = quotient[QW-1] & ~(&quotient[QW-2:15]);
     assign rounded = quotient[15:0] + 16'(round_up);
 
+    // Since release 1.3: the part is clamped when its rounded value lies outside -32768 to 32767. A quotient
+    // of 32767 that does not round up, and one of -32769 that does, give exactly full scale and are not clamped.
+    assign clamped[part] = (above & ((|quotient[QW-2:15]) | round_up))
+                         | (below & ~(round_up & (&quotient[QW-2:16]) & ~quotient[15] & (&quotient[14:0])));
+
     always_comb begin
       if (above) begin
         beam_next[part*16 +: 16] = 16'h7fff;
@@ -88,4 +95,12 @@
     end
   end
 
+  // SATURATION EVENT
+  // Since release 1.3: registered alongside beam_valid, so that it marks the sample that leaves with it. It has
+  // no reset: run is 0 while the core is in reset, so it reads 0 from the first cycle of a reset, and the event
+  // crossing is cleared for the whole reset.
+  always_ff @(posedge core_clk) begin
+    saturation_event <= run & valid_a3 & (|clamped);
+  end
+
 endmodule
--- a/rtl/bf_control.sv
+++ b/rtl/bf_control.sv
@@ -15,6 +15,7 @@
   input  logic        swap_strobe,
   input  logic        swap_in_flight,
   input  logic        valid_mismatch,
+  input  logic        saturation_event,  // since release 1.3
   output logic        tap_valid,
   output logic [4:0]  tap_addr,
   output logic [63:0] tap_data
@@ -112,6 +113,7 @@
   logic        valid_mismatch_event;
   logic        swap_during_load_event;
   logic        load_abandoned_event;
+  logic        beam_saturated_event;
   logic        command_post;
   logic        command_done;
   logic [1:0]  command_op;
@@ -139,6 +141,7 @@
     .valid_mismatch_event   (valid_mismatch_event),
     .swap_during_load_event (swap_during_load_event),
     .load_abandoned_event   (load_abandoned_event),
+    .beam_saturated_event   (beam_saturated_event),
     .command_post           (command_post),
     .command_done           (command_done),
     .command_op             (command_op),
@@ -213,6 +216,16 @@
     .event_out  (load_abandoned_event)
   );
 
+  // Since release 1.3.
+  bf_event_sync u_beam_saturated_sync (
+    .core_clk   (core_clk),
+    .core_clear (core_clear),
+    .event_in   (saturation_event),
+    .ring_clk   (ring_clk),
+    .ring_clear (ring_clear),
+    .event_out  (beam_saturated_event)
+  );
+
   // LOADER
   logic [1:0]  sram_enable;
   logic        sram_write;
--- a/rtl/bf_ring_regs.sv
+++ b/rtl/bf_ring_regs.sv
@@ -18,6 +18,7 @@
   input  logic        valid_mismatch_event,
   input  logic        swap_during_load_event,
   input  logic        load_abandoned_event,
+  input  logic        beam_saturated_event,    // since release 1.3
   output logic        command_post,
   input  logic        command_done,
   output logic [1:0]  command_op,
@@ -47,12 +48,15 @@
   localparam logic [1:0] COMMAND_NONE      = 2'd0;
   localparam logic [1:0] COMMAND_READ_WORD = 2'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'hBF01_0001 | (32'(bf_pkg::NTAPS) << 4);
+  // Revision 2 in bits 3:0 since release 1.3 (revision 1 before).
+  localparam logic [31:0] ID_VALUE = 32'hBF01_0002 | (32'(bf_pkg::NTAPS) << 4);
 
   logic        busy;
   logic [3:0]  sticky;             // command_lost, load_abandoned, swap_during_load, valid_mismatch
   logic [3:0]  sticky_set;
   logic [3:0]  sticky_clear;
+  logic        beam_saturated;     // STATUS bit 12, since release 1.3
+  logic        beam_saturated_clear;
   logic        is_write;
   logic        command_write;
   logic        accepted;
@@ -91,7 +95,7 @@
   assign command_post = write_enable & command_write;
 
   // READ MUX
-  assign status = {20'd0, sticky, 5'd0, swap_in_flight, core_in_reset, busy};
+  assign status = {19'd0, beam_saturated, sticky, 5'd0, swap_in_flight, core_in_reset, busy};
 
   always_comb begin
     case (access_addr)
@@ -119,11 +123,13 @@
 
   assign sticky_set = {command_lost_event, load_abandoned_event, swap_during_load_event, valid_mismatch_event};
   assign sticky_clear = (write_enable && access_addr == ADDR_STATUS) ? access_wdata[11:8] : 4'd0;
+  assign beam_saturated_clear = write_enable && access_addr == ADDR_STATUS && access_wdata[12];
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       busy <= 1'b0;
       sticky <= '0;
+      beam_saturated <= 1'b0;
       win_addr <= '0;
       command_op <= '0;
       command_set <= '0;
@@ -136,6 +142,7 @@
         busy <= 1'b0;
       end
       sticky <= (sticky & ~sticky_clear) | sticky_set;
+      beam_saturated <= (beam_saturated & ~beam_saturated_clear) | beam_saturated_event;
       if (write_enable && access_addr == ADDR_WIN_ADDR) begin
         win_addr <= access_wdata[8:0];
       end
--- a/rtl/bf_top.sv
+++ b/rtl/bf_top.sv
@@ -52,29 +52,31 @@
   logic        swap;
   logic        swap_in_flight;
   logic        valid_mismatch;
+  logic        saturation_event;        // since release 1.3
   logic        loader_valid;
   logic [4:0]  loader_addr;
   logic [63:0] loader_data;
 
   bf_control u_control (
-    .core_clk       (core_clk),
-    .ring_clk       (ring_clk),
-    .core_rst_n     (core_rst_n),
-    .ring_rst_n     (ring_rst_n),
-    .scan_en        (scan_en),
-    .core_rst       (core_rst_sync),
-    .ring_in_data   (ring_in_data),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_sof    (ring_in_sof),
-    .ring_out_data  (ring_out_data),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_sof   (ring_out_sof),
-    .swap_strobe    (swap_strobe),
-    .swap_in_flight (swap_in_flight),
-    .valid_mismatch (valid_mismatch),
-    .tap_valid      (loader_valid),
-    .tap_addr       (loader_addr),
-    .tap_data       (loader_data)
+    .core_clk         (core_clk),
+    .ring_clk         (ring_clk),
+    .core_rst_n       (core_rst_n),
+    .ring_rst_n       (ring_rst_n),
+    .scan_en          (scan_en),
+    .core_rst         (core_rst_sync),
+    .ring_in_data     (ring_in_data),
+    .ring_in_valid    (ring_in_valid),
+    .ring_in_sof      (ring_in_sof),
+    .ring_out_data    (ring_out_data),
+    .ring_out_valid   (ring_out_valid),
+    .ring_out_sof     (ring_out_sof),
+    .swap_strobe      (swap_strobe),
+    .swap_in_flight   (swap_in_flight),
+    .valid_mismatch   (valid_mismatch),
+    .saturation_event (saturation_event),
+    .tap_valid        (loader_valid),
+    .tap_addr         (loader_addr),
+    .tap_data         (loader_data)
   );
 
   // TAP BUS
@@ -471,15 +473,16 @@
 
   // FINAL SUM AND OUTPUT
   bf_beam_output u_output (
-    .core_clk   (core_clk),
-    .core_rst   (core_rst),
-    .scan_en    (scan_en),
-    .run        (run),
-    .valid_a3   (valid_a3),
-    .west       (pair[0]),
-    .east       (pair[1]),
-    .beam_data  (beam_data),
-    .beam_valid (beam_valid)
+    .core_clk         (core_clk),
+    .core_rst         (core_rst),
+    .scan_en          (scan_en),
+    .run              (run),
+    .valid_a3         (valid_a3),
+    .west             (pair[0]),
+    .east             (pair[1]),
+    .beam_data        (beam_data),
+    .beam_valid       (beam_valid),
+    .saturation_event (saturation_event)
   );
 
 endmodule
--- a/tb/bf_tb.sv
+++ b/tb/bf_tb.sv
@@ -34,10 +34,12 @@
   localparam int SWAP_DURING_LOAD = 9;
   localparam int LOAD_ABANDONED = 10;
   localparam int COMMAND_LOST = 11;
-  localparam logic [31:0] STATUS_DEFINED = 32'h0000_0F07;
-  localparam logic [31:0] STICKY_BITS = 32'h0000_0F00;
+  localparam int BEAM_SATURATED = 12;
+  localparam logic [31:0] STATUS_DEFINED = 32'h0000_1F07;
+  localparam logic [31:0] STICKY_BITS = 32'h0000_1F00;
+  localparam logic [31:0] SATURATED_BIT = 32'h0000_1000;
 
-  localparam logic [31:0] ID_VALUE = 32'hBF01_0001 | (32'(NTAPS) << 4);
+  localparam logic [31:0] ID_VALUE = 32'hBF01_0002 | (32'(NTAPS) << 4);
 
   localparam real RING_PERIOD = 10.0;
   localparam real RESET_MINIMUM = 50.0;
@@ -141,7 +143,7 @@
   end
 
   // CONVERTER STIMULUS
-  typedef enum int {FLOW_STOP, FLOW_FULL, FLOW_RANDOM, FLOW_DROPS, FLOW_DIRECT} flow_e;
+  typedef enum int {FLOW_STOP, FLOW_FULL, FLOW_RANDOM, FLOW_DROPS, FLOW_DIRECT, FLOW_RAILS} flow_e;
 
   flow_e flow = FLOW_STOP;
   int amplitude = 128;
@@ -162,6 +164,31 @@
     return data;
   endfunction
 
+  // Rails: the mixed real and imaginary rails of each input, held at a level after the mixer. Each taken pair
+  // moves a level toward its target by at most rail_slew, which keeps the halfband from overshooting.
+  int rail_real_level [TILES] = '{default: 0};
+  int rail_imag_level [TILES] = '{default: 0};
+  int rail_real_target [TILES] = '{default: 0};
+  int rail_imag_target [TILES] = '{default: 0};
+  int rail_slew = 2;
+
+  function automatic int approach(int level, int target);
+    if (target > level + rail_slew) return level + rail_slew;
+    if (target < level - rail_slew) return level - rail_slew;
+    return target;
+  endfunction
+
+  function automatic logic [127:0] rail_data();
+    logic [127:0] data;
+    for (int t = 0; t < TILES; t++) begin
+      rail_real_level[t] = approach(rail_real_level[t], rail_real_target[t]);
+      rail_imag_level[t] = approach(rail_imag_level[t], rail_imag_target[t]);
+      data[16 * t +: 8] = 8'(phase_next ? -rail_real_level[t] : rail_real_level[t]);
+      data[16 * t + 8 +: 8] = 8'(phase_next ? rail_imag_level[t] : -rail_imag_level[t]);
+    end
+    return data;
+  endfunction
+
   function automatic logic [7:0] mismatch_valid();
     logic [7:0] valid;
     valid = 8'($urandom_range(1, 254));
@@ -192,17 +219,206 @@
           else valid = mismatch_valid();
         end
         FLOW_DROPS: valid = ($urandom_range(0, 4) == 0) ? 8'h00 : 8'hFF;
+        FLOW_RAILS: valid = 8'hFF;
         default: valid = 8'h00;
       endcase
       swap = swap_request;
       if (valid == 8'hFF && model != null && swap_slot == model.slot) swap = 1'b1;
       swap_request = 1'b0;
-      drive_cycle(valid, random_data(), swap);
+      drive_cycle(valid, (flow == FLOW_RAILS) ? rail_data() : random_data(), swap);
     end
   end
 
+  // BEAM SATURATION REFERENCE
+  // Clamped samples that leave within a crossing round trip of each other are kept as one run, since their
+  // events merge. A read is judged only where every order of arrivals, clears and read sampling allowed by
+  // the crossing's bounds gives the same value.
+  typedef struct {
+    real first;        // leave time of the run's first clamped sample
+    real last;
+    bit merged;        // the first sample met a crossing still busy
+    bit optional;      // may have been dropped by a core reset
+  } clamp_run_t;
+
+  typedef struct {
+    real earliest;
+    real latest;
+  } clear_t;
+
+  localparam real TIME_EPSILON = 0.01;
+
+  clamp_run_t clamp_runs [$];
+  clear_t saturated_clears [$];
+  int saturated_base = -1;         // value after the last ring reset, -1 before the first
+  real ring_release_time = 0.0;
+  real last_clamp_leave = -1.0e9;
+  longint clamps_left = 0;
+  real pulse_latency = -1.0;
+  int saturation_judged_set = 0;
+  int saturation_judged_clear = 0;
+  logic [63:0] last_clamped_beam = '0;
+  bit full_scale_seen [2][4];      // high and low, for each part
+
+  initial begin
+    for (int side = 0; side < 2; side++) begin
+      for (int part = 0; part < 4; part++) full_scale_seen[side][part] = 1'b0;
+    end
+  end
+
+  function automatic real crossing_delay();
+    return 5.0 * RING_PERIOD + 2.0 * core_period;
+  endfunction
+
+  // About five ring and three core cycles, with one ring cycle of margin
+  function automatic real crossing_round_trip();
+    return 6.0 * RING_PERIOD + 3.0 * core_period;
+  endfunction
+
+  function automatic real member_delay(bit merged);
+    return merged ? crossing_delay() + crossing_round_trip() : crossing_delay();
+  endfunction
+
+  function automatic void saturation_clamp(real leave, logic [63:0] beam);
+    bit busy;
+    bit optional;
+
+    clamps_left++;
+    last_clamped_beam = beam;
+    busy = (leave - last_clamp_leave) < crossing_round_trip();
+    last_clamp_leave = leave;
+    if (ring_rst_n !== 1'b1) return;
+    optional = (core_rst_n !== 1'b1) || (leave < ring_release_time + 3.0 * RING_PERIOD + 4.0 * core_period);
+    if (busy && clamp_runs.size() > 0 && clamp_runs[$].optional == optional) begin
+      clamp_runs[$].last = leave;
+    end else begin
+      clamp_run_t run;
+      run.first = leave;
+      run.last = leave;
+      run.merged = busy;
+      run.optional = optional;
+      clamp_runs.push_back(run);
+    end
+  endfunction
+
+  // A core reset drops every event that may not have crossed when it fell.
+  function automatic void saturation_core_reset(real fall);
+    int count;
+    count = clamp_runs.size();
+    for (int n = 0; n < count; n++) begin
+      if (clamp_runs[n].optional) continue;
+      if (clamp_runs[n].first + member_delay(clamp_runs[n].merged) > fall) begin
+        clamp_runs[n].optional = 1'b1;
+      end else if (clamp_runs[n].last + member_delay(1'b1) > fall) begin
+        clamp_run_t tail;
+        tail = clamp_runs[n];
+        tail.merged = 1'b1;
+        tail.optional = 1'b1;
+        clamp_runs.push_back(tail);
+        if (fall - member_delay(1'b1) > clamp_runs[n].first) clamp_runs[n].last = fall - member_delay(1'b1);
+        else clamp_runs[n].last = clamp_runs[n].first;
+      end
+    end
+  endfunction
+
+  function automatic void saturation_ring_reset(real release_time);
+    ring_release_time = release_time;
+    saturated_base = 0;
+    clamp_runs.delete();
+    saturated_clears.delete();
+  endfunction
+
+  // A write acts on a ring edge from its execution to two cycles after it.
+  function automatic void saturation_clear(real execute);
+    clear_t clear;
+    clear.earliest = execute - TIME_EPSILON;
+    clear.latest = execute + 2.0 * RING_PERIOD + TIME_EPSILON;
+    saturated_clears.push_back(clear);
+  endfunction
+
+  function automatic bit surely_cleared_after(real arrival, real at);
+    foreach (saturated_clears[j]) begin
+      if (saturated_clears[j].earliest > arrival && saturated_clears[j].latest <= at) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit maybe_cleared_after(real leave, real at);
+    foreach (saturated_clears[j]) begin
+      if (saturated_clears[j].latest > leave && saturated_clears[j].earliest <= at) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit saturated_possible(real at);
+    if (saturated_base != 0 && !surely_cleared_after(-1.0e9, at)) return 1'b1;
+    foreach (clamp_runs[n]) begin
+      real arrival;
+      if (clamp_runs[n].first > at) continue;
+      arrival = clamp_runs[n].first + member_delay(clamp_runs[n].merged);
+      if (clamp_runs[n].last > clamp_runs[n].first) begin
+        real member;
+        member = ((clamp_runs[n].last < at) ? clamp_runs[n].last : at) + member_delay(1'b1);
+        if (member > arrival) arrival = member;
+      end
+      if (arrival > at) arrival = at;
+      if (!surely_cleared_after(arrival, at)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit saturated_certain(real at, output real leave);
+    leave = -1.0e9;
+    if (saturated_base == 1 && !maybe_cleared_after(-1.0e9, at)) return 1'b1;
+    foreach (clamp_runs[n]) begin
+      real member;
+      if (clamp_runs[n].optional) continue;
+      if (clamp_runs[n].first + member_delay(clamp_runs[n].merged) <= at && !maybe_cleared_after(clamp_runs[n].first, at)) begin
+        leave = clamp_runs[n].first;
+        return 1'b1;
+      end
+      member = at - member_delay(1'b1);
+      if (member > clamp_runs[n].last) member = clamp_runs[n].last;
+      if (member > clamp_runs[n].first && !maybe_cleared_after(member, at)) begin
+        leave = member;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The read carries the bit as it stood after one of the ring edges from two before its execution to two after.
+  function automatic void saturation_check(logic value, real execute, string what);
+    bit possible;
+    bit certain;
+    real leave;
+
+    if (saturated_base < 0) return;
+    possible = 1'b0;
+    certain = 1'b1;
+    for (int edge_index = -2; edge_index <= 2; edge_index++) begin
+      real at;
+      at = execute + edge_index * RING_PERIOD + TIME_EPSILON;
+      possible |= saturated_possible(at);
+      certain &= saturated_certain(at, leave);
+    end
+    if (certain) saturation_judged_set++;
+    if (!possible) saturation_judged_clear++;
+    if (value !== 1'b0 && value !== 1'b1) begin
+      fail($sformatf("%s: STATUS.beam_saturated reads %b", what, value));
+    end else if (value && !possible) begin
+      fail($sformatf("%s: STATUS.beam_saturated set with no clamped sample since the last clear or ring reset (last clamp left at %0.3f ns)",
+                     what, last_clamp_leave));
+    end else if (!value && certain) begin
+      fail($sformatf("%s: STATUS.beam_saturated clear, read %0.3f ns after a clamped sample left at %0.3f ns", what,
+                     execute - leave, leave));
+    end
+  endfunction
+
+  always @(posedge ring_rst_n) saturation_ring_reset($realtime);
+
   // REFERENCE MODEL FEED
   logic [63:0] expected_beam [$];
+  bit expected_saturated [$];
   longint expected_slot [$];
   longint expected_edge [$];
   int core_live_edges = 0;
@@ -238,6 +454,7 @@
           logic [63:0] beam;
           beam = model.step(adc_data, adc_phase, swap_pending);
           expected_beam.push_back(beam);
+          expected_saturated.push_back(model.saturated);
           expected_slot.push_back(model.slot - 1);
           expected_edge.push_back(core_edge);
           if (record_edges) begin
@@ -254,7 +471,9 @@
 
   always @(negedge core_rst_n) begin
     model.reset();
+    saturation_core_reset($realtime);
     expected_beam.delete();
+    expected_saturated.delete();
     expected_slot.delete();
     expected_edge.delete();
     swap_pending = 1'b0;
@@ -288,15 +507,25 @@
           fail($sformatf("beam_valid high with no slot outstanding, beam_data %h", beam_data));
         end else begin
           logic [63:0] expected;
+          bit saturated;
           longint slot;
           longint edge_in;
 
           expected = expected_beam.pop_front();
+          saturated = expected_saturated.pop_front();
           slot = expected_slot.pop_front();
           edge_in = expected_edge.pop_front();
           if (beam_data !== expected) begin
             fail($sformatf("beam of slot %0d: expected %h actual %h", slot, expected, beam_data));
           end
+          if (saturated) begin
+            saturation_clamp(core_edge_time, expected);
+          end else begin
+            for (int part = 0; part < 4; part++) begin
+              if (expected[16 * part +: 16] == 16'h7FFF) full_scale_seen[0][part] = 1'b1;
+              if (expected[16 * part +: 16] == 16'h8000) full_scale_seen[1][part] = 1'b1;
+            end
+          end
           if (expected != '0) beams_nonzero++;
           if (record_edges) beam_seen_edge[slot] = core_edge + 1;
           if (first_beam_pending) begin
@@ -620,6 +849,18 @@
   // sequence can hold -128 on the real rail for four slots.
   localparam int PEAK_IMAG [15] = '{128, 128, -106, 128, 17, -128, -127, -127, -127, -127, -115, -110, -125, -128, 128};
 
+  // Beam sums, eight times the beam part, that round to exactly 32767 or -32768, with and without rounding,
+  // and ties on both sides. The clamped ones follow: the eight smallest margins, then more.
+  localparam int RAIL_WEIGHT = 127 * NTAPS;
+  localparam int RAIL_TAIL = 48;
+  localparam int PULSE_LEVEL = 110;    // five pairs of it clamp one beam sample alone
+  localparam int STALL_CYCLES = 2000;
+  localparam longint FULL_SCALE_SUMS [7] = '{262133, 262136, 262139, -262140, -262144, -262145, -262148};
+  localparam longint CLAMP_SUMS [12] = '{262140, 262140, 262140, 262140, -262149, -262149, -262149, -262149,
+                                          262144, -262152, 322453, -322453};
+  localparam longint STALL_SUM = 322453;
+  localparam longint TRAFFIC_SUM = 101600;
+
   // Sequences live in a class so that Verilator keeps them as functions instead of inlining them.
   class bench;
 
@@ -659,8 +900,15 @@
       logic [31:0] echo;
       id = ring_post(OP_WRITE, address, data);
       ring_expect(id, expected_code, echo, $sformatf("write of %h to %h", data, address));
+      if (address == ADDR_STATUS) status_written(id, data);
     endtask
 
+    static function automatic void status_written(int id, logic [31:0] data);
+      if (data[BEAM_SATURATED] && result_code.exists(id) && result_code[id] == CODE_DONE) begin
+        saturation_clear(frame_exec_time[id]);
+      end
+    endfunction
+
     static task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input int expected_code = CODE_DONE);
       int id;
       id = ring_post(OP_READ, address, 32'($urandom));
@@ -668,6 +916,7 @@
       if (expected_code != CODE_DONE && data !== 32'h0) begin
         fail($sformatf("refused read of %h returned %h", address, data));
       end
+      if (address == ADDR_STATUS && expected_code == CODE_DONE) saturation_check(data[BEAM_SATURATED], frame_exec_time[id], "read of STATUS");
     endtask
 
     static task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
@@ -695,7 +944,7 @@
       logic [31:0] status;
       reg_write(ADDR_STATUS, bits);
       status_read(status);
-      if ((status & bits) != 0) fail($sformatf("sticky bits %h not cleared, STATUS %h", bits, status));
+      if ((status & bits & ~SATURATED_BIT) != 0) fail($sformatf("sticky bits %h not cleared, STATUS %h", bits, status));
     endtask
 
     static task automatic wait_not_busy(input int polls = 60);
@@ -1351,7 +1600,7 @@
 
       start();
       set_flow(FLOW_FULL);
-      reg_check(ADDR_STATUS, 32'h0);
+      reg_check(ADDR_STATUS, 32'h0, ~SATURATED_BIT);
       reg_check(ADDR_COMMAND, 32'h0);
 
       // window registers
@@ -1382,7 +1631,10 @@
           1: if (data !== ID_VALUE) fail($sformatf("ID read %h", data));
           3: if (data !== win_lo) fail($sformatf("WIN_DATA_LO back-to-back read %h expected %h", data, win_lo));
           4: if (data !== win_hi) fail($sformatf("WIN_DATA_HI back-to-back read %h expected %h", data, win_hi));
-          5: if (data !== 32'h0) fail($sformatf("STATUS back-to-back read %h", data));
+          5: begin
+            if ((data & ~SATURATED_BIT) !== 32'h0) fail($sformatf("STATUS back-to-back read %h", data));
+            saturation_check(data[BEAM_SATURATED], frame_exec_time[ids[n]], "back-to-back STATUS read");
+          end
           7: if (data !== win_addr) fail($sformatf("WIN_ADDR back-to-back read %h expected %h", data, win_addr));
           default: ;
         endcase
@@ -2032,6 +2284,546 @@
       if (model.partial_peak < 131072) fail($sformatf("partial peak %0d below 131072", model.partial_peak));
     endtask
 
+    // BEAM SATURATION
+
+    // Beam 0 takes real taps on inputs 0 to 3 and beam 1 imaginary taps on inputs 4 to 7. With taps of 127 an
+    // input weighs 635 in its beam sum; the fourth input of each group has an oldest tap of 126 and weighs 634,
+    // so that any sum near full scale has rail levels that give it exactly.
+    static function automatic void plan_rails();
+      for (int beam = 0; beam < 2; beam++) begin
+        for (int tile = 0; tile < TILES; tile++) begin
+          for (int k = 0; k < NTAPS; k++) begin
+            int tap;
+            if (tile / 4 != beam) tap = 0;
+            else if (tile % 4 == 3 && k == NTAPS - 1) tap = 126;
+            else tap = 127;
+            plan_real[beam][tile][k] = (beam == 0) ? tap : 0;
+            plan_imag[beam][tile][k] = (beam == 1) ? tap : 0;
+          end
+          plan_select[beam][tile] = 0;
+        end
+      end
+      for (int tile = 0; tile < TILES; tile++) plan_delay[tile] = 0;
+    endfunction
+
+    static function automatic string part_name(int part);
+      case (part)
+        0: return "beam 0 real";
+        1: return "beam 0 imaginary";
+        2: return "beam 1 real";
+        default: return "beam 1 imaginary";
+      endcase
+    endfunction
+
+    // Levels of one group of four rails, all of the sum's sign, whose weighted sum is exactly sum
+    static function automatic bit rails_for_sum(longint sum, output int level [4]);
+      int sign;
+      sign = (sum < 0) ? -1 : 1;
+      for (int fourth = 0; fourth <= 127; fourth++) begin
+        longint rest;
+        longint others;
+        int share;
+        int extra;
+
+        rest = sum - longint'(RAIL_WEIGHT - 1) * sign * fourth;
+        if (rest % RAIL_WEIGHT != 0) continue;
+        others = rest / RAIL_WEIGHT;
+        if (others * sign < 0 || others * sign > 3 * 127) continue;
+        share = int'(others / 3);
+        extra = int'(others - 3 * share) * sign;
+        level[0] = share;
+        level[1] = share + ((extra >= 1) ? sign : 0);
+        level[2] = share + ((extra >= 2) ? sign : 0);
+        level[3] = sign * fourth;
+        return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // Real rails feed beam 0 real and beam 1 imaginary, imaginary rails the other two parts, beam 1 real with
+    // its sign inverted.
+    static function automatic void part_sum(int part, longint sum);
+      int level [4];
+      longint wanted;
+
+      wanted = (part == 2) ? -sum : sum;
+      if (!rails_for_sum(wanted, level)) begin
+        fail($sformatf("no rail levels give %s a sum of %0d", part_name(part), sum));
+        return;
+      end
+      for (int n = 0; n < 4; n++) begin
+        int tile;
+        tile = (part < 2) ? n : 4 + n;
+        if (part == 0 || part == 3) rail_real_target[tile] = level[n];
+        else rail_imag_target[tile] = level[n];
+      end
+    endfunction
+
+    static function automatic void rails_zero();
+      for (int tile = 0; tile < TILES; tile++) begin
+        rail_real_target[tile] = 0;
+        rail_imag_target[tile] = 0;
+      end
+    endfunction
+
+    static function automatic bit rails_settled();
+      for (int tile = 0; tile < TILES; tile++) begin
+        if (rail_real_level[tile] != rail_real_target[tile] || rail_imag_level[tile] != rail_imag_target[tile]) return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    // Levels reached, and the last pair through the halfband, window and beam sum
+    static task automatic rails_settle();
+      int cycles;
+      cycles = 0;
+      while (!rails_settled() && cycles < 400) begin
+        @(negedge core_clk);
+        cycles++;
+      end
+      if (!rails_settled()) fail("rail levels never reached their targets");
+      core_cycles(RAIL_TAIL);
+    endtask
+
+    // Until every event of the clamped samples so far has crossed
+    static task automatic wait_crossing();
+      wait_until(last_clamp_leave + member_delay(1'b1) + 2.0 * RING_PERIOD);
+    endtask
+
+    static task automatic wait_clamp(input longint clamps_before, output real leave);
+      int cycles;
+      cycles = 0;
+      while (clamps_left == clamps_before && cycles < 400) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+      if (clamps_left == clamps_before) fail("no clamped sample left");
+      leave = last_clamp_leave;
+    endtask
+
+    static task automatic saturated_clear(input string what);
+      reg_write(ADDR_STATUS, SATURATED_BIT);
+      status_expect(BEAM_SATURATED, 1'b0, what);
+    endtask
+
+    // Five pairs at PULSE_LEVEL on the real rails of inputs 0 to 3, from the next core edge
+    static task automatic pulse_launch(output real launch);
+      @(posedge core_clk);
+      launch = $realtime;
+      rail_slew = 255;
+      for (int tile = 0; tile < 4; tile++) rail_real_target[tile] = PULSE_LEVEL;
+      repeat (5) @(posedge core_clk);
+      for (int tile = 0; tile < 4; tile++) rail_real_target[tile] = 0;
+      @(posedge core_clk);
+      rail_slew = 2;
+    endtask
+
+    // One clamped sample of beam 0 real, alone
+    static task automatic clamp_pulse(output real leave);
+      longint clamps_before;
+      real launch;
+
+      clamps_before = clamps_left;
+      pulse_launch(launch);
+      wait_clamp(clamps_before, leave);
+      core_cycles(RAIL_TAIL);
+      if (clamps_left != clamps_before + 1) fail($sformatf("a pulse clamped %0d samples instead of one", clamps_left - clamps_before));
+      if (pulse_latency < 0.0) pulse_latency = leave - launch;
+      else if (leave - launch > pulse_latency + 0.1 || leave - launch < pulse_latency - 0.1) begin
+        fail($sformatf("pulse left %0.3f ns after its launch, earlier ones %0.3f ns", leave - launch, pulse_latency));
+      end
+    endtask
+
+    // Waits for the core edge from which a pulse leaves in the given ring phase window after a ring edge.
+    static task automatic pulse_phase(input real low, input real high);
+      for (int cycles = 0; cycles < 40; cycles++) begin
+        real phase;
+        @(negedge core_clk);
+        phase = $realtime + core_period / 2.0 + pulse_latency - ring_edge_time;
+        while (phase >= RING_PERIOD) phase -= RING_PERIOD;
+        if (phase >= low && phase <= high) return;
+      end
+      fail("no core edge in the ring phase window");
+    endtask
+
+    static task automatic test_beam_saturated();
+      logic [31:0] data;
+      longint clamps_high;
+      longint clamps_low;
+      int full_high;
+      int full_low;
+      longint clamps_before;
+      real leave;
+      int id;
+
+      start();
+
+      // ID
+      reg_read(ADDR_ID, data);
+      if (data !== ID_VALUE || data[3:0] !== 4'd2) fail($sformatf("ID %h, expected %h with revision 2", data, ID_VALUE));
+      status_expect(BEAM_SATURATED, 1'b0, "beam_saturated after reset");
+
+      plan_rails();
+      write_set(0);
+      load_set(0);
+      swap_strobe();
+      rails_zero();
+      set_flow(FLOW_RAILS);
+      core_cycles(40);
+
+      // NO CLAMP
+      // Random pairs of at most 48 keep every part below 30,500, halfband gain included.
+      clamps_high = model.beam_clamps_high;
+      clamps_low = model.beam_clamps_low;
+      amplitude = 48;
+      set_flow(FLOW_RANDOM);
+      for (int round = 0; round < 4; round++) begin
+        core_cycles(600);
+        status_expect(BEAM_SATURATED, 1'b0, "beam_saturated in random traffic without clamping");
+      end
+      amplitude = 128;
+      set_flow(FLOW_RAILS);
+
+      // every part at sums that round to exactly full scale
+      full_high = model.beam_full_scale_high;
+      full_low = model.beam_full_scale_low;
+      foreach (FULL_SCALE_SUMS[n]) begin
+        for (int part = 0; part < 4; part++) part_sum(part, FULL_SCALE_SUMS[n]);
+        rails_settle();
+        core_cycles(8);
+        rails_zero();
+        rails_settle();
+      end
+      status_expect(BEAM_SATURATED, 1'b0, "beam_saturated after parts that round to exactly 32767 and -32768");
+      if (model.beam_clamps_high != clamps_high || model.beam_clamps_low != clamps_low) begin
+        fail("the model clamped a beam part in the run meant to stay within full scale");
+      end
+      if (model.beam_full_scale_high == full_high) fail("no beam part rounded to exactly 32767");
+      if (model.beam_full_scale_low == full_low) fail("no beam part rounded to exactly -32768");
+      for (int part = 0; part < 4; part++) begin
+        if (!full_scale_seen[0][part]) fail($sformatf("%s never left at exactly 32767 unclamped", part_name(part)));
+        if (!full_scale_seen[1][part]) fail($sformatf("%s never left at exactly -32768 unclamped", part_name(part)));
+      end
+      $display("bench: parts at exactly full scale: %0d high, %0d low", model.beam_full_scale_high - full_high,
+               model.beam_full_scale_low - full_low);
+
+      // CLAMP IN EACH PART
+      // The first eight clamp by the least possible margin; the last four by more.
+      foreach (CLAMP_SUMS[n]) begin
+        int part;
+        string what;
+        logic [63:0] expected;
+
+        part = n % 4;
+        what = $sformatf("clamp of %s at sum %0d", part_name(part), CLAMP_SUMS[n]);
+        wait_crossing();
+        saturated_clear({what, ", before it"});
+        clamps_high = model.beam_clamps_high;
+        clamps_low = model.beam_clamps_low;
+        clamps_before = clamps_left;
+        part_sum(part, CLAMP_SUMS[n]);
+        wait_clamp(clamps_before, leave);
+        wait_until(leave + crossing_delay() - RING_PERIOD);
+        status_expect(BEAM_SATURATED, 1'b1, {what, ", within the crossing delay"});
+        rails_settle();
+        core_cycles(8);
+        rails_zero();
+        rails_settle();
+        expected = '0;
+        expected[16 * part +: 16] = (CLAMP_SUMS[n] > 0) ? 16'h7FFF : 16'h8000;
+        if (last_clamped_beam !== expected) fail($sformatf("%s: last clamped sample %h, expected %h", what, last_clamped_beam, expected));
+        if ((CLAMP_SUMS[n] > 0) != (model.beam_clamps_high != clamps_high) || (CLAMP_SUMS[n] < 0) != (model.beam_clamps_low != clamps_low)) begin
+          fail($sformatf("%s: the model clamped %0d high and %0d low", what, model.beam_clamps_high - clamps_high,
+                         model.beam_clamps_low - clamps_low));
+        end
+        status_expect(BEAM_SATURATED, 1'b1, {what, ", after it"});
+      end
+
+      // WRITES OF 0 AND 1
+      // A mismatched cycle sets valid_mismatch, which a write of 1 to bit 12 alone must leave.
+      set_flow(FLOW_DIRECT);
+      @(negedge core_clk);
+      drive_cycle(8'h0F, '0, 1'b0);
+      set_flow(FLOW_RAILS);
+      wait_crossing();
+      saturated_clear("before a single clamped sample");
+      clamp_pulse(leave);
+      wait_crossing();
+      status_expect(BEAM_SATURATED, 1'b1, "after a single clamped sample");
+      reg_write(ADDR_STATUS, 32'h0);
+      status_expect(BEAM_SATURATED, 1'b1, "after a write of 0");
+      reg_write(ADDR_STATUS, ~SATURATED_BIT);
+      status_expect(BEAM_SATURATED, 1'b1, "after a write of 1 to every bit but 12");
+      status_expect(VALID_MISMATCH, 1'b0, "valid_mismatch after a write of 1 to every bit but 12");
+
+      // writes and reads elsewhere that carry bit 12
+      set_flow(FLOW_DIRECT);
+      @(negedge core_clk);
+      drive_cycle(8'hF0, '0, 1'b0);
+      set_flow(FLOW_RAILS);
+      reg_write(ADDR_WIN_LO, SATURATED_BIT);
+      status_expect(BEAM_SATURATED, 1'b1, "after a write of bit 12 to WIN_DATA_LO");
+      id = ring_post(OP_READ, ADDR_STATUS, SATURATED_BIT);
+      ring_expect(id, CODE_DONE, data, "read of STATUS whose data beats carry bit 12");
+      status_expect(BEAM_SATURATED, 1'b1, "after a read of STATUS whose data beats carry bit 12");
+
+      reg_write(ADDR_STATUS, SATURATED_BIT);
+      status_expect(BEAM_SATURATED, 1'b0, "after a write of 1");
+      status_expect(VALID_MISMATCH, 1'b1, "valid_mismatch after a write of 1 to bit 12 alone");
+
+      clear_against_event();
+      stalls_and_ring_resets();
+      core_resets_in_flight();
+
+      $display("bench: %0d clamped samples left, %0d STATUS reads judged on bit 12 (%0d set, %0d clear)", clamps_left,
+               saturation_judged_set + saturation_judged_clear, saturation_judged_set, saturation_judged_clear);
+      flush_beams();
+    endtask
+
+    // CLEAR AGAINST AN EVENT
+    // One clamped sample is swept in steps of two core cycles against a write of 1, from an event that arrives
+    // well before the write to a sample that leaves after it, and then against a read of STATUS at the same
+    // place. A read returns the bit as it stood before the edge on which a write at the same place of its frame
+    // acts, so the steps from the last read that saw the event to one ring cycle later put the event on the
+    // write's own edge: every write there must leave the bit set. A write that won would leave a gap of one
+    // ring cycle between the reads that saw the event and the writes that it survived.
+    static task automatic clear_against_event();
+      real write_offsets [$];
+      bit write_outcomes [$];
+      real read_offsets [$];
+      bit read_outcomes [$];
+      real first_set;
+      real last_clear;
+      real last_seen;
+      real first_missed;
+      int steps;
+      int met;
+
+      wait_crossing();
+      steps = int'((crossing_delay() + 5.0 * RING_PERIOD) / (2.0 * core_period));
+      for (int step = 0; step <= steps; step++) begin
+        real offset;
+        real actual;
+        bit outcome;
+
+        offset = -(crossing_delay() + 3.0 * RING_PERIOD) + step * 2.0 * core_period;
+        reg_write(ADDR_STATUS, SATURATED_BIT);
+        against_event(1'b0, offset, outcome, actual);
+        read_offsets.push_back(actual);
+        read_outcomes.push_back(outcome);
+        wait_crossing();
+        against_event(1'b1, offset, outcome, actual);
+        write_offsets.push_back(actual);
+        write_outcomes.push_back(outcome);
+      end
+
+      first_set = 1.0e9;
+      last_clear = -1.0e9;
+      foreach (write_outcomes[n]) begin
+        if (write_outcomes[n] && write_offsets[n] < first_set) first_set = write_offsets[n];
+        if (!write_outcomes[n] && write_offsets[n] > last_clear) last_clear = write_offsets[n];
+      end
+      last_seen = -1.0e9;
+      first_missed = 1.0e9;
+      foreach (read_outcomes[n]) begin
+        if (read_outcomes[n] && read_offsets[n] > last_seen) last_seen = read_offsets[n];
+        if (!read_outcomes[n] && read_offsets[n] < first_missed) first_missed = read_offsets[n];
+      end
+      met = 0;
+      foreach (write_outcomes[n]) begin
+        if (write_offsets[n] > first_missed - TIME_EPSILON && write_offsets[n] < last_seen + RING_PERIOD) begin
+          met++;
+          if (!write_outcomes[n]) begin
+            fail($sformatf("bit 12 read 0 after a write of 1 that met a clamped sample's event on its ring edge (leave minus execution %0.2f ns)",
+                           write_offsets[n]));
+          end
+        end
+      end
+      $display("bench: clamped sample against STATUS frames, leave minus execution: writes of 1 left bit 12 clear up to %0.2f ns and set from %0.2f ns; reads saw it up to %0.2f ns and not from %0.2f ns; %0d of %0d writes met the event on its edge",
+               last_clear, first_set, last_seen, first_missed, met, write_outcomes.size());
+      if (met == 0) fail("no write of 1 met a clamped sample's event on its ring edge");
+
+      if (last_clear < -1.0e8 || first_set > 1.0e8) fail("the writes of 1 did not cover both sides of the event's arrival");
+      else if (last_clear > first_set) begin
+        fail($sformatf("bit 12 read 0 after a write of 1 that executed %0.2f ns after a clamped sample left, 1 after one %0.2f ns after",
+                       -last_clear, -first_set));
+      end
+      if (last_seen < -1.0e8 || first_missed > 1.0e8) fail("the reads did not cover both sides of the event's arrival");
+      else if (last_seen > first_missed) begin
+        fail($sformatf("a read of STATUS missed the event of a sample that left %0.2f ns before it, another saw one that left %0.2f ns before",
+                       -first_missed, -last_seen));
+      end
+      if (first_set < -crossing_delay() - 2.0 * RING_PERIOD || first_set > 2.0 * RING_PERIOD) begin
+        fail($sformatf("bit 12 stayed set after writes of 1 from %0.2f ns after the clamped sample left, outside the crossing", -first_set));
+      end
+    endtask
+
+    // One clamped sample against a write of 1 to STATUS or a read of it, offset being the sample's leave time
+    // minus the frame's execution. The outcome is bit 12 read after the write, or in the read.
+    static task automatic against_event(input bit write, input real offset, output bit outcome, output real actual);
+      real post_time;
+      real execute;
+      real launch;
+      real leave;
+      longint clamps_before;
+      logic [31:0] data;
+      int id;
+
+      @(posedge ring_clk);
+      post_time = $realtime + 2.0 * RING_PERIOD;
+      while (post_time + 4.0 * RING_PERIOD + offset - pulse_latency < $realtime + 2.0 * core_period) begin
+        post_time += RING_PERIOD;
+      end
+      execute = post_time + 4.0 * RING_PERIOD;
+      clamps_before = clamps_left;
+      fork
+        begin
+          #(post_time - $realtime);
+          if (write) id = ring_post(OP_WRITE, ADDR_STATUS, SATURATED_BIT);
+          else id = ring_post(OP_READ, ADDR_STATUS, '0);
+        end
+        begin
+          wait_until(execute + offset - pulse_latency - 2.0 * core_period);
+          while ($realtime + core_period / 2.0 + pulse_latency < execute + offset - TIME_EPSILON) @(negedge core_clk);
+          pulse_launch(launch);
+        end
+      join
+      wait_clamp(clamps_before, leave);
+      ring_expect(id, CODE_DONE, data, write ? "write of 1 against a clamped sample" : "read of STATUS against a clamped sample");
+      if (frame_exec_time[id] > execute + 0.1 || frame_exec_time[id] < execute - 0.1) begin
+        fail($sformatf("frame executed at %0.3f ns, expected %0.3f ns", frame_exec_time[id], execute));
+      end
+      actual = leave - frame_exec_time[id];
+      if (write) begin
+        status_written(id, SATURATED_BIT);
+        wait_crossing();
+        status_read(data);
+      end else begin
+        saturation_check(data[BEAM_SATURATED], frame_exec_time[id], "read of STATUS against a clamped sample");
+      end
+      outcome = data[BEAM_SATURATED];
+    endtask
+
+    // STALLS AND RING RESETS
+    static task automatic stalls_and_ring_resets();
+      real leave;
+
+      // a clamped value held in the output register through a stall
+      part_sum(0, STALL_SUM);
+      rails_settle();
+      set_flow(FLOW_STOP);
+      core_cycles(4);
+      if (beam_data[15:0] !== 16'h7FFF) fail($sformatf("beam_data %h in the stall, expected a clamped beam 0 real", beam_data));
+      wait_crossing();
+      status_expect(BEAM_SATURATED, 1'b1, "clamped samples before a stall");
+      saturated_clear("write of 1 in a stall with a clamped value held");
+      core_cycles(STALL_CYCLES);
+      status_expect(BEAM_SATURATED, 1'b0, "stall with a clamped value held, long after a write of 1");
+
+      // ring reset alone in a stall, with the last clamped sample's event in flight
+      set_flow(FLOW_RAILS);
+      core_cycles(40);
+      set_flow(FLOW_STOP);
+      wait_crossing();
+      status_expect(BEAM_SATURATED, 1'b1, "clamped samples after the stall");
+      set_flow(FLOW_RAILS);
+      core_cycles(20);
+      set_flow(FLOW_STOP);
+      core_cycles(1);
+      pulse_ring_reset(RESET_MINIMUM);
+      #(RING_PERIOD);
+      status_expect(BEAM_SATURATED, 1'b0, "first read after a ring reset in a stall");
+      core_cycles(STALL_CYCLES);
+      status_expect(BEAM_SATURATED, 1'b0, "stall with a clamped value held, long after a ring reset");
+      if (beam_data[15:0] !== 16'h7FFF) fail($sformatf("beam_data %h after the stall, expected a clamped beam 0 real", beam_data));
+      set_flow(FLOW_RAILS);
+      rails_zero();
+      rails_settle();
+
+      // ring reset in traffic, right after a clamped sample left; first with one event before it, then two
+      part_sum(3, TRAFFIC_SUM);
+      rails_settle();
+      for (int events = 1; events <= 2; events++) begin
+        longint clamps_before;
+        real launch;
+
+        for (int n = 0; n < events; n++) begin
+          clamp_pulse(leave);
+          wait_crossing();
+        end
+        status_expect(BEAM_SATURATED, 1'b1, $sformatf("%0d clamped samples before a ring reset", events));
+        clamps_before = clamps_left;
+        pulse_launch(launch);
+        wait_clamp(clamps_before, leave);
+        #(core_period / 4.0);
+        pulse_ring_reset(RESET_MINIMUM);
+        #(RING_PERIOD);
+        status_expect(BEAM_SATURATED, 1'b0, $sformatf("first read after a ring reset with an event in flight, %0d before it", events));
+        core_cycles(300);
+        status_expect(BEAM_SATURATED, 1'b0, "300 cycles after a ring reset with no clamp since");
+      end
+      clamp_pulse(leave);
+      wait_until(leave + crossing_delay() - RING_PERIOD);
+      status_expect(BEAM_SATURATED, 1'b1, "first clamped sample after ring resets");
+      rails_zero();
+      rails_settle();
+    endtask
+
+    // CORE RESETS
+    // The clamped sample leaves one to three ns after a ring edge and the reset falls within a core cycle, so
+    // that no ring edge can have taken its event: the event is dropped and the bit keeps its value.
+    static task automatic core_resets_in_flight();
+      real leave;
+
+      for (int kept = 0; kept < 2; kept++) begin
+        real launch;
+        real fall;
+        logic [31:0] data;
+        int id;
+
+        wait_crossing();
+        if (kept) begin
+          clamp_pulse(leave);
+          wait_crossing();
+          status_expect(BEAM_SATURATED, 1'b1, "before a core reset with the bit set");
+        end else begin
+          saturated_clear("before a core reset with the bit clear");
+        end
+        part_sum(3, TRAFFIC_SUM);
+        rails_settle();
+
+        pulse_phase(1.0, 3.0);
+        pulse_launch(launch);
+        #(launch + pulse_latency + 0.75 * core_period - $realtime);
+        clear_of_edges();
+        fall = $realtime;
+        core_rst_n = 1'b0;
+        if (last_clamp_leave < launch) fail("the clamped sample had not left when the core reset fell");
+        id = ring_post(OP_READ, ADDR_STATUS, '0);
+        #(2.0 * RESET_MINIMUM);
+        release_core();
+        status_expect(BEAM_SATURATED, kept[0], $sformatf("first read after a core reset %0.2f ns after a clamped sample left",
+                                                         fall - last_clamp_leave));
+        ring_expect(id, CODE_DONE, data, "read of STATUS in a core reset");
+        saturation_check(data[BEAM_SATURATED], frame_exec_time[id], "read of STATUS in a core reset");
+        if (data[CORE_RESET] !== 1'b1 || data[BEAM_SATURATED] !== kept[0]) begin
+          fail($sformatf("STATUS %h in a core reset that fell with an event in flight, bit 12 expected %0d", data, kept));
+        end
+
+        // set 0 again, since the reset cleared the taps
+        #(RING_PERIOD);
+        wait_core_seen();
+        load_set(0);
+        swap_strobe();
+        rails_zero();
+        rails_settle();
+        status_expect(BEAM_SATURATED, kept[0], "after a core reset and a reload");
+      end
+      clamp_pulse(leave);
+      wait_until(leave + crossing_delay() - RING_PERIOD);
+      status_expect(BEAM_SATURATED, 1'b1, "first clamped sample after core resets");
+    endtask
+
   endclass
 
   // RUN SELECTION
@@ -2054,6 +2846,7 @@
       "resets": bench::test_resets();
       "ring_reset_edge": bench::test_ring_reset_edge();
       "saturation": bench::test_saturation();
+      "beam_saturated": bench::test_beam_saturated();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
