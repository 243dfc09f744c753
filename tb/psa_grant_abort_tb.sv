// ------------------------------------------------------------------------------
// psa_grant_abort_tb.sv : aborts placed at the results port's grant
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_grant_abort_tb;

  import psa_tb_pkg::*;

  // Modes of the other path while the aborted path is granted
  localparam int OTHER_IDLE      = 0;
  localparam int OTHER_MEASURING = 1;
  localparam int OTHER_SENDING   = 2;
  localparam int MODES           = 3;

  // Offsets of the abort from the grant, in core cycles
  localparam int FIRST_OFFSET = -1;
  localparam int LAST_OFFSET  = 5;
  localparam int ATTEMPTS     = 4;

  // States of psa_window and psa_results
  localparam logic [2:0] WINDOW_STREAM = 3'd4;
  localparam logic [2:0] WINDOW_SEND   = 3'd5;
  localparam logic [1:0] PORT_FREE     = 2'd0;
  localparam logic [1:0] PORT_SENDING  = 2'd2;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------

  real  period_ns = 0.714;
  logic clk_i = 1'b0;
  logic apb_pclk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic apb_presetn_i = 1'b0;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk_i = ~clk_i;
  end

  always @(posedge clk_i)
    cycle <= cycle + 1;

  // The APB clock is locked to the core clock, 14 core periods with both
  // edges on falling core edges, so that an access lands in a known core
  // cycle. apb_extra lengthens the next low phase by whole core periods.
  int apb_count = 0;
  int apb_extra = 0;

  always @(negedge clk_i) begin
    apb_count++;
    if (apb_count >= APB_LOCKED / 2 + (apb_pclk_i ? 0 : apb_extra)) begin
      if (!apb_pclk_i)
        apb_extra = 0;
      apb_count = 0;
      apb_pclk_i = ~apb_pclk_i;
    end
  end

  // ------------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------------

  logic [95:0] dig_data_i;
  logic [3:0]  dig_trig_i;
  logic [47:0] dig_frac_i;
  logic [3:0]  dig_trig_en_o;
  logic [63:0] res_tdata_o;
  logic        res_tvalid_o;
  logic        res_tlast_o;
  logic        res_tid_o;
  logic        res_tready_i;
  logic        apb_psel_i;
  logic        apb_penable_i;
  logic        apb_pwrite_i;
  logic [11:0] apb_paddr_i;
  logic [31:0] apb_pwdata_i;
  logic [31:0] apb_prdata_o;
  logic        apb_pready_o;
  logic        apb_pslverr_o;
  logic [15:0] scan_out_o;

  pomelo_psa dut (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .dig_data_i    (dig_data_i),
    .dig_trig_i    (dig_trig_i),
    .dig_frac_i    (dig_frac_i),
    .dig_trig_en_o (dig_trig_en_o),
    .res_tdata_o   (res_tdata_o),
    .res_tvalid_o  (res_tvalid_o),
    .res_tlast_o   (res_tlast_o),
    .res_tid_o     (res_tid_o),
    .res_tready_i  (res_tready_i),
    .apb_pclk_i    (apb_pclk_i),
    .apb_presetn_i (apb_presetn_i),
    .apb_psel_i    (apb_psel_i),
    .apb_penable_i (apb_penable_i),
    .apb_pwrite_i  (apb_pwrite_i),
    .apb_paddr_i   (apb_paddr_i),
    .apb_pwdata_i  (apb_pwdata_i),
    .apb_prdata_o  (apb_prdata_o),
    .apb_pready_o  (apb_pready_o),
    .apb_pslverr_o (apb_pslverr_o),
    .scan_en_i     (1'b0),
    .scan_in_i     (16'h0),
    .scan_out_o    (scan_out_o)
  );

  bit finished [PATHS];

  psa_tb_digitizer digitizer (
    .clk_i      (clk_i),
    .cycle_i    (cycle),
    .trig_en_i  (dig_trig_en_o),
    .data_o     (dig_data_i),
    .trig_o     (dig_trig_i),
    .frac_o     (dig_frac_i),
    .finished_o (finished)
  );

  psa_tb_stream sink (
    .clk_i      (clk_i),
    .tdata_i    (res_tdata_o),
    .tvalid_i   (res_tvalid_o),
    .tlast_i    (res_tlast_o),
    .tid_i      (res_tid_o),
    .tready_o   (res_tready_i),
    .finished_i (finished)
  );

  psa_tb_apb apb (
    .pclk_i    (apb_pclk_i),
    .presetn_i (apb_presetn_i),
    .psel_o    (apb_psel_i),
    .penable_o (apb_penable_i),
    .pwrite_o  (apb_pwrite_i),
    .paddr_o   (apb_paddr_i),
    .pwdata_o  (apb_pwdata_i),
    .prdata_i  (apb_prdata_o),
    .pready_i  (apb_pready_o),
    .pslverr_i (apb_pslverr_o)
  );

  // ------------------------------------------------------------------------------
  // Design signals of the grant and the abort
  // ------------------------------------------------------------------------------

  // The abort lands in the cycle in which the window sees the command, and
  // the grant is the cycle in which the results unit picks the path and
  // copies its header
  wire [2:0] window_state [PATHS];
  wire       abort_seen   [PATHS];
  wire       abort_taken  [PATHS];
  wire       grant_seen   [PATHS];
  wire       done_set     [PATHS];
  wire [1:0] port_state;
  wire       port_pick_any;
  wire       port_pick;
  wire       port_owner;

  for (genvar p = 0; p < PATHS; p++) begin : g_watch
    assign window_state[p] = dut.g_path[p].u_path.u_window.state_q;
    assign abort_seen[p]   = dut.g_path[p].u_path.u_window.cmd_valid_i & dut.g_path[p].u_path.u_window.cmd_abort_i;
    assign abort_taken[p]  = dut.g_path[p].u_path.u_window.abort;
    assign grant_seen[p]   = dut.g_path[p].u_path.u_window.stream_grant_i;
    assign done_set[p]     = dut.g_path[p].u_path.u_window.done_q;
  end

  assign port_state    = dut.u_results.state_q;
  assign port_pick_any = dut.u_results.pick_any;
  assign port_pick     = dut.u_results.pick;
  assign port_owner    = dut.u_results.owner_q;

  // Cycles of one trial, -1 until seen
  int         grant_cycle     [PATHS];
  int         seen_cycle      [PATHS];
  int         land_cycle      [PATHS];
  bit         land_taken      [PATHS];
  logic [2:0] land_state      [PATHS];
  int         send_cycle      [PATHS];
  int         header_cycle    [PATHS];
  int         sending_cycle   [PATHS];
  int         free_cycle      [PATHS];
  int         last_beat_cycle [PATHS];
  int         done_cycle      [PATHS];
  int         abort_end_cycle [PATHS];
  bit         watching        [PATHS];
  bit         last_offered    [PATHS];

  function automatic void watch(input int path);
    grant_cycle[path]     = -1;
    seen_cycle[path]      = -1;
    land_cycle[path]      = -1;
    land_taken[path]      = 0;
    land_state[path]      = '0;
    send_cycle[path]      = -1;
    header_cycle[path]    = -1;
    sending_cycle[path]   = -1;
    free_cycle[path]      = -1;
    last_beat_cycle[path] = -1;
    done_cycle[path]      = -1;
    abort_end_cycle[path] = -1;
    last_offered[path]    = 0;
    watching[path]        = 1;
  endfunction

  always @(negedge clk_i) begin
    for (int p = 0; p < PATHS; p++) begin
      if (!watching[p])
        continue;
      if (grant_cycle[p] < 0 && port_state == PORT_FREE && port_pick_any && port_pick == 1'(p))
        grant_cycle[p] = cycle;
      if (seen_cycle[p] < 0 && grant_seen[p])
        seen_cycle[p] = cycle;
      if (land_cycle[p] < 0 && abort_seen[p]) begin
        land_cycle[p] = cycle;
        land_taken[p] = abort_taken[p];
        land_state[p] = window_state[p];
      end
      if (send_cycle[p] < 0 && window_state[p] == WINDOW_SEND)
        send_cycle[p] = cycle;
      if (sending_cycle[p] < 0 && port_state == PORT_SENDING && port_owner == 1'(p))
        sending_cycle[p] = cycle;
      if (header_cycle[p] < 0 && res_tvalid_o === 1'b1 && res_tid_o === 1'(p))
        header_cycle[p] = cycle;
      if (free_cycle[p] < 0 && grant_cycle[p] >= 0 && cycle > grant_cycle[p] && port_state == PORT_FREE)
        free_cycle[p] = cycle;

      // res_tready_i still holds the value of the edge that has just passed,
      // since the sink changes it after this block, so the last beat was
      // transferred at that edge if it was offered one cycle earlier
      if (last_beat_cycle[p] < 0 && last_offered[p] && res_tready_i === 1'b1)
        last_beat_cycle[p] = cycle;
      last_offered[p] = res_tvalid_o === 1'b1 && res_tlast_o === 1'b1 && res_tid_o === 1'(p);
      if (done_cycle[p] < 0 && grant_cycle[p] >= 0 && done_set[p])
        done_cycle[p] = cycle;
    end
  end

  // Completion of an abort. The access phase is read at the falling APB
  // edge, where it is stable, and the cycle is taken at the rising edge
  // that completes it.
  bit abort_ending [PATHS];

  always @(negedge apb_pclk_i) begin
    for (int p = 0; p < PATHS; p++)
      abort_ending[p] = apb_psel_i && apb_penable_i && apb_pready_o === 1'b1 && apb_pwrite_i
                        && apb_paddr_i == PATH_BASE + PATH_STRIDE * 12'(p) + REG_CONTROL && apb_pwdata_i[1];
  end

  always @(posedge apb_pclk_i) begin
    for (int p = 0; p < PATHS; p++) begin
      if (watching[p] && abort_end_cycle[p] < 0 && abort_ending[p])
        abort_end_cycle[p] = cycle;
    end
  end

  // Headers of a measurement that was aborted before its commit must never
  // reach the port, up to the end of the next measurement's packet
  bit          stale_watch [PATHS];
  logic [10:0] stale_window [PATHS];
  logic [11:0] stale_bursts [PATHS];
  int          stale_cycle [PATHS];

  always @(negedge clk_i) begin
    for (int p = 0; p < PATHS; p++) begin
      if (stale_watch[p] && stale_cycle[p] < 0 && res_tvalid_o === 1'b1 && res_tid_o === 1'(p)
          && res_tdata_o[63:48] === HEADER_MARKER && res_tdata_o[46:36] === stale_window[p]
          && res_tdata_o[35:24] === stale_bursts[p])
        stale_cycle[p] = cycle;
    end
  end

  // ------------------------------------------------------------------------------
  // Failure reports
  // ------------------------------------------------------------------------------

  int printed = 0;

  initial begin
    forever begin
      wait (printed != errors);
      while (reports.size() > 0) begin
        $display("%s", reports.pop_front());
        printed++;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Register steps
  // ------------------------------------------------------------------------------

  function automatic logic [11:0] path_reg(input int path, input logic [11:0] offset);
    return PATH_BASE + PATH_STRIDE * 12'(path) + offset;
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input expect_t expected,
                       input bit immediate = 0);
    logic [31:0] unused;
    outcome_t    outcome;
    apb.access(1'b1, addr, data, expected, '0, '0, immediate, unused, outcome);
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    outcome_t    outcome;
    apb.access(1'b0, addr, '0, EXPECT_OK, expected, mask, 1'b0, data, outcome);
  endtask

  task automatic read_status(input int path, output logic [31:0] status);
    outcome_t outcome;
    apb.access(1'b0, path_reg(path, REG_STATUS), '0, EXPECT_OK, '0, '0, 1'b0, status, outcome);
  endtask

  task automatic configure(input int path, input string name);
    if (!load_case(path, name))
      $fatal(1, "case %s can't be loaded", name);
    write(path_reg(path, REG_CHANNEL), 32'(digitizer.channel[path]), EXPECT_OK);
    write(path_reg(path, REG_TUNING), slot_case[path].tuning, EXPECT_OK);
    write(path_reg(path, REG_WINDOW), 32'(slot_case[path].window), EXPECT_OK);
    write(path_reg(path, REG_BURSTS), 32'(slot_case[path].bursts), EXPECT_OK);
  endtask

  // The path to be aborted skips the STATUS read, which would leave too
  // little time to place the abort before its grant
  task automatic arm(input int path, input bit check_status = 1);
    logic [31:0] status;
    @(negedge apb_pclk_i);
    digitizer.start(path);
    sink.expect_packet(path);
    write(path_reg(path, REG_CONTROL), CONTROL_ARM, EXPECT_OK);
    if (!check_status)
      return;
    read_status(path, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_SATURATED] !== 1'b0)
      fail($sformatf("path %0d: STATUS after the arm is %08h", path, status));
  endtask

  task automatic wait_packet(input int path, input int count);
    int start;
    start = cycle;
    while (sink.packets[path] < count) begin
      @(negedge clk_i);
      if (cycle - start > 6000) begin
        fail($sformatf("path %0d: packet of %s not complete (beat %0d)", path, slot_case[path].name, sink.beat[path]));
        sink.forget(path);
        return;
      end
    end
  endtask

  // STATUS and MISSED of a finished measurement, and its header flag
  task automatic check_done(input int path);
    logic [31:0] status;
    logic [31:0] expected;
    for (int i = 0; i < 40; i++) begin
      read_status(path, status);
      if (status[STATUS_DONE] === 1'b1)
        break;
    end
    expected = {4'h0, 12'(slot_case[path].bursts), 11'h0, slot_flag[path], 4'h6};
    if (status !== expected)
      fail($sformatf("path %0d: STATUS after done is %08h, expected %08h", path, status, expected));
    if (sink.header_data[path][HEADER_SATURATED] !== slot_flag[path])
      fail($sformatf("path %0d: header %016h, saturated %0d expected", path, sink.header_data[path], slot_flag[path]));
    read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
    digitizer.stop(path, 0);
  endtask

  // Returns at the falling APB edge from which an access started at once
  // has its setup edge in the given core cycle
  task automatic wait_setup_edge(input int target);
    int extra;
    forever begin
      @(negedge apb_pclk_i);
      extra = target - cycle - APB_LOCKED / 2;
      if (extra < 0) begin
        fail($sformatf("cycle %0d passed before the access could be placed", target));
        return;
      end
      if (extra < APB_LOCKED) begin
        apb_extra = extra;
        return;
      end
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(negedge clk_i);
  endtask

  // ------------------------------------------------------------------------------
  // Calibration
  // ------------------------------------------------------------------------------

  // Core cycles from the setup edge of an abort to its landing at the window,
  // from the tready release to the grant, and from the enable rise to the
  // grant of each path and mode
  int land_latency = -1;
  int release_latency = -1;
  int grant_latency [PATHS][MODES];

  task automatic calibrate_land();
    int setup;
    scenario = "abort of an idle path";
    watch(0);
    setup = cycle + 3 * APB_LOCKED;
    wait_setup_edge(setup);
    write(path_reg(0, REG_CONTROL), CONTROL_ABORT, EXPECT_OK, 1);
    if (land_cycle[0] < 0)
      fail("the abort of the idle path never reached the window");
    land_latency = land_cycle[0] - setup;
    watching[0] = 0;
    note($sformatf("an abort lands %0d core cycles after its setup edge", land_latency));
  endtask

  // ------------------------------------------------------------------------------
  // Trials
  // ------------------------------------------------------------------------------

  string mode_name [MODES] = '{"other path idle", "other path measuring", "other path sending"};
  string aborted_case [PATHS] = '{"sat_dev_last", "short"};
  string next_case    [PATHS] = '{"near_far", "sat_dev_last"};
  int    hits [PATHS][MODES][LAST_OFFSET - FIRST_OFFSET + 1];
  int    stopped_total = 0;
  int    sent_total = 0;
  int    shortest_abort = 1_000_000;

  function automatic string state_name(input logic [2:0] state);
    case (state)
      3'd0:    return "IDLE";
      3'd1:    return "FILL";
      3'd2:    return "RUN";
      3'd3:    return "DRAIN";
      3'd4:    return "STREAM";
      default: return "SEND";
    endcase
  endfunction

  function automatic string at(input int value, input int grant);
    if (value < 0)
      return "never";
    return $sformatf("G%s%0d", value >= grant ? "+" : "-", value >= grant ? value - grant : grant - value);
  endfunction

  // One measurement of the path, aborted offset cycles after its grant, or
  // run to its end when calibrating. Returns the offset that the design shows.
  task automatic trial(input int path, input int mode, input int offset, input bit calibrating, output int landed);
    int          other;
    int          count [PATHS];
    int          target;
    int          release_at;
    bit          granted;
    bit          committed;
    logic [31:0] status;
    logic [31:0] expected;
    string       trace;

    other = 1 - path;
    landed = LAST_OFFSET + 1;
    scenario = calibrating ? $sformatf("path %0d, %s, no abort", path, mode_name[mode])
                           : $sformatf("path %0d, %s, abort at the grant %s %0d", path, mode_name[mode],
                                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    sink.ready_mode = READY_ALWAYS;
    configure(path, aborted_case[path]);
    for (int p = 0; p < PATHS; p++)
      count[p] = sink.packets[p] + 1;

    // The other path measures a long case, or holds the port with the last
    // beat of its packet until the release
    if (mode == OTHER_MEASURING) begin
      configure(other, "phase_wrap");
      arm(other);
    end
    else if (mode == OTHER_SENDING) begin
      configure(other, "short");
      sink.ready_mode = READY_HOLD_LAST;
      arm(other);
      while (!(res_tvalid_o === 1'b1 && res_tid_o === 1'(other) && res_tlast_o === 1'b1))
        @(negedge clk_i);
    end

    watch(path);
    stale_watch[path]  = !calibrating;
    stale_cycle[path]  = -1;
    stale_window[path] = 11'(slot_case[path].window);
    stale_bursts[path] = 12'(slot_case[path].bursts);
    arm(path, calibrating);

    // A packet that the abort leaves to complete is held at its last beat,
    // so that an arm can be tried while the packet is still owed
    if (!calibrating && mode != OTHER_SENDING)
      sink.ready_mode = READY_HOLD_LAST;

    if (mode == OTHER_SENDING) begin
      while (window_state[path] != WINDOW_STREAM)
        @(negedge clk_i);
      wait_cycle(cycle + 20);
      if (calibrating)
        release_at = cycle + 8;
      else begin
        target = cycle + 3 * APB_LOCKED + land_latency;
        wait_setup_edge(target - land_latency);
        fork
          write(path_reg(path, REG_CONTROL), CONTROL_ABORT, EXPECT_OK, 1);
        join_none
        release_at = target - offset - release_latency;
      end

      // The sink reads its mode at each falling edge, so the mode is set
      // a quarter period after the falling edge before the release cycle
      wait_cycle(release_at - 1);
      #(period_ns / 4.0);
      sink.ready_mode = READY_ALWAYS;
      wait_packet(other, count[other]);
      if (!calibrating)
        sink.ready_mode = READY_HOLD_LAST;
    end
    else begin
      while (digitizer.rise_time[path] == 0.0)
        @(negedge clk_i);
      if (!calibrating) begin
        target = digitizer.rise_cycle[path] + grant_latency[path][mode] + offset;
        wait_setup_edge(target - land_latency);
        fork
          write(path_reg(path, REG_CONTROL), CONTROL_ABORT, EXPECT_OK, 1);
        join_none
      end
    end

    // Everything of the trial up to the packet's last beat has happened once
    // the abort has completed
    while (grant_cycle[path] < 0 && cycle < digitizer.arm_cycle[path] + 6000)
      @(negedge clk_i);
    wait_cycle(cycle + 60);
    wait (apb.requested == apb.served);
    wait_cycle(cycle + 60);

    if (mode == OTHER_SENDING)
      check_done(other);

    if (calibrating) begin
      if (mode == OTHER_SENDING)
        release_latency = grant_cycle[path] - release_at;
      else
        grant_latency[path][mode] = grant_cycle[path] - digitizer.rise_cycle[path];
      wait_packet(path, count[path]);
      check_done(path);
      note($sformatf("grant in cycle %0d, %0d cycles after the %s", grant_cycle[path],
                     mode == OTHER_SENDING ? release_latency : grant_latency[path][mode],
                     mode == OTHER_SENDING ? "release of the port" : "enable rise"));
    end
    else begin
      // An abort that lands before the window has asked for the port leaves
      // no grant, and its offset is taken from the schedule
      if (land_cycle[path] < 0)
        fail("the abort never reached the window");
      granted = grant_cycle[path] >= 0;
      if (!granted)
        grant_cycle[path] = target - offset;
      landed = land_cycle[path] - grant_cycle[path];
      committed = granted && landed >= 1;
      trace = $sformatf({"grant G in cycle %0d, seen by the window %s, abort landed %s in %s (%s), window in SEND %s, ",
                         "port sending %s, header offered %s, port free %s, abort completed %s"},
                        grant_cycle[path], at(seen_cycle[path], grant_cycle[path]), at(land_cycle[path], grant_cycle[path]),
                        state_name(land_state[path]), land_taken[path] ? "taken" : "not taken", at(send_cycle[path], grant_cycle[path]),
                        at(sending_cycle[path], grant_cycle[path]), at(header_cycle[path], grant_cycle[path]),
                        at(free_cycle[path], grant_cycle[path]), at(abort_end_cycle[path], grant_cycle[path]));
      note(trace);
      if (granted && landed >= FIRST_OFFSET && landed <= LAST_OFFSET)
        hits[path][mode][landed - FIRST_OFFSET]++;

      // The access ends two APB periods or more after the core took the
      // abort, so a committed header is always offered before it completes
      if (abort_end_cycle[path] < 0)
        fail($sformatf("completion of the abort not seen: %s", trace));
      else if (abort_end_cycle[path] - land_cycle[path] < 2 * APB_LOCKED)
        fail($sformatf("abort completed %0d core cycles after the core took it: %s",
                       abort_end_cycle[path] - land_cycle[path], trace));
      else if (abort_end_cycle[path] - land_cycle[path] < shortest_abort)
        shortest_abort = abort_end_cycle[path] - land_cycle[path];

      // Up to the grant's cycle the abort stops the path, the grant is
      // withdrawn and no header is offered
      if (!committed) begin
        stopped_total++;
        if (!land_taken[path])
          fail($sformatf("abort before the commit not taken: %s", trace));
        if (header_cycle[path] >= 0 || sending_cycle[path] >= 0)
          fail($sformatf("abort before the commit, but the port sent the packet: %s", trace));
        if (granted && (free_cycle[path] < 0 || free_cycle[path] > grant_cycle[path] + 8))
          fail($sformatf("abort before the commit, but the grant was not withdrawn: %s", trace));
        sink.forget(path);
        digitizer.stop(path, 0);
        read_status(path, status);
        if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0)
          fail($sformatf("path %0d: STATUS right after the abort is %08h", path, status));

        // The other fields may come from a snapshot up to the copy's age old
        #(COPY_AGE_NS);
        read_status(path, status);
        expected = {4'h0, 12'(slot_case[path].bursts), 11'h0, slot_flag[path], 4'h2};
        if (status !== expected)
          fail($sformatf("path %0d: STATUS after the abort is %08h, expected %08h", path, status, expected));
        read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
      end

      // From the cycle after the grant the packet is committed. The abort
      // is not taken, the header follows within 4 cycles, arms are refused
      // while the packet is owed, and done follows its last beat.
      else begin
        sent_total++;
        stale_watch[path] = 0;
        if (land_taken[path])
          fail($sformatf("abort after the commit taken: %s", trace));
        if (send_cycle[path] < 0)
          fail($sformatf("abort after the commit, but the window never sent: %s", trace));
        if (header_cycle[path] < 0 || header_cycle[path] > grant_cycle[path] + 5)
          fail($sformatf("abort after the commit, but no header within 4 cycles of the commit: %s", trace));
        if (sink.packets[path] >= count[path] || last_beat_cycle[path] >= 0)
          fail($sformatf("path %0d: packet ended before an arm could be tried, the sink did not hold it", path));
        write(path_reg(path, REG_CONTROL), CONTROL_ARM, EXPECT_ERROR);
        read_status(path, status);
        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0)
          fail($sformatf("path %0d: STATUS while the packet is owed is %08h", path, status));
        if (last_beat_cycle[path] >= 0)
          fail($sformatf("path %0d: last beat taken before the refused arm had completed", path));
        sink.ready_mode = READY_ALWAYS;
        wait_packet(path, count[path]);
        wait_cycle(cycle + 8);
        if (last_beat_cycle[path] < 0 || done_cycle[path] <= last_beat_cycle[path] || done_cycle[path] > last_beat_cycle[path] + 4)
          fail($sformatf("path %0d: last beat transferred at the edge of cycle %0d, done set in cycle %0d",
                         path, last_beat_cycle[path], done_cycle[path]));
        check_done(path);
      end
    end
    watching[path] = 0;
    sink.ready_mode = READY_ALWAYS;

    if (mode == OTHER_MEASURING) begin
      wait_packet(other, count[other]);
      check_done(other);
    end

    // The next arm takes a case with the other flag, and its packet must
    // be its own
    if (!calibrating) begin
      count[path] = sink.packets[path] + 1;
      configure(path, next_case[path]);
      arm(path);
      wait_packet(path, count[path]);
      check_done(path);
      if (stale_watch[path] && stale_cycle[path] >= 0)
        fail($sformatf("path %0d: header of the aborted measurement offered in cycle %0d", path, stale_cycle[path]));
      stale_watch[path] = 0;
    end
  endtask

  // ------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------

  initial begin
    int landed;
    int offset;

    test = "grant_abort";
    fork
      begin
        #(400_000.0);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    for (int p = 0; p < PATHS; p++)
      watching[p] = 0;
    foreach (hits[p, m, o])
      hits[p][m][o] = 0;

    #(RESET_NS + 20.0);
    @(negedge clk_i);
    #(period_ns / 4.0);
    rst_ni = 1'b1;
    apb_presetn_i = 1'b1;
    repeat (8)
      @(posedge apb_pclk_i);
    digitizer.checking = 1;
    sink.checking = 1;

    calibrate_land();
    for (int path = 0; path < PATHS; path++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        trial(path, mode, 0, 1, landed);

        // A trial that lands off its offset is repeated with the difference
        // taken off the schedule
        for (int target = FIRST_OFFSET; target <= LAST_OFFSET; target++) begin
          offset = target;
          for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
            trial(path, mode, offset, 0, landed);
            if (landed == target || landed > LAST_OFFSET || landed < target - 3 || landed > target + 3)
              break;
            offset += target - landed;
          end
        end
      end
    end

    // Every offset must have been hit for each path and mode
    scenario = "summary";
    for (int path = 0; path < PATHS; path++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        string line;
        line = "";
        for (int o = FIRST_OFFSET; o <= LAST_OFFSET; o++) begin
          line = {line, $sformatf(" %0d:%0d", o, hits[path][mode][o - FIRST_OFFSET])};
          if (hits[path][mode][o - FIRST_OFFSET] == 0)
            fail($sformatf("path %0d, %s: no abort landed at the grant %s %0d", path, mode_name[mode],
                           o < 0 ? "-" : "+", o < 0 ? -o : o));
        end
        note($sformatf("path %0d, %s: aborts by offset from the grant%s", path, mode_name[mode], line));
      end
    end
    note($sformatf("%0d aborts stopped their path, %0d left the packet to complete; gate held closed %0d and %0d edges",
                   stopped_total, sent_total, psa_gate_pkg::checked[0], psa_gate_pkg::checked[1]));
    note($sformatf("an abort completed %0d core cycles or more after the core took it", shortest_abort));

    repeat (200)
      @(negedge clk_i);
    $display("FIGURE cycles %0d", cycle);
    wait (printed == errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL %0d errors", errors);
    $fatal(1, "%0d errors", errors);
  end

endmodule
