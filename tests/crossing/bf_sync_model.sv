`timescale 1ns/10fs

// Two-flop synchronizer with a synchronous clear, with a path delay and a late first stage for chosen instances.
module bf_sync (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic    stage1;
  logic    stage2;
  logic    held;
  logic    d_delayed;
  logic    d_taken;
  bit      delayed = 1'b0;
  bit      late = 1'b0;
  bit      aperture_late = 1'b0;
  realtime delay = 0.0;
  realtime aperture = 0.0;
  realtime moved = 0.0;
  string   path;
  string   pattern;
  real     delay_ps;
  real     insertion_ps = 0.0;
  real     aperture_ps;
  realtime first_edge;
  string   domain = "unknown";
  bit      reset_fed = 1'b0;

  function automatic bit has_part(string text, string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // SETTINGS
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sync_delay=%s", pattern) && has_part(path, pattern)) begin
      if (!$value$plusargs("sync_delay_ps=%f", delay_ps) || delay_ps < 0.0) begin
        $display("FAIL  %s: bench error: +sync_delay needs +sync_delay_ps", path);
        $fatal(1, "synchronizer settings");
      end
      delayed = 1'b1;
      crossing_tb.sync_delay_count++;
      if ($value$plusargs("ring_insertion_ps=%f", insertion_ps)) begin
        $display("SYNC DELAY %s %0.1f ps after a ring clock insertion delay of %0.1f ps", path, delay_ps, insertion_ps);
      end else begin
        $display("SYNC DELAY %s %0.1f ps", path, delay_ps);
      end
      delay = (delay_ps + insertion_ps) / 1000.0;
    end
    if ($value$plusargs("sync_late=%s", pattern) && has_part(path, pattern)) begin
      late = 1'b1;
      crossing_tb.sync_late_count++;
      $display("SYNC LATE %s", path);
    end
    if ($value$plusargs("sync_aperture=%s", pattern) && has_part(path, pattern)) begin
      if (!$value$plusargs("sync_aperture_ps=%f", aperture_ps) || aperture_ps <= 0.0) begin
        $display("FAIL  %s: bench error: +sync_aperture needs +sync_aperture_ps", path);
        $fatal(1, "synchronizer settings");
      end
      aperture_late = 1'b1;
      aperture = aperture_ps / 1000.0;
      crossing_tb.sync_aperture_count++;
      $display("SYNC APERTURE %s %0.1f ps", path, aperture_ps);
    end
  end

  // INPUT PATH
  always @(d) d_delayed <= #(delay) d;

  assign d_taken = delayed ? d_delayed : d;

  always @(d_taken) moved = $realtime;

  // STAGES
  // A late instance keeps the old value in its first stage for one edge after its input changes, as a
  // metastable flop that resolved the wrong way would. An aperture instance does so only at an edge that
  // comes less than the aperture after its input moved, and counts each such edge for the bench.
  always @(posedge clk) begin
    if (clear) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      held <= 1'b0;
    end else begin
      if (late && !held && d_taken !== stage1) begin
        held <= 1'b1;
      end else if (aperture_late && d_taken !== stage1 && $realtime - moved < aperture) begin
        crossing_tb.aperture_late_edges++;
      end else begin
        stage1 <= d_taken;
        held <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

  // CLASSIFICATION
  // The clock is named by its period, and an input that moves off every clock edge comes from a reset pin.
  initial begin
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    if ($realtime - first_edge > 5.0) begin
      domain = "ring";
    end else begin
      domain = "core";
    end
  end

  always @(d) begin
    if ($realtime > 0.0 && d !== 1'bx && !crossing_tb.on_clock_edge()) reset_fed = 1'b1;
  end

  always @(crossing_tb.list_syncs) begin
    if (reset_fed) begin
      $display("SYNC %s %s reset", path, domain);
    end else begin
      $display("SYNC %s %s clocked", path, domain);
    end
  end

endmodule
