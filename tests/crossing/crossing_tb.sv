module crossing_tb #(
  parameter bit HELD_FLAG = 1'b1
);

  timeunit 1ns;
  timeprecision 10fs;

  // UNITS
  // Times are kept as integer ticks of the 10 fs precision, so that edges can be placed exactly.
  localparam longint TICKS_PER_NS = 100_000;
  localparam longint CORE_PERIOD = 94_120;
  localparam longint CORE_HALF = CORE_PERIOD / 2;
  localparam longint RING_PERIOD = 1_000_000;
  localparam longint RING_HALF = RING_PERIOD / 2;
  localparam longint RESET_LENGTH = 5_500_000;
  localparam int     WAIT_EDGES = 64;
  localparam int     POLL_LIMIT = 30;

  // REGISTERS AND CODES
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_WIN_ADDR = 16'h0002;
  localparam logic [15:0] ADDR_WIN_DATA_LO = 16'h0003;
  localparam logic [15:0] ADDR_WIN_DATA_HI = 16'h0004;
  localparam logic [15:0] ADDR_COMMAND = 16'h0005;
  localparam logic [1:0]  RING_READ = 2'd0;
  localparam logic [1:0]  RING_WRITE = 2'd1;
  localparam logic [2:0]  CODE_DONE = 3'd0;
  localparam logic [31:0] COMMAND_WRITE_WORD = 32'h1;
  localparam logic [31:0] COMMAND_LOAD = 32'h3;
  localparam logic [3:0]  LOAD_SET = 4'hB;
  localparam int          BUSY = 0;
  localparam int          CORE_RESET = 1;
  localparam int          LOAD_ABANDONED = 10;
  localparam int          COMMAND_LOST = 11;
  localparam logic [31:0] STICKY_BITS = 32'h0000_0F00;
  localparam logic [17:0] IDLE_BEAT = 18'd0;

  // DEVICE UNDER TEST
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        core_rst;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        swap_strobe = 1'b0;
  logic        swap_in_flight = 1'b0;
  logic        valid_mismatch = 1'b0;
  logic        tap_valid;
  logic [4:0]  tap_addr;
  logic [63:0] tap_data;

  bf_control dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .core_rst       (core_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .swap_strobe    (swap_strobe),
    .swap_in_flight (swap_in_flight),
    .valid_mismatch (valid_mismatch),
    .tap_valid      (tap_valid),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data)
  );

  // SETTINGS
  string   scenario;
  string   case_name;
  real     core_to_ring_ps;
  real     ring_to_core_ps;
  real     reset_pins_ps;
  real     flag_delay_ps;
  realtime flag_delay = 0.0;
  bit      flag_delayed = 1'b0;
  longint  ring_phase;
  longint  core_phase;
  real     watchdog_ns;
  int      only_pattern;
  real     setting;
  bit      settings_done = 1'b0;
  bit      checking = 1'b0;
  real     ring_insertion_ps;
  bit      ring_inserted = 1'b0;
  int      sync_delay_count = 0;
  int      sync_late_count = 0;
  int      sync_aperture_count = 0;
  int      aperture_late_edges = 0;
  event    list_syncs;

  function automatic longint ps_ticks(real ps);
    return longint'(ps * real'(TICKS_PER_NS) / 1000.0);
  endfunction

  function automatic realtime ns(longint ticks);
    return real'(ticks) / real'(TICKS_PER_NS);
  endfunction

  function automatic longint now_ticks();
    return longint'($realtime * real'(TICKS_PER_NS));
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = scenario;
    if (!$value$plusargs("core_to_ring_ps=%f", core_to_ring_ps)) core_to_ring_ps = -1.0;
    if (!$value$plusargs("ring_to_core_ps=%f", ring_to_core_ps)) ring_to_core_ps = -1.0;
    if (!$value$plusargs("reset_pins_ps=%f", reset_pins_ps)) reset_pins_ps = -1.0;
    flag_delayed = $value$plusargs("flag_delay_ps=%f", flag_delay_ps);
    if (flag_delayed) flag_delay = flag_delay_ps / 1000.0;
    ring_phase = $value$plusargs("ring_phase_ps=%f", setting) ? ps_ticks(setting) : ps_ticks(3000.0);
    core_phase = $value$plusargs("core_phase_ps=%f", setting) ? ps_ticks(setting) : ps_ticks(123.4);
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 150_000.0;
    if (!$value$plusargs("field_pattern=%d", only_pattern)) only_pattern = -1;
    ring_inserted = $value$plusargs("ring_insertion_ps=%f", ring_insertion_ps);
    settings_done = 1'b1;
  end

  // VERDICT
  int    points = 0;
  int    missed = 0;
  string first_miss = "";

  function automatic void bench_error(string what);
    $display("FAIL  %s: bench error at %0.3f ns: %s", case_name, $realtime, what);
    $fatal(1, "bench error");
  endfunction

  function automatic void miss(string what);
    missed++;
    if (first_miss == "") first_miss = what;
    $display("  miss at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void verdict(string detail);
    if (missed == 0) begin
      $display("PASS  %s (%0d points%s)", case_name, points, detail);
      $finish;
    end else begin
      $display("FAIL  %s: %0d of %0d points missed%s; first: %s", case_name, missed, points, detail, first_miss);
      $fatal(1, "case failed");
    end
  endfunction

  initial begin
    wait (settings_done);
    #(watchdog_ns);
    $display("FAIL  %s: watchdog expired at %0.1f ns", case_name, $realtime);
    $fatal(1, "watchdog");
  end

  // CLOCKS
  longint last_core_edge = -1;
  longint last_ring_edge = -1;
  longint core_stretch = 0;

  initial begin
    wait (settings_done);
    #(ns(ring_phase));
    forever begin
      ring_clk = 1'b1;
      last_ring_edge = now_ticks();
      #(ns(RING_HALF));
      ring_clk = 1'b0;
      #(ns(RING_HALF));
    end
  end

  // A stretch set during a high phase lengthens the low phase after it once, which moves every later edge.
  initial begin
    wait (settings_done);
    #(ns(core_phase));
    forever begin
      core_clk = 1'b1;
      last_core_edge = now_ticks();
      #(ns(CORE_HALF));
      core_clk = 1'b0;
      #(ns(CORE_HALF + core_stretch));
      core_stretch = 0;
    end
  end

  function automatic bit on_clock_edge();
    return now_ticks() == last_core_edge || now_ticks() == last_ring_edge;
  endfunction

  function automatic longint ring_edge_after(longint t);
    if (t < ring_phase) return ring_phase;
    return ring_phase + ((t - ring_phase) / RING_PERIOD + 1) * RING_PERIOD;
  endfunction

  function automatic longint ring_edge_from(longint t);
    return ring_edge_after(t - 1);
  endfunction

  // Called in a high phase, after the rising edge that starts it.
  function automatic void core_edge_at(longint target);
    longint next_edge;
    next_edge = last_core_edge + CORE_PERIOD;
    if (target < next_edge) bench_error("a core edge was placed in the past");
    core_stretch = (target - next_edge) % CORE_PERIOD;
  endfunction

  // RING BEATS
  logic [17:0] beats [$];
  logic [63:0] responses [$];
  logic [63:0] assembling;
  int          response_beat = 4;

  always @(negedge ring_clk) begin
    if (beats.size() > 0) begin
      {ring_in_sof, ring_in_valid, ring_in_data} = beats.pop_front();
    end else begin
      {ring_in_sof, ring_in_valid, ring_in_data} = IDLE_BEAT;
    end
  end

  // Outputs change after the rising edge, so they are taken at the falling one.
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_sof === 1'b1) begin
      assembling = {48'd0, ring_out_data};
      response_beat = 1;
    end else if (response_beat < 4 && ring_out_valid === 1'b1) begin
      assembling[16 * response_beat +: 16] = ring_out_data;
      response_beat++;
      if (response_beat == 4) responses.push_back(assembling);
    end else begin
      response_beat = 4;
    end
  end

  function automatic void post_frame(logic [1:0] op, logic [15:0] address, logic [31:0] data);
    beats.push_back({1'b1, 1'b1, 10'd0, op, 4'd0});
    beats.push_back({1'b0, 1'b1, address});
    beats.push_back({1'b0, 1'b1, data[15:0]});
    beats.push_back({1'b0, 1'b1, data[31:16]});
  endfunction

  task automatic take_response(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] response;
    int          waited;
    waited = 0;
    while (responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 64) bench_error($sformatf("no response to the access of %h", address));
    end
    response = responses.pop_front();
    if (response[7] !== 1'b1 || response[31:16] !== address) begin
      bench_error($sformatf("response %h does not answer the access of %h", response, address));
    end
    if (response[10:8] !== CODE_DONE) begin
      bench_error($sformatf("access of %h refused with code %0d", address, response[10:8]));
    end
    data = response[63:32];
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge ring_clk);
    post_frame(RING_READ, address, 32'd0);
    take_response(address, data);
  endtask

  // Writes, then reads STATUS back to back after lead idle beats until busy reads clear.
  task automatic write_then_poll(input logic [15:0] address, input logic [31:0] data, input int lead,
                                 output logic [31:0] status, output bit idle);
    logic [31:0] value;
    int          posted;
    int          answered;

    @(posedge ring_clk);
    post_frame(RING_WRITE, address, data);
    repeat (lead) beats.push_back(IDLE_BEAT);
    posted = 0;
    answered = -1;
    idle = 1'b0;
    status = '1;
    while (!idle && !(posted == POLL_LIMIT && answered == posted)) begin
      @(posedge ring_clk);
      if (beats.size() < 4 && posted < POLL_LIMIT) begin
        post_frame(RING_READ, ADDR_STATUS, 32'd0);
        posted++;
      end
      while (responses.size() > 0 && !idle) begin
        if (answered < 0) begin
          take_response(address, value);
        end else begin
          take_response(ADDR_STATUS, value);
          if (value[BUSY] === 1'b0) begin
            idle = 1'b1;
            status = value;
          end
        end
        answered++;
      end
    end

    while (answered < posted) begin
      take_response(ADDR_STATUS, value);
      answered++;
    end
  endtask

  task automatic wait_core_seen();
    logic [31:0] status;
    for (int n = 0; n < 10; n++) begin
      ring_read(ADDR_STATUS, status);
      if (status[CORE_RESET] === 1'b0) return;
    end
    bench_error("STATUS.core_reset stays set");
  endtask

  task automatic clear_sticky(input string point);
    logic [31:0] echo;
    logic [31:0] status;
    @(posedge ring_clk);
    post_frame(RING_WRITE, ADDR_STATUS, STICKY_BITS);
    post_frame(RING_READ, ADDR_STATUS, 32'd0);
    take_response(ADDR_STATUS, echo);
    take_response(ADDR_STATUS, status);
    if ((status & STICKY_BITS) !== 32'd0) miss($sformatf("%s: sticky bits stay set after their clear, STATUS %h", point, status));
  endtask

  // RESETS
  task automatic ring_ready();
    repeat (4) @(posedge ring_clk);
    wait_core_seen();
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ns(RESET_LENGTH));
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_ready();
    clear_sticky("after the resets");
    checking = 1'b1;
  endtask

  longint core_reset_at = -1;
  longint core_reset_fell = -1;
  bit     core_reset_pending = 1'b0;
  event   core_reset_request;

  always @(core_reset_request) begin
    if (core_reset_at < now_ticks()) bench_error("a core reset was placed in the past");
    core_reset_pending = 1'b1;
    #(ns(core_reset_at - now_ticks()));
    core_rst_n = 1'b0;
    core_reset_fell = now_ticks();
    #(ns(RESET_LENGTH));
    core_rst_n = 1'b1;
    core_reset_pending = 1'b0;
  end

  // CORE ACTIVITY
  longint last_finish = -1;
  int     takes = 0;
  int     tap_words = 0;

  always @(posedge core_clk) begin
    if (dut.u_loader.take === 1'b1) takes++;
    if (dut.u_loader.finish === 1'b1) last_finish = now_ticks();
    if (tap_valid === 1'b1) tap_words++;
  end

  // LOAD TIMING
  // At the edge that takes a load, one low phase is stretched so that a later core edge falls where the case
  // needs it. The wait ends on the 64th edge after that take.
  localparam int PLAN_WAIT_END = 0;
  localparam int PLAN_RESET_IN_WAIT = 1;

  bit     plan_armed = 1'b0;
  int     plan_kind;
  longint plan_gap;
  bit     plan_reset;
  longint plan_reset_delay;
  longint plan_offset;
  longint plan_core_after;
  longint planned_end;
  longint plan_take;

  always @(posedge core_clk) begin
    longint natural_end;
    longint ring_edge;
    if (plan_armed && dut.u_loader.take === 1'b1) begin
      plan_armed = 1'b0;
      plan_take = now_ticks();
      if (plan_kind == PLAN_WAIT_END) begin
        natural_end = plan_take + WAIT_EDGES * CORE_PERIOD;
        ring_edge = ring_edge_from(natural_end + plan_gap);
        planned_end = ring_edge - plan_gap;
        core_stretch = planned_end - natural_end;
        if (plan_reset) begin
          core_reset_at = planned_end + plan_reset_delay;
          -> core_reset_request;
        end
      end else begin
        // about 25 ns into the 60 ns wait
        ring_edge = ring_edge_after(plan_take + 25 * TICKS_PER_NS);
        core_reset_at = ring_edge - plan_offset;
        core_edge_at(core_reset_at + plan_core_after);
        -> core_reset_request;
      end
    end
  end

  function automatic void plan_wait_end(longint gap, bit reset, longint reset_delay);
    plan_kind = PLAN_WAIT_END;
    plan_gap = gap;
    plan_reset = reset;
    plan_reset_delay = reset_delay;
    plan_armed = 1'b1;
  endfunction

  function automatic void plan_reset_in_wait(longint offset, longint core_after);
    plan_kind = PLAN_RESET_IN_WAIT;
    plan_offset = offset;
    plan_core_after = core_after;
    plan_armed = 1'b1;
  endfunction

  function automatic void check_wait_end();
    if (plan_armed) bench_error("the load was not taken");
    if (last_finish != planned_end) begin
      bench_error($sformatf("the wait ended at %0.3f ns, planned for %0.3f ns", ns(last_finish), ns(planned_end)));
    end
    if (ring_edge_after(planned_end) - planned_end != plan_gap) bench_error("the end of the wait is off its ring edge");
  endfunction

  // FIELD PATHS INTO THE LOADER
  // A force on a loader input also forces the register behind it (the ports are one net), so the delayed copies
  // come from registers rebuilt from the ring registers' enables, and from the window data banks, whose
  // part-select ports are separate nets.
  logic [1:0]  op_source;
  logic [3:0]  set_source;
  logic [8:0]  address_source;
  logic [63:0] data_source;
  logic [1:0]  op_late;
  logic [3:0]  set_late;
  logic [8:0]  address_late;
  logic [63:0] data_late;
  longint      op_delay [2];
  longint      set_delay [4];
  longint      address_delay [9];
  longint      data_delay;
  bit          fields_forced = 1'b0;

  always @(posedge ring_clk) begin
    if (dut.ring_rst === 1'b1) begin
      op_source <= '0;
      set_source <= '0;
      address_source <= '0;
    end else begin
      if (dut.u_ring_regs.command_fields_write === 1'b1) begin
        op_source <= dut.u_ring_regs.early_data[1:0];
        set_source <= dut.u_ring_regs.early_data[7:4];
      end
      if (dut.u_ring_regs.write_enable === 1'b1 && dut.u_ring_regs.access_addr == ADDR_WIN_ADDR) begin
        address_source <= dut.u_ring_regs.access_wdata[8:0];
      end
    end
  end

  assign data_source = {dut.u_ring_regs.u_win_data_hi.q, dut.u_ring_regs.u_win_data_lo.q};

  for (genvar i = 0; i < 2; i++) begin : op_path
    always @(op_source[i]) op_late[i] <= #(ns(op_delay[i])) op_source[i];
  end

  for (genvar i = 0; i < 4; i++) begin : set_path
    always @(set_source[i]) set_late[i] <= #(ns(set_delay[i])) set_source[i];
  end

  for (genvar i = 0; i < 9; i++) begin : address_path
    always @(address_source[i]) address_late[i] <= #(ns(address_delay[i])) address_source[i];
  end

  always @(data_source) data_late <= #(ns(data_delay)) data_source;

  always @(negedge ring_clk) begin
    if (checking && !fields_forced) begin
      if (op_source !== dut.command_op || set_source !== dut.command_set || address_source !== dut.win_addr
          || data_source !== dut.win_data) begin
        bench_error("the rebuilt command and window registers differ from the ring registers");
      end
    end
  end

  task automatic force_fields();
    if (op_late !== op_source || set_late !== set_source || address_late !== address_source
        || data_late !== data_source) begin
      bench_error("the delayed field copies have not settled before the force");
    end
    force dut.u_loader.command_op = op_late;
    force dut.u_loader.command_set = set_late;
    force dut.u_loader.win_addr = address_late;
    force dut.u_loader.win_data = data_late;
    fields_forced = 1'b1;
  endtask

  task automatic release_fields();
    release dut.u_loader.command_op;
    release dut.u_loader.command_set;
    release dut.u_loader.win_addr;
    release dut.u_loader.win_data;
    fields_forced = 1'b0;
  endtask

  function automatic string field_pattern(int index, bit load);
    longint late;
    late = ps_ticks(ring_to_core_ps);
    for (int i = 0; i < 2; i++) op_delay[i] = 0;
    for (int i = 0; i < 4; i++) set_delay[i] = 0;
    for (int i = 0; i < 9; i++) address_delay[i] = 0;
    data_delay = 0;
    if (!load) begin
      case (index)
        0: begin
          for (int i = 0; i < 2; i++) op_delay[i] = late;
          for (int i = 0; i < 9; i++) address_delay[i] = late;
          return "op and address late, data not";
        end
        1: begin
          for (int i = 0; i < 2; i++) op_delay[i] = late;
          data_delay = late;
          return "op and data late, address not";
        end
        2: begin
          for (int i = 0; i < 2; i++) op_delay[i] = late;
          address_delay[8] = late / 2;
          return "op late, address bit 8 half as late, the rest not";
        end
        3: begin
          for (int i = 0; i < 2; i++) op_delay[i] = late;
          return "op late, address and data not";
        end
        4: begin
          for (int i = 0; i < 9; i++) address_delay[i] = late;
          data_delay = late;
          return "address and data late, op not";
        end
        default: begin
          for (int i = 0; i < 2; i++) op_delay[i] = late;
          for (int i = 0; i < 9; i++) address_delay[i] = late;
          data_delay = late;
          return "op, address and data late";
        end
      endcase
    end
    case (index)
      0: begin
        for (int i = 0; i < 2; i++) op_delay[i] = late;
        for (int i = 0; i < 4; i++) set_delay[i] = late;
        return "op and set late";
      end
      1: begin
        for (int i = 0; i < 2; i++) op_delay[i] = late;
        set_delay[3] = late;
        set_delay[1] = late;
        return "op and set bits 3 and 1 late, set bits 2 and 0 not";
      end
      2: begin
        for (int i = 0; i < 2; i++) op_delay[i] = late;
        set_delay[0] = late / 2;
        return "op late, set bit 0 half as late, set bits 3 to 1 not";
      end
      3: begin
        for (int i = 0; i < 2; i++) op_delay[i] = late;
        return "op late, set not";
      end
      default: begin
        for (int i = 0; i < 4; i++) set_delay[i] = late;
        return "set late, op not";
      end
    endcase
  endfunction

  // HELD ABANDON FLAG
  // Only the mended ring registers read the loader's flag, so release 1.2's bench is built without this branch.
  // The forced input is one net with the loader's flag, so the delayed copy comes from a flag rebuilt from the
  // loader's abandon and take. Like the loader's, it has no reset.
  if (HELD_FLAG) begin : held_flag
    logic source;
    logic late;

    always @(posedge core_clk) begin
      if (dut.u_loader.take === 1'b1) begin
        source <= 1'b0;
      end else if (dut.u_loader.abandon === 1'b1) begin
        source <= 1'b1;
      end
    end

    always @(source) late <= #(flag_delay) source;

    initial begin
      wait (settings_done);
      if (flag_delayed) force dut.u_ring_regs.load_abandoned = late;
    end

    always @(negedge core_clk) begin
      if (checking && !flag_delayed && source !== dut.u_loader.load_abandoned) begin
        bench_error("the rebuilt abandon flag differs from the loader's");
      end
    end
  end

  // TAP SRAMS
  // Every word is set apart before each point, so that a replayed write cannot land on a word that an earlier
  // point already cleared.
  logic [63:0] sram_before [2][256];

  task automatic preload_srams();
    for (int a = 0; a < 256; a++) begin
      dut.u_taps.u_sram_beam0.memory[a] = {32'hB0A0_0000 | 32'(a), 32'h5A00_0000 | 32'(a)};
      dut.u_taps.u_sram_beam1.memory[a] = {32'hB1A1_0000 | 32'(a), 32'h5A11_0000 | 32'(a)};
    end
  endtask

  task automatic snapshot_srams();
    for (int a = 0; a < 256; a++) begin
      sram_before[0][a] = dut.u_taps.u_sram_beam0.memory[a];
      sram_before[1][a] = dut.u_taps.u_sram_beam1.memory[a];
    end
  endtask

  function automatic string sram_changes();
    string found;
    int    count;
    logic [63:0] word;
    found = "";
    count = 0;
    for (int beam = 0; beam < 2; beam++) begin
      for (int a = 0; a < 256; a++) begin
        word = (beam == 0) ? dut.u_taps.u_sram_beam0.memory[a] : dut.u_taps.u_sram_beam1.memory[a];
        if (word !== sram_before[beam][a]) begin
          if (count == 0) found = $sformatf("SRAM %0d word %h changed from %h to %h", beam, a[7:0], sram_before[beam][a], word);
          count++;
        end
      end
    end
    if (count > 1) found = $sformatf("%s (%0d words changed)", found, count);
    return found;
  endfunction

  // COMMANDS
  task automatic write_window(input int beam, input logic [7:0] address, input logic [63:0] word);
    logic [31:0] echo;
    @(posedge ring_clk);
    post_frame(RING_WRITE, ADDR_WIN_ADDR, {23'd0, beam[0], address});
    post_frame(RING_WRITE, ADDR_WIN_DATA_LO, word[31:0]);
    post_frame(RING_WRITE, ADDR_WIN_DATA_HI, word[63:32]);
    take_response(ADDR_WIN_ADDR, echo);
    take_response(ADDR_WIN_DATA_LO, echo);
    take_response(ADDR_WIN_DATA_HI, echo);
  endtask

  task automatic write_word(input int beam, input logic [7:0] address, input logic [63:0] word);
    logic [31:0] status;
    bit          idle;
    write_window(beam, address, word);
    write_then_poll(ADDR_COMMAND, COMMAND_WRITE_WORD, 0, status, idle);
    if (!idle) bench_error("busy stays set after a word write");
  endtask

  // ABANDONED LOAD
  task automatic abandoned_load();
    longint      gaps [8];
    logic [31:0] status;
    bit          idle;
    string       point;

    gaps = '{ps_ticks(50.0), ps_ticks(300.0), ps_ticks(450.0), ps_ticks(490.0), ps_ticks(550.0),
             ps_ticks(1500.0), ps_ticks(5000.0), ps_ticks(9900.0)};
    reset_both();
    swap_in_flight = 1'b1;

    for (int g = 0; g < 8; g++) begin
      for (int lead = 0; lead < 4; lead++) begin
        point = $sformatf("wait ended %0.2f ns before a ring edge, polls %0d beats later", ns(gaps[g]), lead);
        plan_wait_end(gaps[g], 1'b0, 0);
        write_then_poll(ADDR_COMMAND, COMMAND_LOAD | (32'(LOAD_SET) << 4), lead, status, idle);
        check_wait_end();
        points++;
        if (!idle) begin
          miss($sformatf("%s: busy stays set", point));
        end else if (status[LOAD_ABANDONED] !== 1'b1) begin
          miss($sformatf("%s: first STATUS with busy clear is %h, load_abandoned clear", point, status));
        end
        clear_sticky(point);
      end
    end
    verdict("");
  endtask

  // COMMAND LOST TO A CORE RESET
  task automatic command_lost();
    longint      offsets [3];
    logic [31:0] status;
    bit          idle;
    string       point;

    offsets = '{ps_ticks(200.0), ps_ticks(3000.0), ps_ticks(9700.0)};
    reset_both();

    for (int prior = 0; prior < 2; prior++) begin
      for (int o = 0; o < 3; o++) begin
        for (int lead = 0; lead < 4; lead++) begin
          point = $sformatf("%0d commands before, reset %0.2f ns before a ring edge, polls %0d beats later",
                            prior, ns(offsets[o]), lead);
          if (dut.u_command_sync.request_toggle !== 1'b0 || dut.u_command_sync.acknowledge_toggle !== 1'b0) begin
            bench_error("the handshake toggles are not clear after the core reset");
          end
          if (prior == 1) write_word(0, 8'h10, 64'h0123_4567_89AB_CDEF);
          swap_in_flight = 1'b1;
          plan_reset_in_wait(offsets[o], ps_ticks(500.0));
          write_then_poll(ADDR_COMMAND, COMMAND_LOAD | (32'(LOAD_SET) << 4), lead, status, idle);
          if (plan_armed) bench_error("the load was not taken");
          wait (core_reset_fell > plan_take);
          if (last_finish >= plan_take) bench_error("the load finished before the core reset");
          wait (!core_reset_pending);
          points++;
          if (!idle) begin
            miss($sformatf("%s: busy stays set", point));
          end else if (status[COMMAND_LOST] !== 1'b1) begin
            miss($sformatf("%s: first STATUS with busy clear is %h, command_lost clear", point, status));
          end
          swap_in_flight = 1'b0;
          ring_ready();
          clear_sticky(point);
        end
      end
    end
    verdict("");
  endtask

  // ABANDONED LOAD MET BY A CORE RESET
  // The reset falls after the edge that ends the wait, while the acknowledge is on its way to the ring. The
  // first STATUS with busy clear reports the load either as abandoned or as lost, never as a plain finish.
  task automatic abandon_then_core_reset();
    longint      delays [6];
    logic [31:0] status;
    bit          idle;
    string       point;

    delays = '{ps_ticks(300.0), ps_ticks(9000.0), ps_ticks(14000.0), ps_ticks(16000.0), ps_ticks(24000.0),
               ps_ticks(33000.0)};
    reset_both();

    for (int d = 0; d < 6; d++) begin
      for (int lead = 0; lead < 4; lead++) begin
        point = $sformatf("core reset %0.2f ns after the wait ended 5 ns before a ring edge, polls %0d beats later",
                          ns(delays[d]), lead);
        swap_in_flight = 1'b1;
        plan_wait_end(ps_ticks(5000.0), 1'b1, delays[d]);
        write_then_poll(ADDR_COMMAND, COMMAND_LOAD | (32'(LOAD_SET) << 4), lead, status, idle);
        check_wait_end();
        wait (core_reset_fell > plan_take);
        wait (!core_reset_pending);
        points++;
        if (!idle) begin
          miss($sformatf("%s: busy stays set", point));
        end else if (status[LOAD_ABANDONED] !== 1'b1 && status[COMMAND_LOST] !== 1'b1) begin
          miss($sformatf("%s: first STATUS with busy clear is %h, neither load_abandoned nor command_lost", point, status));
        end
        swap_in_flight = 1'b0;
        ring_ready();
        clear_sticky(point);
      end
    end
    verdict("");
  endtask

  // RING RESET AFTER A FINISHED COMMAND
  int requests_after_reset = 0;

  task automatic ring_reset_race(input string point, input bit check_data_source);
    longint ring_edge;
    longint fall;
    int     takes_before;
    int     words_before;
    logic [63:0] data_before;
    string  changes;

    if (dut.u_command_sync.request_toggle !== 1'b1 || dut.u_command_sync.request_taken !== 1'b1) begin
      bench_error("the finished command did not leave request_toggle and request_taken set");
    end
    @(posedge core_clk);
    ring_edge = ring_edge_after(now_ticks() + 2 * RING_PERIOD);
    fall = ring_edge - plan_offset;
    core_edge_at(fall + plan_core_after);
    snapshot_srams();
    takes_before = takes;
    words_before = tap_words;
    data_before = data_source;
    force_fields();

    #(ns(fall - now_ticks()));
    ring_rst_n = 1'b0;
    #(ns(ring_edge - now_ticks()) + 0.1);
    if (check_data_source && data_delay > ps_ticks(200.0) && data_before !== 64'd0 && data_source !== 64'd0) begin
      bench_error("the window data banks follow the forced loader port");
    end
    #(ns(fall + RESET_LENGTH - now_ticks()));
    ring_rst_n = 1'b1;
    release_fields();
    ring_ready();

    if (dut.u_loader.state !== 0) bench_error("the loader is still busy after the ring reset");
    points++;
    if (takes != takes_before) requests_after_reset++;
    changes = sram_changes();
    if (changes != "") miss($sformatf("%s: %s", point, changes));
    if (tap_words != words_before) begin
      miss($sformatf("%s: %0d words sent on the tap bus, set %h", point, tap_words - words_before, dut.u_loader.load_set));
    end
  endtask

  task automatic ring_reset_after_command(input bit load);
    longint      offsets [3];
    longint      core_after [2];
    logic [31:0] status;
    logic [63:0] word;
    bit          idle;
    string       fields;
    string       point;
    int          serial;

    offsets = '{ps_ticks(200.0), ps_ticks(600.0), ps_ticks(3000.0)};
    core_after = '{ps_ticks(300.0), ps_ticks(750.0)};
    reset_both();
    serial = 0;

    if (only_pattern >= (load ? 5 : 6)) bench_error($sformatf("no field pattern %0d", only_pattern));
    for (int f = 0; f < (load ? 5 : 6); f++) begin
      if (only_pattern >= 0 && f != only_pattern) continue;
      for (int o = 0; o < 3; o++) begin
        for (int c = 0; c < 2; c++) begin
          fields = field_pattern(f, load);
          point = $sformatf("%s, reset %0.2f ns before a ring edge, first core edge %0.2f ns after the reset",
                            fields, ns(offsets[o]), ns(core_after[c]));
          serial++;
          preload_srams();
          if (load) begin
            int words_before;
            words_before = tap_words;
            write_then_poll(ADDR_COMMAND, COMMAND_LOAD | (32'(LOAD_SET) << 4), 0, status, idle);
            if (!idle) bench_error("busy stays set after a load");
            repeat (4) @(posedge ring_clk);
            if (tap_words - words_before != 32) bench_error($sformatf("the load sent %0d words", tap_words - words_before));
          end else begin
            word = {32'hC0DE_0000 | 32'(serial), 32'h7E57_0000 | 32'(serial)};
            write_word(1, 8'hA5, word);
            if (dut.u_taps.u_sram_beam1.memory[8'hA5] !== word) bench_error("the word write did not reach its SRAM");
          end
          plan_offset = offsets[o];
          plan_core_after = core_after[c];
          ring_reset_race(point, !load);
        end
      end
    end
    verdict($sformatf(", a request taken after the reset at %0d", requests_after_reset));
  endtask

  // RING RESET WITH A COMMAND OUTSTANDING
  // The COMMAND frame is posted alone on an idle ring, so that the edge that executes it is known in advance. The
  // pin falls a set time after that edge, and a stretch puts the core edges at a set phase against it.
  localparam int RACE_PHASES = 10;
  localparam int APERTURE_PLACES = 5;
  localparam int IDLE_LIMIT = 256;

  bit          recording = 1'b0;
  logic [68:0] tap_record [$];
  int          lost = 0;

  always @(negedge core_clk) begin
    if (recording && tap_valid === 1'b1) tap_record.push_back({tap_addr, tap_data});
  end

  task automatic command_then_ring_reset(input logic [31:0] command, input longint offset, input longint phase);
    longint executed;
    logic   toggle_before;

    @(posedge ring_clk);
    if (beats.size() != 0 || responses.size() != 0) bench_error("the ring is not idle before the command");
    post_frame(RING_WRITE, ADDR_COMMAND, command);
    executed = last_ring_edge + 4 * RING_PERIOD;
    toggle_before = dut.u_command_sync.request_toggle;
    @(posedge core_clk);
    core_edge_at(executed + phase);

    #(ns(executed - 1 - now_ticks()));
    if (dut.u_command_sync.request_toggle !== toggle_before) bench_error("the COMMAND frame was executed early");
    #(ns(executed + offset - now_ticks()));
    if (dut.u_command_sync.request_toggle === toggle_before) bench_error("the COMMAND frame was not executed");
    if ((last_core_edge - executed - phase) % CORE_PERIOD != 0) bench_error("the core edges are off their phase");
    ring_rst_n = 1'b0;
    #(ns(RESET_LENGTH));
    ring_rst_n = 1'b1;
    ring_ready();
    if (responses.size() != 0) bench_error("a response came through the ring reset");

    for (int n = 0; n < IDLE_LIMIT && dut.u_loader.state !== 0; n++) @(posedge core_clk);
  endtask

  task automatic ring_reset_during_command(input bit load);
    real         offsets [6];
    longint      phases [RACE_PHASES];
    int          offset_count;
    int          phase_count;
    longint      arrival;
    longint      aperture;
    longint      phase;
    bit          aimed;
    int          late_before;
    int          late_points;
    int          missed_before;
    logic [63:0] word;
    logic [63:0] expected;
    logic [63:0] stored;
    logic [68:0] tap_word;
    logic [7:0]  address;
    logic [3:0]  set;
    int          beam;
    int          serial;
    string       point;
    string       changes;

    // Aperture cases put the core edges inside the first stage's aperture after the toggle arrives, so that it
    // resolves late. The sixth-edge margin is then smallest when the pin falls just after the COMMAND edge, so they
    // add a pin fall 1 ps after it.
    offsets = '{50.0, 300.0, 600.0, 1000.0, 2500.0, 1.0};
    aimed = dut.u_command_sync.u_request_sync.aperture_late;
    if (aimed) begin
      arrival = longint'(dut.u_command_sync.u_request_sync.delay * real'(TICKS_PER_NS));
      aperture = longint'(dut.u_command_sync.u_request_sync.aperture * real'(TICKS_PER_NS));
      offset_count = 6;
      phase_count = APERTURE_PLACES;
      for (int j = 0; j < APERTURE_PLACES; j++) begin
        phases[j] = (arrival + aperture * (2 * j + 1) / (2 * APERTURE_PLACES)) % CORE_PERIOD;
      end
    end else begin
      offset_count = 5;
      phase_count = RACE_PHASES;
      for (int k = 0; k < RACE_PHASES; k++) phases[k] = CORE_PERIOD * (2 * k + 1) / (2 * RACE_PHASES);
    end
    reset_both();
    serial = 0;
    late_points = 0;

    for (int prior = 0; prior < 2; prior++) begin
      for (int o = 0; o < offset_count; o++) begin
        for (int k = 0; k < phase_count; k++) begin
          serial++;
          phase = phases[k];
          beam = serial % 2;
          address = 8'h40 + 8'(serial);
          set = 4'(1 + serial % 15);
          word = {32'hC0DE_0000 | 32'(serial), 32'h7E57_0000 | 32'(serial)};
          if (load) begin
            point = $sformatf("load of set %0d", set);
          end else begin
            point = $sformatf("word write to SRAM %0d word %h", beam, address);
          end
          point = $sformatf("%s, request toggle %0d before, ring reset %0.3f ns after the COMMAND edge", point, prior,
                            offsets[o] / 1000.0);
          point = $sformatf("%s, first core edge %0.4f ns after it", point, ns(phase));
          if (aimed) begin
            point = $sformatf("%s, an edge %0.1f ps after the toggle reaches the first stage", point,
                              ns((phase - arrival % CORE_PERIOD + CORE_PERIOD) % CORE_PERIOD) * 1000.0);
          end

          // set up
          preload_srams();
          if (dut.u_command_sync.request_toggle !== 1'b0) bench_error("the request toggle is not clear after a reset");
          if (prior == 1) write_word(0, 8'h10, 64'h0123_4567_89AB_CDEF);
          if (dut.u_command_sync.request_toggle !== 1'(prior)) bench_error("the request toggle is not as planned");
          if (!load) write_window(beam, address, word);
          snapshot_srams();
          tap_record.delete();
          recording = 1'b1;

          // race
          late_before = aperture_late_edges;
          missed_before = missed;
          if (load) begin
            command_then_ring_reset(COMMAND_LOAD | (32'(set) << 4), ps_ticks(offsets[o]), phase);
          end else begin
            command_then_ring_reset(COMMAND_WRITE_WORD, ps_ticks(offsets[o]), phase);
          end
          recording = 1'b0;
          points++;

          // outcome
          if (dut.u_loader.state !== 0) begin
            miss($sformatf("%s: the loader is still busy %0d core_clk cycles after the ring reset", point, IDLE_LIMIT));
          end
          if (load) begin
            changes = sram_changes();
            if (changes != "") miss($sformatf("%s: %s", point, changes));
            if (tap_record.size() == 0) begin
              lost++;
              miss($sformatf("%s: lost, no word sent on the tap bus", point));
            end else if (tap_record.size() != 32) begin
              miss($sformatf("%s: %0d words sent on the tap bus, not 32", point, tap_record.size()));
            end else begin
              for (int i = 0; i < 32; i++) begin
                expected = sram_before[i / 2 % 2][{set, 3'(i / 4), 1'(i)}];
                tap_word = tap_record[i];
                if (tap_word !== {5'(i), expected}) begin
                  miss($sformatf("%s: tap word %0d is %h at address %0d, not %h", point, i, tap_word[63:0],
                                 tap_word[68:64], expected));
                  break;
                end
              end
            end
          end else begin
            stored = (beam == 0) ? dut.u_taps.u_sram_beam0.memory[address] : dut.u_taps.u_sram_beam1.memory[address];
            if (stored !== word) begin
              lost++;
              miss($sformatf("%s: lost, the word reads %h, not %h", point, stored, word));
            end else begin
              sram_before[beam][address] = word;
              changes = sram_changes();
              if (changes != "") miss($sformatf("%s: %s besides the word written", point, changes));
            end
          end

          // A command carried out without the late resolution shows that the edges missed the aperture.
          if (aperture_late_edges != late_before) begin
            late_points++;
          end else if (aimed && missed == missed_before) begin
            bench_error($sformatf("%s: carried out with no late resolution of the first stage", point));
          end
        end
      end
    end
    if (aimed) begin
      verdict($sformatf(", %0d commands lost, first stage late at %0d points", lost, late_points));
    end else begin
      verdict($sformatf(", %0d commands lost", lost));
    end
  endtask

  // SYNCHRONIZER LIST
  // Each reset pin falls off every clock edge, so that the synchronizers it feeds can tell it from a flop.
  task automatic off_edge();
    #3.337;
    while (on_clock_edge()) #0.013;
  endtask

  task automatic discover();
    reset_both();
    repeat (3) @(posedge ring_clk);
    off_edge();
    core_rst_n = 1'b0;
    #(ns(RESET_LENGTH));
    core_rst_n = 1'b1;
    ring_ready();
    off_edge();
    ring_rst_n = 1'b0;
    #(ns(RESET_LENGTH));
    ring_rst_n = 1'b1;
    ring_ready();
    -> list_syncs;
    #1;
    $display("PASS  %s", case_name);
    $finish;
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (settings_done);
    if (core_to_ring_ps <= 0.0 || ring_to_core_ps <= 0.0 || reset_pins_ps <= 0.0) begin
      bench_error("the crossing bounds were not given");
    end
    if (flag_delayed && !HELD_FLAG) bench_error("a held flag delay was asked for on a bench built without the flag");
    if (flag_delayed && (flag_delay_ps < 0.0 || flag_delay_ps > core_to_ring_ps)) begin
      bench_error("the held flag delay is outside the core_clk to ring_clk bound");
    end
    #1;
    if ($test$plusargs("sync_delay=") && sync_delay_count == 0) bench_error("no synchronizer matches +sync_delay");
    if ($test$plusargs("sync_late=") && sync_late_count == 0) bench_error("no synchronizer matches +sync_late");
    if ($test$plusargs("sync_aperture=") && sync_aperture_count == 0) bench_error("no synchronizer matches +sync_aperture");
    if (dut.u_command_sync.u_request_sync.delayed && dut.u_command_sync.u_request_sync.delay_ps > ring_to_core_ps) begin
      bench_error("the request synchronizer's path is longer than the ring_clk to core_clk bound");
    end

    // The design allows the ring clock an insertion delay below one core_clk period, and the bench adds it to the
    // request toggle's path alone.
    if (ring_inserted) begin
      if (ring_insertion_ps < 0.0 || ps_ticks(ring_insertion_ps) >= CORE_PERIOD) begin
        bench_error("the ring clock's insertion delay is not below one core_clk period");
      end
      if (scenario != "ring_reset_during_write_word" && scenario != "ring_reset_during_load") begin
        bench_error("a ring clock insertion delay was asked for outside a ring reset during a command");
      end
      if (!dut.u_command_sync.u_request_sync.delayed || sync_delay_count != 1) begin
        bench_error("a ring clock insertion delay needs a path delay on the request synchronizer alone");
      end
    end

    if (scenario == "discover") discover();
    else if (scenario == "abandoned_load") abandoned_load();
    else if (scenario == "command_lost") command_lost();
    else if (scenario == "abandon_then_core_reset") abandon_then_core_reset();
    else if (scenario == "ring_reset_after_write_word") ring_reset_after_command(1'b0);
    else if (scenario == "ring_reset_after_load") ring_reset_after_command(1'b1);
    else if (scenario == "ring_reset_during_write_word") ring_reset_during_command(1'b0);
    else if (scenario == "ring_reset_during_load") ring_reset_during_command(1'b1);
    else bench_error($sformatf("unknown scenario '%s'", scenario));
  end

endmodule
