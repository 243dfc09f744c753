// ------------------------------------------------------------------------------
// pomelo_psa_tb.sv : self-checking top-level testbench of pomelo_psa
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module pomelo_psa_tb;

  import psa_tb_pkg::*;

  // ------------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------------

  real  period_ns = 0.714;
  real  apb_half_ns = APB_PERIOD_NS / 2.0;
  real  apb_stretch_ns = 0.0;
  logic clk_i = 1'b0;
  logic apb_pclk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic apb_presetn_i = 1'b0;
  int   cycle = 0;
  bit   clocks_on = 0;

  initial begin
    real apb_phase_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    wait (clocks_on);
    apb_phase_ns = 0.1 + real'($urandom % 9800) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk_i = ~clk_i;
      begin
        #(apb_phase_ns);
        forever begin
          #(apb_half_ns);
          apb_pclk_i = 1'b1;
          #(apb_half_ns + apb_stretch_ns);
          apb_stretch_ns = 0.0;
          apb_pclk_i = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk_i)
    cycle <= cycle + 1;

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
  logic        scan_en_i = 1'b0;
  logic [15:0] scan_in_i = '0;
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
    .scan_en_i     (scan_en_i),
    .scan_in_i     (scan_in_i),
    .scan_out_o    (scan_out_o)
  );

  // ------------------------------------------------------------------------------
  // Bench units
  // ------------------------------------------------------------------------------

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

  // Scan inputs carry noise, which must have no effect outside shift
  always @(negedge clk_i)
    scan_in_i <= 16'($urandom);

  // ------------------------------------------------------------------------------
  // Failure reports
  // ------------------------------------------------------------------------------

  localparam int ERROR_LIMIT = 8;

  int printed = 0;

  // Failure exit
  function automatic void stop_now(string message);
    while (reports.size() > 0)
      $display("%s", reports.pop_front());
    $display("BENCH FAIL [%s/%s] %s", test, scenario, message);
    $fatal(1, "%s", message);
  endfunction

  initial begin
    forever begin
      wait (printed != errors);
      while (reports.size() > 0) begin
        $display("%s", reports.pop_front());
        printed++;
      end
      if (printed >= ERROR_LIMIT) begin
        $display("BENCH FAIL %0d errors, stopping", printed);
        $fatal(1, "bench stopped after %0d errors", printed);
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Output monitors
  // ------------------------------------------------------------------------------

  // Reset edge counts
  int      core_reset_edges = 0;
  int      apb_reset_edges  = 0;
  bit      outputs_known    = 0;
  realtime last_apb_rise    = 0.0;

  always @(posedge clk_i)
    core_reset_edges <= rst_ni ? 0 : core_reset_edges + 1;

  always @(posedge apb_pclk_i) begin
    apb_reset_edges <= apb_presetn_i ? 0 : apb_reset_edges + 1;
    last_apb_rise = $realtime;
  end

  // Outputs from reset edge 4 on
  always @(negedge clk_i) begin
    if (!rst_ni && core_reset_edges >= RESET_EDGE) begin
      if (res_tvalid_o !== 1'b0)
        fail($sformatf("res_tvalid_o is %b at edge %0d of a core reset", res_tvalid_o, core_reset_edges));
      if (dig_trig_en_o !== 4'b0)
        fail($sformatf("dig_trig_en_o is %b at edge %0d of a core reset", dig_trig_en_o, core_reset_edges));
    end
    if (outputs_known) begin
      if ($isunknown({res_tvalid_o, dig_trig_en_o}))
        fail($sformatf("core control output unknown: valid %b enable %b", res_tvalid_o, dig_trig_en_o));
      if (scan_out_o !== 16'b0)
        fail($sformatf("scan_out_o is %h outside shift", scan_out_o));
    end
  end

  always @(negedge apb_pclk_i) begin
    if (!apb_presetn_i && apb_reset_edges >= RESET_EDGE && {apb_pready_o, apb_pslverr_o} !== 2'b00)
      fail($sformatf("apb_pready_o %b, apb_pslverr_o %b at edge %0d of an APB reset",
                     apb_pready_o, apb_pslverr_o, apb_reset_edges));
    if (outputs_known && $isunknown({apb_pready_o, apb_pslverr_o}))
      fail($sformatf("APB control output unknown: ready %b error %b", apb_pready_o, apb_pslverr_o));
  end

  // ------------------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------------------

  // Idle kinds
  typedef enum int {
    IDLE_ANY,      // busy 0, done as it was
    IDLE_STOPPED,  // busy 0 and done 0, counts kept
    IDLE_CLEARED   // all status 0, as after a core reset
  } idle_t;

  // Steps and runs are static methods of one class, so that every call is
  // compiled once and not copied into each caller.
  class steps;

    static realtime     arm_setup_time [PATHS];
    static realtime     arm_done_time  [PATHS];
    static logic [31:0] status_scratch;

    // ------------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------------

    static function automatic logic [11:0] path_reg(int path, logic [11:0] offset);
      return PATH_BASE + PATH_STRIDE * 12'(path) + offset;
    endfunction

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                                    input expect_t expected, output outcome_t outcome,
                                    input bit immediate = 0);
      logic [31:0] unused;
      apb.access(1'b1, addr, data, expected, '0, '0, immediate, unused, outcome);
    endtask

    static task automatic reg_read(input logic [11:0] addr, input expect_t expected,
                                   output logic [31:0] data, output outcome_t outcome,
                                   input bit immediate = 0);
      apb.access(1'b0, addr, '0, expected, '0, '0, immediate, data, outcome);
      judge_status(addr, data, outcome);
    endtask

    static task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      outcome_t    outcome;
      apb.access(1'b1, addr, data, EXPECT_OK, '0, '0, 1'b0, unused, outcome);
    endtask

    static task automatic write_error(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      outcome_t    outcome;
      apb.access(1'b1, addr, data, EXPECT_ERROR, '0, '0, 1'b0, unused, outcome);
    endtask

    static task automatic check_read(input logic [11:0] addr, input logic [31:0] expected,
                                     input logic [31:0] mask = 32'hFFFF_FFFF,
                                     input expect_t response = EXPECT_OK);
      logic [31:0] data;
      outcome_t    outcome;
      apb.access(1'b0, addr, '0, response, expected, mask, 1'b0, data, outcome);
      judge_status(addr, data, outcome);
    endtask

    // A refused STATUS read is allowed only with the core-in-reset value
    static task automatic read_status(input int path, output logic [31:0] status);
      outcome_t outcome;
      reg_read(path_reg(path, REG_STATUS), EXPECT_ANY, status, outcome);
      if (outcome == DONE_ERROR && status !== 32'h8)
        fail($sformatf("path %0d: STATUS read refused with %08h", path, status));
    endtask

    // ------------------------------------------------------------------------------
    // Saturation flag
    // ------------------------------------------------------------------------------

    // Every completed STATUS read is held to the flag expected for its path.
    // A fixed value holds for reads set up from flag_from on.
    static flag_t   flag_mode [PATHS];
    static realtime flag_from [PATHS];
    static int      flag_reads = 0;
    static int      header_reads = 0;

    // Start of the port cycle that carries a line of the running case
    static function automatic realtime line_time(input int path, input int line);
      return digitizer.rise_time[path] - period_ns / 2.0 + real'(line - FILL) * period_ns;
    endfunction

    static function automatic realtime flag_snapshot_time(input int path);
      return line_time(path, slot_flag_point[path]) + real'(FLAG_CYCLES) * period_ns;
    endfunction

    static function automatic void flag_fix(input int path, input flag_t mode, input realtime from);
      flag_mode[path] = mode;
      flag_from[path] = from;
    endfunction

    // No read can see a saturation before its samples have reached the port
    static function automatic flag_t flag_tracked(input int path, input realtime setup, input realtime done);
      if (!slot_flag[path] || digitizer.rise_time[path] == 0.0)
        return FLAG_ZERO;
      if (done < line_time(path, slot_flag_early[path]))
        return FLAG_ZERO;
      if (setup >= flag_snapshot_time(path) + COPY_AGE_NS)
        return FLAG_ONE;
      return FLAG_OPEN;
    endfunction

    // An abort or APB reset that the core takes between start and stop
    // freezes the flag of a running measurement
    static function automatic void flag_stop(input int path, input realtime start, input realtime stop);
      realtime shown;
      if (flag_mode[path] != FLAG_TRACK)
        return;
      if (!slot_flag[path] || digitizer.rise_time[path] == 0.0 || stop < line_time(path, slot_flag_early[path]))
        flag_fix(path, FLAG_ZERO, stop);
      else if (start >= flag_snapshot_time(path)) begin
        shown = flag_snapshot_time(path) + COPY_AGE_NS;
        flag_fix(path, FLAG_ONE, shown > stop ? shown : stop);
      end
      else
        flag_fix(path, FLAG_OPEN, stop);
    endfunction

    static function automatic void judge_status(input logic [11:0] addr, input logic [31:0] status,
                                                input outcome_t outcome);
      int    path;
      flag_t expected;
      if (addr < PATH_BASE || addr >= PATH_BASE + PATH_STRIDE * PATHS || addr[5:2] != REG_STATUS[5:2]
          || outcome != DONE_OK)
        return;
      path = int'((addr - PATH_BASE) / PATH_STRIDE);
      if ((status & STATUS_UNUSED) !== 32'h0)
        fail($sformatf("path %0d: STATUS %08h has unused bits set", path, status));
      expected = flag_mode[path];
      if (expected == FLAG_TRACK && status[STATUS_DONE] === 1'b1)
        expected = slot_flag[path] ? FLAG_ONE : FLAG_ZERO;
      else if (expected == FLAG_TRACK)
        expected = flag_tracked(path, apb.setup_time, apb.done_time);
      else if (apb.setup_time < flag_from[path])
        expected = FLAG_OPEN;
      if ((expected == FLAG_ZERO && status[STATUS_SATURATED] !== 1'b0)
          || (expected == FLAG_ONE && status[STATUS_SATURATED] !== 1'b1))
        fail($sformatf("path %0d: STATUS %08h, saturated %0d expected (case %s, read set up at %0.1f ns)",
                       path, status, expected == FLAG_ONE, slot_case[path].name, apb.setup_time));
      if (expected != FLAG_OPEN)
        flag_reads++;
    endfunction

    // ------------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------------

    static task automatic wait_cycles(input int count);
      repeat (count)
        @(negedge clk_i);
    endtask

    static task automatic wait_packet(input int path, input int count, input int timeout);
      int start;
      start = cycle;
      while (sink.packets[path] < count) begin
        @(negedge clk_i);
        if (cycle - start > timeout) begin
          fail($sformatf("path %0d: packet of case %s not complete after %0d cycles (at beat %0d)",
                         path, slot_case[path].name, timeout, sink.beat[path]));
          sink.forget(path);
          return;
        end
      end
    endtask

    static task automatic wait_accepted(input int path, input int count, input int timeout);
      int start;
      start = cycle;
      while (digitizer.accepted[path] < count) begin
        @(negedge clk_i);
        if (cycle - start > timeout) begin
          fail($sformatf("path %0d: %0d triggers not accepted after %0d cycles", path, count, timeout));
          return;
        end
      end
    endtask

    static task automatic wait_beats(input int path, input int count, input int timeout);
      int start;
      start = cycle;
      while (sink.beat[path] < count) begin
        @(negedge clk_i);
        if (cycle - start > timeout) begin
          fail($sformatf("path %0d: beat %0d not reached after %0d cycles", path, count, timeout));
          return;
        end
      end
    endtask

    // Beat offered by a path
    static task automatic wait_offer(input int path, input bit last, input int timeout);
      int start;
      start = cycle;
      while (!(res_tvalid_o === 1'b1 && res_tid_o === 1'(path) && (!last || res_tlast_o === 1'b1))) begin
        @(negedge clk_i);
        if (cycle - start > timeout) begin
          fail($sformatf("path %0d: no beat offered after %0d cycles", path, timeout));
          return;
        end
      end
    endtask

    static task automatic poll_status(input int path, input int bit_index, input bit value, input int reads,
                                      output logic [31:0] status);
      for (int i = 0; i < reads; i++) begin
        read_status(path, status);
        if (status[bit_index] === value)
          return;
      end
      fail($sformatf("path %0d: STATUS bit %0d not %b after %0d reads (%08h)", path, bit_index, value, reads, status));
    endtask

    // ------------------------------------------------------------------------------
    // Measurement steps
    // ------------------------------------------------------------------------------

    static task automatic load(input int path, input string name);
      if (!load_case(path, name))
        stop_now($sformatf("case %s can't be loaded", name));
    endtask

    static task automatic configure(input int path);
      write_ok(path_reg(path, REG_CHANNEL), 32'(digitizer.channel[path]));
      write_ok(path_reg(path, REG_TUNING), slot_case[path].tuning);
      write_ok(path_reg(path, REG_WINDOW), 32'(slot_case[path].window));
      write_ok(path_reg(path, REG_BURSTS), 32'(slot_case[path].bursts));
    endtask

    // The transfer starts one APB cycle after the channel goes to zeros, so
    // that the time from there to the enable varies little between arms.
    // After a saturated measurement the first reads span the arrival of any
    // snapshot that the core took before it accepted the arm.
    static task automatic arm(input int path, input bit check_first_status = 1);
      logic [31:0] status;
      outcome_t    outcome;
      int          reads;
      reads = flag_mode[path] == FLAG_ONE ? 8 : 1;
      @(negedge apb_pclk_i);
      digitizer.start(path);
      sink.expect_packet(path);
      reg_write(path_reg(path, REG_CONTROL), CONTROL_ARM, EXPECT_OK, outcome);
      arm_setup_time[path] = apb.setup_time;
      arm_done_time[path] = apb.done_time;
      if (outcome != DONE_OK) begin
        digitizer.stop(path, 0);
        sink.forget(path);
        return;
      end
      flag_mode[path] = FLAG_TRACK;
      if (apb.done_time - apb.setup_time > (COMMAND_APB_CYCLES + 0.5) * APB_PERIOD_NS)
        fail($sformatf("path %0d: arm took %0.1f ns", path, apb.done_time - apb.setup_time));
      if (check_first_status) begin
        read_status(path, status);
        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0
            || status[STATUS_SATURATED] !== 1'b0)
          fail($sformatf("path %0d: first STATUS after an accepted arm is %08h (busy 1, done 0, saturated 0 expected)",
                         path, status));
        for (int i = 1; i < reads; i++)
          read_status(path, status);
      end
    endtask

    // Done, counts and enable timing
    static task automatic check_done(input int path);
      logic [31:0] status;
      realtime     enable_start;
      poll_status(path, STATUS_DONE, 1'b1, 40, status);
      if (status !== {4'h0, 12'(slot_case[path].bursts), 11'h0, slot_flag[path], 4'h6})
        fail($sformatf("path %0d: STATUS after done is %08h, expected busy 0, reference done 1, saturated %0d, %0d bursts",
                       path, status, slot_flag[path], slot_case[path].bursts));
      flag_fix(path, slot_flag[path] ? FLAG_ONE : FLAG_ZERO, $realtime);
      check_header_flag(path, status);
      check_read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
      if (digitizer.accepted[path] != slot_case[path].bursts + 1
          || digitizer.missed[path] != slot_case[path].missed + slot_added[path])
        fail($sformatf("path %0d: by the trigger rules case %s gives %0d accepted and %0d missed triggers, the case says %0d and %0d",
                       path, slot_case[path].name, digitizer.accepted[path], digitizer.missed[path] - slot_added[path],
                       slot_case[path].bursts + 1, slot_case[path].missed));

      // Cycle e starts half a period before the falling edge that saw it
      enable_start = digitizer.rise_time[path] - period_ns / 2.0;
      if (enable_start - FILL * period_ns < arm_setup_time[path] - APB_PERIOD_NS / 2.0)
        fail($sformatf("path %0d: line 0 at %0.3f ns, before the arm's setup phase", path, enable_start - FILL * period_ns));
      if (enable_start > arm_done_time[path] + (ENABLE_AFTER_ARM + 1) * period_ns)
        fail($sformatf("path %0d: enable rose %0.3f ns after the arm completed", path, enable_start - arm_done_time[path]));
      digitizer.stop(path, 0);
    endtask

    // The header of the measurement that a STATUS read with done 1 shows
    // must carry the same saturation flag
    static function automatic void check_header_flag(input int path, input logic [31:0] status);
      if (status[STATUS_DONE] !== 1'b1)
        return;
      if (sink.header_time[path] < arm_done_time[path])
        fail($sformatf("path %0d: STATUS shows done (%08h) but no header was taken since the arm", path, status));
      else if (sink.header_data[path][HEADER_SATURATED] !== status[STATUS_SATURATED])
        fail($sformatf("path %0d: header %016h has saturated %b, STATUS %08h of the same measurement %b",
                       path, sink.header_data[path], sink.header_data[path][HEADER_SATURATED], status,
                       status[STATUS_SATURATED]));
      else
        header_reads++;
    endfunction

    // Cycle budget of a case
    static function automatic int case_timeout(input int path);
      return 4000 + 2 * slot_case[path].lines + 40 * slot_case[path].beats;
    endfunction

    // One case on each path
    static task automatic run_pair(input bit path1_first = 0, input bit configure_first = 1);
      int first;
      int count [PATHS];
      first = path1_first ? 1 : 0;
      for (int p = 0; p < PATHS; p++)
        count[p] = sink.packets[p] + 1;
      if (configure_first) begin
        configure(first);
        configure(1 - first);
      end
      arm(first);
      arm(1 - first);
      wait_packet(0, count[0], case_timeout(0));
      wait_packet(1, count[1], case_timeout(1));
      check_done(0);
      check_done(1);
    endtask

    static task automatic run_one(input int path, input bit configure_first = 1);
      int count;
      count = sink.packets[path] + 1;
      if (configure_first)
        configure(path);
      arm(path);
      wait_packet(path, count, case_timeout(path));
      check_done(path);
    endtask

    // ------------------------------------------------------------------------------
    // Reset steps
    // ------------------------------------------------------------------------------

    // Reset pins change in the low phase of the core clock and away from any
    // rising APB edge, so that the edge count of each domain is exact
    static task automatic quiet_point();
      forever begin
        @(negedge clk_i);
        #(period_ns / 4.0);
        if ($realtime - last_apb_rise > 0.2 && last_apb_rise + APB_PERIOD_NS - $realtime > 0.2)
          break;
      end
    endtask

    // A core reset ends every measurement that the bench plays, from edge 4
    // on. With align set, the pins rise just after a falling APB edge, so
    // that an immediate transfer falls in the first APB cycle after the reset.
    static task automatic pulse_reset(input bit core, input bit apb_side, input real length_ns = RESET_NS,
                                      input bit align = 0);
      quiet_point();
      for (int p = 0; p < PATHS; p++) begin
        if (apb_side)
          flag_stop(p, $realtime, $realtime + CROSS_RESET_NS);
        if (core)
          flag_fix(p, FLAG_ZERO, 1.0e18);
      end
      if (core) begin
        sink.reset_begin();
        for (int p = 0; p < PATHS; p++)
          if (digitizer.measuring(p))
            digitizer.stop(p, RESET_EDGE);
        rst_ni = 1'b0;
      end
      if (apb_side)
        apb_presetn_i = 1'b0;
      #(length_ns);
      if (align) begin
        @(negedge apb_pclk_i);
        quiet_point();
      end
      if (core)
        rst_ni = 1'b1;
      if (apb_side)
        apb_presetn_i = 1'b1;
      if (core) begin
        sink.reset_end();
        for (int p = 0; p < PATHS; p++)
          flag_from[p] = $realtime;
      end
    endtask

    // Idle after a stop
    static task automatic expect_idle(input int path, input idle_t kind);
      logic [31:0] status;
      poll_status(path, STATUS_IN_RESET, 1'b0, 40, status);
      poll_status(path, STATUS_BUSY, 1'b0, 200, status);
      if (kind != IDLE_ANY && status[STATUS_DONE] !== 1'b0)
        fail($sformatf("path %0d: STATUS after a stopped measurement is %08h", path, status));
      if (kind == IDLE_CLEARED) begin
        if (status !== 32'h0)
          fail($sformatf("path %0d: STATUS after a core reset is %08h", path, status));
        check_read(path_reg(path, REG_MISSED), 32'h0);
      end
      digitizer.stop(path, 0);
    endtask

    // ------------------------------------------------------------------------------
    // Workload
    // ------------------------------------------------------------------------------

    // Measured points per cycle
    static function automatic real path_rate(input int path);
      int span;
      span = digitizer.last_trigger[path] + slot_case[path].window - digitizer.measured_trigger[path];
      return real'(slot_case[path].bursts * slot_case[path].window) / real'(span);
    endfunction

    // The swapped run moves both paths to channels 3 and 2, exchanges the
    // cases, arms path 1 first and adds random back-pressure and denser noise
    static task automatic run_workload(input bit swapped);
      real rate;
      real lowest;
      if (swapped) begin
        scenario = "workload, swapped channels";
        digitizer.channel[0] = 3;
        digitizer.channel[1] = 2;
        digitizer.noise_trigger = 2;
        digitizer.add_missed[0] = 1;
        digitizer.add_missed[1] = 1;
        sink.ready_mode = READY_RANDOM;
        sink.ready_percent = 75;
        load(0, "workload_p1");
        load(1, "workload_p0");
      end
      else begin
        scenario = "workload";
        load(0, "workload_p0");
        load(1, "workload_p1");
      end
      run_pair(swapped);

      // Only triggers that the design confirmed count: none missed in the
      // header, and every result exact
      lowest = 1.0e9;
      for (int p = 0; p < PATHS; p++) begin
        if (!swapped && (digitizer.missed[p] != 0 || slot_case[p].missed != 0))
          fail($sformatf("path %0d: the workload has missed triggers", p));
        rate = path_rate(p);
        note($sformatf("path %0d: %0d measured points at %0.4f per cycle", p,
                       slot_case[p].bursts * slot_case[p].window, rate));
        if (rate < lowest)
          lowest = rate;
      end
      // Span with both paths measuring
      if (!swapped && errors == 0) begin
        $display("FIGURE points_per_cycle %0.3f", lowest);
        $display("FIGURE workload_start_ns %0.1f", digitizer.measured_time[0] > digitizer.measured_time[1]
                                                   ? digitizer.measured_time[0] : digitizer.measured_time[1]);
        $display("FIGURE workload_end_ns %0.1f", digitizer.last_time[0] < digitizer.last_time[1]
                                                 ? digitizer.last_time[0] : digitizer.last_time[1]);
      end
    endtask

    // ------------------------------------------------------------------------------
    // Window lengths and gaps
    // ------------------------------------------------------------------------------

    // Each case on both paths
    static task automatic run_windows();
      string names [7];
      names = '{"w8_gap3", "w8_gap4", "w11_b2b", "w12_b2b", "w13_b2b", "w9", "w10"};
      sink.ready_mode = READY_RANDOM;
      sink.ready_percent = 60;
      for (int r = 0; r < 7; r++) begin
        load(0, names[r]);
        load(1, names[(r + 3) % 7]);
        scenario = $sformatf("%s on path 0, %s on path 1", names[r], names[(r + 3) % 7]);
        run_pair(r % 2 == 1);
      end
    endtask

    // ------------------------------------------------------------------------------
    // Long windows, one burst, phase wrap
    // ------------------------------------------------------------------------------

    static task automatic run_long();
      scenario = "w1024 and phase_wrap";
      load(0, "w1024");
      load(1, "phase_wrap");
      run_pair(0);

      scenario = "n1 and w1024";
      sink.ready_mode = READY_RANDOM;
      sink.ready_percent = 80;
      load(0, "n1");
      load(1, "w1024");
      run_pair(1);

      scenario = "phase_wrap and n1";
      load(0, "phase_wrap");
      load(1, "n1");
      run_pair(0);
    endtask

    // ------------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------------

    // A trigger in every free cycle of every window drives MISSED into its
    // upper bits
    static task automatic run_saturation();
      scenario = "n4095_sat on both paths, triggers in every window";
      load(0, "n4095_sat");
      load(1, "n4095_sat");
      for (int p = 0; p < PATHS; p++)
        digitizer.add_missed[p] = 1;
      run_pair(0);
      note($sformatf("%0d and %0d triggers missed", digitizer.missed[0], digitizer.missed[1]));
      for (int p = 0; p < PATHS; p++)
        digitizer.add_missed[p] = 0;
      run_flag_cases();
      run_header_pairs();

      // Both flag values must have been checked in headers of both paths
      for (int p = 0; p < PATHS; p++) begin
        note($sformatf("path %0d: %0d headers with saturated 0, %0d with 1", p, sink.flagged[p][0], sink.flagged[p][1]));
        if (sink.flagged[p][0] == 0 || sink.flagged[p][1] == 0)
          fail($sformatf("path %0d: headers of only one flag value were checked", p));
      end
      note($sformatf("%0d headers compared with the STATUS read that showed done", header_reads));
    endtask

    // Both packets wait for the port, and the second header follows the
    // first packet's last beat with the other flag. Round r puts the
    // saturating case on path r % 2 and arms path r / 2 first, so that each
    // path is served first and second with each flag.
    static task automatic run_header_pairs();
      int first;
      int sent;
      int gap;
      bit first_flag [2];
      first_flag = '{0, 0};
      for (int round = 0; round < 4; round++) begin
        scenario = $sformatf("sat_dev_last on path %0d, near_far on path %0d, back to back, path %0d armed first",
                             round % 2, 1 - round % 2, round / 2);
        load(round % 2, "sat_dev_last");
        load(1 - round % 2, "near_far");
        first = sink.order.size();
        sink.ready_mode = READY_HOLD;
        fork
          run_pair(round / 2 == 1);
          begin
            wait (finished[0] && finished[1]);
            wait_cycles(50);
            sink.ready_mode = READY_ALWAYS;
          end
        join
        if (sink.order.size() != first + 2 || sink.order[first] == sink.order[first + 1]) begin
          fail("the held pair did not give one packet of each path");
          continue;
        end
        sent = sink.order[first];
        gap = int'((sink.header_time[1 - sent] - sink.end_time[sent]) / period_ns);
        if (gap > FOLLOW_CYCLES)
          fail($sformatf("second header taken %0d cycles after the first packet's last beat", gap));
        if (sink.header_data[0][HEADER_SATURATED] === sink.header_data[1][HEADER_SATURATED])
          fail($sformatf("both headers of the pair have saturated %b", sink.header_data[0][HEADER_SATURATED]));
        first_flag[sink.header_data[sent][HEADER_SATURATED]] = 1;
        note($sformatf("path %0d first with saturated %b, second header %0d cycles after its last beat", sent,
                       sink.header_data[sent][HEADER_SATURATED], gap));
      end
      if (!first_flag[0] || !first_flag[1])
        fail("the pairs did not send both flag values first");
    endtask

    // Reads that end before the first saturating sample reaches the port
    // show 0, and a read set up at the bound of the first saturating point
    // shows 1 while the path still measures
    static task automatic wait_flag_bound(input int path);
      logic [31:0] status;
      realtime     bound;
      int          early_reads;
      int          start;
      start = cycle;
      while (digitizer.rise_time[path] == 0.0) begin
        @(negedge clk_i);
        if (cycle - start > 4000) begin
          fail($sformatf("path %0d: no enable for case %s", path, slot_case[path].name));
          return;
        end
      end
      early_reads = 0;
      while ($realtime + 3.0 * APB_PERIOD_NS < line_time(path, slot_flag_early[path])) begin
        read_status(path, status);
        early_reads++;
      end
      bound = flag_snapshot_time(path) + COPY_AGE_NS;
      while ($realtime < bound)
        @(negedge clk_i);
      read_status(path, status);
      if (apb.setup_time < bound || status[STATUS_SATURATED] !== 1'b1 || status[STATUS_BUSY] !== 1'b1)
        fail($sformatf("path %0d: read set up %0.1f ns after the flag bound shows %08h (busy 1, saturated 1 expected)",
                       path, apb.setup_time - bound, status));
      note($sformatf("path %0d: %0d reads before the first saturating sample, flag read %0.1f ns after its bound",
                     path, early_reads, apb.setup_time - bound));
    endtask

    // Each wired rescale past both ends of its field, the ends reached
    // without the clamp, and halfband saturation outside the windows. Each
    // path runs every case, and a clean case follows one that saturates in
    // its last point.
    static task automatic run_flag_cases();
      string first  [8];
      string second [8];
      int    count;
      first  = '{"sat_hb_ip", "sat_dev_p", "large_steady", "sat_hb_qp", "near_hb", "sat_far_p", "near_dev", "sat_dev_last"};
      second = '{"sat_hb_in", "near_far", "sat_far_n", "unread_hb", "sat_dev_n", "near_hb_q", "sat_hb_qn", "n1"};
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 8; i++) begin
          load(round, first[i]);
          load(1 - round, second[i]);
          scenario = $sformatf("%s on path %0d, %s on path %0d", first[i], round, second[i], 1 - round);
          run_pair(i % 2 == 1);
        end
      end

      for (int p = 0; p < PATHS; p++) begin
        scenario = $sformatf("flag bound on path %0d", p);
        load(p, "sat_bound");
        count = sink.packets[p] + 1;
        configure(p);
        arm(p);
        wait_flag_bound(p);
        wait_packet(p, count, case_timeout(p));
        check_done(p);
      end
      note($sformatf("%0d STATUS reads held to a known flag", flag_reads));
    endtask

    // ------------------------------------------------------------------------------
    // Triggers
    // ------------------------------------------------------------------------------

    // A trigger is held from the arm write through the fill, on one path and
    // then on the other. The second round also drives noise on both channels
    // after the arm write, up to a margin before line 0 that the first round
    // measured.
    static task automatic run_triggers();
      int noise;
      scenario = "trig_miss, trigger held through the fill on path 1";
      load(0, "trig_miss");
      load(1, "trig_miss");
      digitizer.hold_trigger[1] = 1;
      run_pair(0);

      scenario = "trig_miss, trigger held on path 0, noise before line 0";
      digitizer.hold_trigger[0] = 1;
      digitizer.hold_trigger[1] = 0;
      noise = digitizer.fill_latency_min - FILL - 6;
      if (noise < 0)
        noise = 0;
      for (int p = 0; p < PATHS; p++)
        digitizer.noise_cycles[p] = noise;
      note($sformatf("arm to enable %0d to %0d cycles, noise for %0d", digitizer.fill_latency_min,
                     digitizer.fill_latency_max, noise));
      run_pair(1, 0);
      digitizer.hold_trigger[0] = 0;
      for (int p = 0; p < PATHS; p++)
        digitizer.noise_cycles[p] = 0;
    endtask

    // ------------------------------------------------------------------------------
    // Abort and early arm
    // ------------------------------------------------------------------------------

    // Abort that stops a path
    static task automatic abort_path(input int path, input logic [31:0] control = CONTROL_ABORT);
      logic [31:0] status;
      digitizer.quiet(path);
      sink.forget(path);
      write_ok(path_reg(path, REG_CONTROL), control);
      flag_stop(path, apb.setup_time, apb.done_time);
      digitizer.stop(path, 0);
      read_status(path, status);
      if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0)
        fail($sformatf("path %0d: STATUS right after an abort is %08h", path, status));
    endtask

    // Measurements that an abort or reset interrupts run phase_wrap, whose
    // bursts last far longer than a command takes to cross
    static task automatic run_abort();
      int count;
      load(0, "phase_wrap");
      load(1, "short");
      configure(0);
      configure(1);

      // Path 1 runs on
      scenario = "abort mid-burst";
      count = sink.packets[1] + 1;
      arm(0);
      arm(1);
      wait_accepted(0, 3, 2000);
      abort_path(0);
      wait_packet(1, count, case_timeout(1));
      check_done(1);
      expect_idle(0, IDLE_STOPPED);

      scenario = "re-arm after abort";
      run_one(0, 0);

      scenario = "abort while idle";
      write_ok(path_reg(0, REG_CONTROL), CONTROL_ABORT);
      check_read(path_reg(0, REG_STATUS), {4'h0, 12'(slot_case[0].bursts), 16'h0006});

      scenario = "abort with both bits right after the arm";
      load(1, "phase_wrap");
      configure(1);
      arm(1, 0);
      abort_path(1, CONTROL_ARM | CONTROL_ABORT);
      wait_cycles(300);

      // The reference of w1024 lasts 1,024 cycles, so the abort lands in it
      // and reference done stays 0
      scenario = "abort in the reference burst";
      load(1, "w1024");
      configure(1);
      arm(1);
      wait_accepted(1, 1, 2000);
      abort_path(1);
      check_read(path_reg(1, REG_STATUS), 32'h0);
      wait_cycles(300);

      scenario = "arm while measuring";
      count = sink.packets[0] + 1;
      arm(0);
      wait_accepted(0, 2, 2000);
      write_error(path_reg(0, REG_CONTROL), CONTROL_ARM);
      check_read(path_reg(0, REG_STATUS), 32'h1, 32'h5);
      wait_packet(0, count, case_timeout(0));
      check_done(0);

      // Abort after the header
      for (int p = 0; p < PATHS; p++) begin
        scenario = $sformatf("arm and abort while path %0d streams", p);
        load(p, "short");
        configure(p);
        count = sink.packets[p] + 1;
        sink.ready_mode = READY_HOLD;
        arm(p);
        wait_offer(p, 0, case_timeout(p));
        write_error(path_reg(p, REG_CONTROL), CONTROL_ARM);
        write_ok(path_reg(p, REG_CONTROL), CONTROL_ABORT);
        check_read(path_reg(p, REG_STATUS), 32'h1, 32'h5);
        sink.ready_mode = READY_RANDOM;
        sink.ready_percent = 50;
        wait_packet(p, count, case_timeout(p));
        check_done(p);
      end

      // Abort of a packet that waits for the port
      for (int p = 0; p < PATHS; p++) begin
        scenario = $sformatf("abort while path %0d waits for the port", p);
        count = sink.packets[1 - p] + 1;
        sink.ready_mode = READY_HOLD;
        arm(1 - p);
        arm(p);
        wait_offer(1 - p, 0, case_timeout(1 - p));
        wait (finished[p]);
        wait_cycles(100);
        abort_path(p);
        sink.ready_mode = READY_RANDOM;
        wait_packet(1 - p, count, case_timeout(1 - p));
        check_done(1 - p);
        expect_idle(p, IDLE_STOPPED);
      end

      run_abort_before_header();

      // Done after the last beat
      scenario = "arm on done under long back-pressure";
      load(1, "short");
      configure(1);
      count = sink.packets[1] + 1;
      sink.ready_mode = READY_HOLD_LAST;
      arm(1);
      wait_offer(1, 1, case_timeout(1));
      wait_cycles(400);
      check_read(path_reg(1, REG_STATUS), 32'h1, 32'h5);
      write_error(path_reg(1, REG_CONTROL), CONTROL_ARM);
      check_read(path_reg(1, REG_STATUS), 32'h1, 32'h5);
      sink.ready_mode = READY_ALWAYS;
      wait_packet(1, count, 100);
      check_done(1);
      run_one(1, 0);

      scenario = "saturated flag kept by a refused arm and an abort";
      load(0, "sat_bound");
      configure(0);
      arm(0);
      wait_flag_bound(0);
      write_error(path_reg(0, REG_CONTROL), CONTROL_ARM);
      check_read(path_reg(0, REG_STATUS), 32'h11, 32'h15);
      abort_path(0);
      check_read(path_reg(0, REG_STATUS), 32'h10, 32'h15);
      wait_cycles(300);
      expect_idle(0, IDLE_STOPPED);
      check_read(path_reg(0, REG_STATUS), 32'h12, 32'h17);

      scenario = "saturated flag cleared by an accepted arm";
      load(0, "short");
      run_one(0);

      // Every measured point of sat_dev_all saturates its deviation, and the
      // samples play on through the abort, so it finds saturating points at
      // every stage of the datapath. They are dropped, and the clean case
      // armed next must end with the flag 0.
      for (int p = 0; p < PATHS; p++) begin
        scenario = $sformatf("abort while every point of path %0d saturates, then a clean arm", p);
        load(p, "sat_dev_all");
        configure(p);
        arm(p);
        wait_accepted(p, 2, case_timeout(p));
        wait_cycles(100);
        digitizer.blind[p] = 1;
        sink.forget(p);
        write_ok(path_reg(p, REG_CONTROL), CONTROL_ABORT);
        flag_stop(p, apb.setup_time, apb.done_time);
        digitizer.stop(p, 0);
        digitizer.blind[p] = 0;
        expect_idle(p, IDLE_STOPPED);
        check_read(path_reg(p, REG_STATUS), 32'h12, 32'h17);
        load(p, "short");
        run_one(p);
      end

      run_abort_sweep();
    endtask

    // A finished measurement that waits for the port behind the other path's
    // packet is aborted, and the path is armed again with the other kind of
    // case before the port is free. The header must carry the new flag.
    static task automatic run_abort_before_header();
      int    count [PATHS];
      int    path;
      string aborted;
      string armed;
      for (int round = 0; round < 4; round++) begin
        path = round % 2;
        aborted = round < 2 ? "sat_dev_last" : "near_far";
        armed = round < 2 ? "near_far" : "sat_dev_last";
        scenario = $sformatf("%s aborted while path %0d waits for the port, then %s", aborted, path, armed);
        load(1 - path, "short");
        load(path, aborted);
        configure(1 - path);
        configure(path);
        count[1 - path] = sink.packets[1 - path] + 1;
        count[path] = sink.packets[path] + 1;
        sink.ready_mode = READY_HOLD;
        arm(1 - path);
        wait_offer(1 - path, 0, case_timeout(1 - path));
        arm(path);
        wait (finished[path]);
        wait_cycles(100);
        abort_path(path);
        expect_idle(path, IDLE_STOPPED);
        load(path, armed);
        configure(path);
        arm(path);
        wait (finished[path]);
        wait_cycles(100);
        if (sink.packets[path] != count[path] - 1 || sink.beat[path] != 0)
          fail($sformatf("path %0d sent beats while the port was held", path));
        sink.ready_mode = READY_ALWAYS;
        wait_packet(1 - path, count[1 - path], case_timeout(1 - path));
        check_done(1 - path);
        wait_packet(path, count[path], case_timeout(path));
        check_done(path);
      end
    endtask

    // The gated datapath holds its outputs, saturation flags included, while
    // the path is idle, and shows them in the first fill cycle of the next
    // arm. An abort is placed in each cycle around the outputs of a
    // saturating point, with the samples still playing, and the clean case
    // armed next must stay at 0.
    static task automatic run_abort_sweep();
      int point_cycle;
      int start;
      int kept;
      int first_kept;
      int offset;
      logic [31:0] status;
      kept = 0;
      first_kept = 0;
      sink.ready_mode = READY_ALWAYS;
      lock_apb_clock();

      // The sweep runs on until three aborts in a row have kept the flag
      for (offset = -40; offset <= 160 && kept < 3; offset++) begin
        scenario = $sformatf("abort %0d cycles after the saturating point, then a clean arm", offset);
        load(0, "sat_bound");
        configure(0);
        arm(0, 0);
        start = cycle;
        while (digitizer.rise_time[0] == 0.0 && cycle - start < 4000)
          @(negedge clk_i);
        point_cycle = digitizer.rise_cycle[0] + slot_flag_point[0] - FILL;
        wait_apb_before(point_cycle + offset);
        digitizer.blind[0] = 1;
        sink.forget(0);
        write_ok(path_reg(0, REG_CONTROL), CONTROL_ABORT);
        flag_stop(0, apb.setup_time, apb.done_time);
        digitizer.stop(0, 0);
        digitizer.blind[0] = 0;
        wait_cycles(100);
        read_status(0, status);
        if (status[STATUS_SATURATED] !== 1'b1)
          kept = 0;
        else if (kept++ == 0)
          first_kept = offset;
        if (offset == -40 && kept > 0)
          fail("the first abort of the sweep already kept the flag");
        load(0, "near_hb");
        run_one(0);
        if (errors > 0)
          break;
      end
      unlock_apb_clock();
      if (kept < 3)
        fail("no abort of the sweep came after the flag was set");
      note($sformatf("aborts from %0d cycles after the saturating point on keep the flag", first_kept));
    endtask

    // ------------------------------------------------------------------------------
    // Back-pressure
    // ------------------------------------------------------------------------------

    // The first packet comes from the path whose last burst ended first, when
    // the two ends lie apart, and the packets alternate
    static task automatic check_order(input int first_index);
      int spread;
      spread = (digitizer.last_trigger[1] + slot_case[1].window) - (digitizer.last_trigger[0] + slot_case[0].window);
      if (sink.order.size() < first_index + 2) begin
        fail("fewer packets than expected");
        return;
      end
      if (sink.order[first_index] == sink.order[first_index + 1])
        fail("one path sent two packets in a row");
      if (spread >= 4 && sink.order[first_index] != 0)
        fail($sformatf("path 0 ended %0d cycles first but path 1 was served first", spread));
      if (spread <= -4 && sink.order[first_index] != 1)
        fail($sformatf("path 1 ended %0d cycles first but path 0 was served first", -spread));
    endtask

    static task automatic run_backpressure();
      int first;
      sink.ready_mode = READY_BURSTY;

      scenario = "bursty ready, path 0 ends first";
      load(0, "w11_b2b");
      load(1, "w13_b2b");
      first = sink.order.size();
      run_pair(0);
      check_order(first);

      scenario = "bursty ready, path 1 ends first";
      load(0, "w13_b2b");
      load(1, "w11_b2b");
      first = sink.order.size();
      run_pair(1);
      check_order(first);

      // Both packets held
      scenario = "both paths held, path 0 armed first";
      sink.ready_mode = READY_HOLD;
      load(0, "w12_b2b");
      load(1, "w12_b2b");
      first = sink.order.size();
      fork
        run_pair(0);
        begin
          wait (finished[0] && finished[1]);
          wait_cycles(300);
          sink.ready_mode = READY_BURSTY;
        end
      join
      check_order(first);

      scenario = "both paths held, path 1 armed first";
      sink.ready_mode = READY_HOLD;
      load(0, "w10");
      load(1, "w10");
      first = sink.order.size();
      fork
        run_pair(1);
        begin
          wait (finished[0] && finished[1]);
          wait_cycles(300);
          sink.ready_mode = READY_RANDOM;
          sink.ready_percent = 30;
        end
      join
      check_order(first);

      run_finish_together();
    endtask

    // ------------------------------------------------------------------------------
    // Both paths finishing together
    // ------------------------------------------------------------------------------

    // Port cycles from the enable rise to the end of the last window, by the
    // trigger rules applied to the case
    static function automatic int case_end(input int path);
      int accepted;
      int last;
      accepted = 0;
      last = -slot_case[path].window;
      for (int i = FILL; i < slot_case[path].lines && accepted <= slot_case[path].bursts; i++) begin
        if (slot_stim[path][i][36] && i >= last + slot_case[path].window) begin
          last = i;
          accepted++;
        end
      end
      return last - FILL + slot_case[path].window;
    endfunction

    static function automatic longint picoseconds(input real time_ns);
      return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    // The APB period becomes exactly APB_LOCKED core periods, with every APB
    // edge on a falling core edge. A stretch set at a falling APB edge delays
    // the next falling edge and all later ones.
    static task automatic lock_apb_clock();
      longint core_ps;
      longint edge_ps;
      @(negedge apb_pclk_i);
      core_ps = 2 * picoseconds(period_ns / 2.0);
      edge_ps = picoseconds($realtime + apb_half_ns) + core_ps * APB_LOCKED / 2;
      apb_half_ns = real'(core_ps * APB_LOCKED / 2) / 1000.0;
      apb_stretch_ns = real'((core_ps - edge_ps % core_ps) % core_ps) / 1000.0;
      @(negedge apb_pclk_i);
      if (picoseconds($realtime) % core_ps != 0)
        stop_now($sformatf("APB clock not locked to the core clock (falling edge at %0.3f ns)", $realtime));
    endtask

    static task automatic unlock_apb_clock();
      @(negedge apb_pclk_i);
      apb_half_ns = APB_PERIOD_NS / 2.0;
    endtask

    // Returns at the falling APB edge one APB period before the given cycle,
    // so that an arm started there begins its transfer in that cycle
    static task automatic wait_apb_before(input int target);
      int remaining;
      forever begin
        @(negedge apb_pclk_i);
        remaining = target - cycle;
        if (remaining == APB_LOCKED)
          return;
        if (remaining < APB_LOCKED) begin
          fail($sformatf("cycle %0d passed before the arm could start", target));
          return;
        end
        apb_stretch_ns = real'(remaining % APB_LOCKED) * period_ns;
      end
    endtask

    // The last windows of the two paths end at offsets from -2 to 2 cycles,
    // path 1 minus path 0. Path 0 runs the longer case and path 1 is armed
    // so much later that the ends meet.
    static task automatic run_finish_together();
      int first;
      int spread;
      int count [PATHS];
      sink.ready_mode = READY_ALWAYS;
      lock_apb_clock();
      for (int offset = -2; offset <= 2; offset++) begin
        scenario = $sformatf("last windows end %0d cycles apart", offset);
        load(0, "w12_b2b");
        load(1, "short");
        configure(0);
        configure(1);
        first = sink.order.size();
        for (int p = 0; p < PATHS; p++)
          count[p] = sink.packets[p] + 1;
        arm(0, 0);
        wait_apb_before(digitizer.arm_cycle[0] + case_end(0) - case_end(1) + offset);
        arm(1, 0);
        wait_packet(0, count[0], case_timeout(0));
        wait_packet(1, count[1], case_timeout(1));
        check_done(0);
        check_done(1);

        // Only ends in one cycle have a stated order
        spread = (digitizer.last_trigger[1] + slot_case[1].window) - (digitizer.last_trigger[0] + slot_case[0].window);
        if (spread != offset)
          fail($sformatf("last windows ended %0d cycles apart instead of %0d", spread, offset));
        else if (sink.order.size() != first + 2)
          fail($sformatf("%0d packets instead of 2", sink.order.size() - first));
        else if (offset == 0 && sink.order[first] != 0)
          fail("both last windows ended in one cycle, but path 1 was served first");
        if (sink.order.size() == first + 2)
          note($sformatf("path %0d first, the other header taken %0.0f cycles after its last beat", sink.order[first],
                         (sink.header_time[sink.order[first + 1]] - sink.end_time[sink.order[first]]) / period_ns));
      end
      unlock_apb_clock();
    endtask

    // ------------------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------------------

    static task automatic run_reset_core();
      logic [31:0] status;
      logic [31:0] tuning;
      outcome_t    outcome;
      realtime     released;
      int          count [PATHS];
      load(0, "phase_wrap");
      load(1, "phase_wrap");
      configure(0);
      configure(1);

      // Register side during the reset
      scenario = "core reset mid-measurement";
      arm(0);
      arm(1);
      wait_accepted(1, 2, 2000);
      fork
        pulse_reset(1, 0, 800.0, 1);
        begin
          #(1.0);
          wait (rst_ni === 1'b0);
          #(CROSS_RESET_NS);
          check_read(path_reg(0, REG_STATUS), 32'h8, 32'hFFFF_FFFF, EXPECT_ERROR);
          check_read(path_reg(1, REG_STATUS), 32'h8, 32'hFFFF_FFFF, EXPECT_ERROR);
          check_read(path_reg(0, REG_MISSED), 32'h0, 32'hFFFF_FFFF, EXPECT_ERROR);
          write_error(path_reg(0, REG_CONTROL), CONTROL_ARM);
          write_error(path_reg(1, REG_CONTROL), CONTROL_ABORT);
          tuning = slot_case[1].tuning;
          write_ok(path_reg(1, REG_TUNING), ~tuning);
          check_read(path_reg(1, REG_TUNING), ~tuning);
          write_ok(path_reg(1, REG_TUNING), tuning);
        end
      join
      released = $realtime;

      // A status read in the first APB cycle still sees the reset, which the
      // register side keeps for at least three periods and clears within five
      scenario = "status right after a core reset";
      reg_read(path_reg(0, REG_STATUS), EXPECT_ERROR, status, outcome, 1);
      if (status !== 32'h8)
        fail($sformatf("STATUS in the first cycle after a core reset is %08h", status));
      #(released + CROSS_RESET_NS - $realtime);
      check_read(path_reg(0, REG_STATUS), 32'h0);
      expect_idle(0, IDLE_CLEARED);
      expect_idle(1, IDLE_CLEARED);

      // Re-arm without rewriting
      scenario = "re-arm after a core reset";
      for (int p = 0; p < PATHS; p++)
        count[p] = sink.packets[p] + 1;
      arm(0);
      arm(1);
      for (int p = 0; p < PATHS; p++) begin
        wait_packet(p, count[p], case_timeout(p));
        check_done(p);
      end

      // The packet is cut at edge 4 without its last beat. A packet waiting
      // behind it is not sent.
      scenario = "core reset mid-packet";
      for (int p = 0; p < PATHS; p++)
        count[p] = sink.cut[p] + 1;
      sink.ready_mode = READY_HOLD;
      arm(0);
      arm(1);
      wait_offer(0, 0, case_timeout(0));
      sink.ready_mode = READY_RANDOM;
      sink.ready_percent = 50;
      wait_beats(0, 6, 200);
      sink.ready_mode = READY_HOLD;
      wait_offer(0, 0, 200);
      wait (finished[1]);
      wait_cycles(100);
      pulse_reset(1, 0, RESET_NS, 1);

      // Arm in the first APB cycle
      scenario = "arm right after a core reset";
      reg_write(path_reg(0, REG_CONTROL), CONTROL_ARM, EXPECT_ERROR, outcome, 1);
      if (sink.cut[0] != count[0])
        fail("path 0: the packet cut by the core reset was not seen as cut");
      sink.ready_mode = READY_ALWAYS;
      expect_idle(0, IDLE_CLEARED);
      expect_idle(1, IDLE_CLEARED);

      // Next header after the cut
      scenario = "re-arm after a cut packet";
      for (int p = 0; p < PATHS; p++)
        count[p] = sink.packets[p] + 1;
      arm(0);
      arm(1);
      for (int p = 0; p < PATHS; p++) begin
        wait_packet(p, count[p], case_timeout(p));
        check_done(p);
      end

      scenario = "saturated flag cleared by a core reset alone";
      load(0, "sat_hb_ip");
      run_one(0);
      pulse_reset(1, 0, RESET_NS, 1);
      reg_read(path_reg(0, REG_STATUS), EXPECT_ERROR, status, outcome, 1);
      if (status !== 32'h8)
        fail($sformatf("STATUS in the first cycle after a core reset is %08h", status));
      expect_idle(0, IDLE_CLEARED);

      scenario = "saturated flag cleared by a core reset mid-measurement";
      load(1, "sat_bound");
      configure(1);
      arm(1);
      wait_flag_bound(1);
      pulse_reset(1, 0, RESET_NS, 1);
      reg_read(path_reg(1, REG_STATUS), EXPECT_ERROR, status, outcome, 1);
      if (status !== 32'h8)
        fail($sformatf("STATUS in the first cycle after a core reset is %08h", status));
      expect_idle(1, IDLE_CLEARED);
      expect_idle(0, IDLE_CLEARED);

      scenario = "measurement after the flag was cleared";
      load(1, "short");
      run_one(1);

      run_reset_before_header();
      run_after_reset(0);
    endtask

    // A core reset after the grant, while the header is offered and not yet
    // taken, and then the path's next measurement with the other kind of case
    static task automatic run_reset_before_header();
      int    count;
      int    path;
      string cut;
      string next;
      for (int round = 0; round < 4; round++) begin
        path = round % 2;
        cut = round < 2 ? "sat_dev_last" : "near_far";
        next = round < 2 ? "near_far" : "sat_dev_last";
        scenario = $sformatf("core reset between the grant and the header of %s on path %0d", cut, path);
        load(path, cut);
        configure(path);
        count = sink.packets[path];
        sink.ready_mode = READY_HOLD;
        arm(path);
        wait_offer(path, 0, case_timeout(path));
        wait_cycles(20);
        pulse_reset(1, 0, RESET_NS, 1);
        if (sink.packets[path] != count)
          fail($sformatf("path %0d: a packet completed while its header was held", path));
        sink.ready_mode = READY_ALWAYS;
        expect_idle(0, IDLE_CLEARED);
        expect_idle(1, IDLE_CLEARED);

        scenario = $sformatf("%s on path %0d after a header cut by a core reset", next, path);
        load(path, next);
        run_one(path);
      end
    endtask

    // The first packets after a reset of the given kind, one saturated and
    // one clean
    static task automatic run_after_reset(input int kind);
      int path;
      path = kind % 2;
      scenario = $sformatf("first packets after reset kind %0d, saturated on path %0d", kind, path);
      load(path, "sat_dev_last");
      load(1 - path, "near_far");
      pulse_reset(kind != 1, kind != 0, RESET_NS, 1);
      for (int p = 0; p < PATHS; p++)
        expect_idle(p, kind == 1 ? IDLE_ANY : IDLE_CLEARED);
      run_pair(path == 1);
    endtask

    // ------------------------------------------------------------------------------
    // APB reset alone
    // ------------------------------------------------------------------------------

    static task automatic check_defaults(input int path);
      check_read(path_reg(path, REG_CONTROL), 32'h0);
      check_read(path_reg(path, REG_CHANNEL), 32'h0);
      check_read(path_reg(path, REG_TUNING), 32'h0);
      check_read(path_reg(path, REG_WINDOW), 32'd8);
      check_read(path_reg(path, REG_BURSTS), 32'd1);
    endtask

    static task automatic run_reset_apb();
      logic [31:0] data;
      outcome_t    outcome;
      realtime     released;
      int          count;
      load(0, "phase_wrap");
      load(1, "phase_wrap");
      configure(0);
      configure(1);

      // The core aborts both paths within 50 ns of the pin, in the reference
      // burst, long before a header could be due
      scenario = "APB reset mid-measurement";
      arm(0);
      arm(1);
      wait_accepted(0, 1, 2000);
      wait_accepted(1, 1, 2000);
      for (int p = 0; p < PATHS; p++) begin
        digitizer.stop(p, int'(CROSS_RESET_NS / period_ns) + 6);
        sink.forget(p);
      end
      pulse_reset(0, 1, RESET_NS, 1);
      reg_read(ADDR_ID, EXPECT_OK, data, outcome, 1);
      if (data !== ID_VALUE)
        fail($sformatf("ID in the first cycle after an APB reset is %08h", data));
      for (int p = 0; p < PATHS; p++) begin
        check_defaults(p);
        expect_idle(p, IDLE_STOPPED);
      end
      wait_cycles(400);

      // Packet offered before the reset
      scenario = "APB reset during readout";
      load(0, "short");
      configure(0);
      count = sink.packets[0] + 1;
      sink.ready_mode = READY_HOLD;
      arm(0);
      wait_offer(0, 0, case_timeout(0));
      pulse_reset(0, 1, RESET_NS, 1);
      reg_write(path_reg(1, REG_WINDOW), 32'd16, EXPECT_OK, outcome, 1);
      check_read(path_reg(1, REG_WINDOW), 32'd16);
      check_defaults(0);
      check_read(path_reg(0, REG_STATUS), 32'h1, 32'h5);
      write_error(path_reg(0, REG_CONTROL), CONTROL_ARM);
      sink.ready_mode = READY_RANDOM;
      sink.ready_percent = 50;
      wait_packet(0, count, case_timeout(0));
      check_done(0);

      // A transfer held through the reset completes after it, with its usual
      // effect (an abort of an idle path has none)
      scenario = "abort held through an APB reset";
      apb.abandon_on_reset = 0;
      fork
        write_ok(path_reg(1, REG_CONTROL), CONTROL_ABORT);
        begin
          repeat (2)
            @(posedge apb_pclk_i);
          pulse_reset(0, 1);
          released = $realtime;
        end
      join
      apb.abandon_on_reset = 1;
      if (apb.done_time < released + 3.0 * APB_PERIOD_NS)
        fail($sformatf("held abort completed %0.1f ns after the APB reset", apb.done_time - released));
      check_read(path_reg(1, REG_STATUS), 32'h0, 32'h5);

      scenario = "measurement after APB resets";
      load(1, "short");
      run_pair(1);

      run_reset_drain(0);
      run_reset_drain(1);

      // The core keeps the flag, and the first read after the reset waits
      // for the first snapshot, which shows it
      scenario = "saturated flag kept by an APB reset of an idle path";
      load(0, "sat_hb_ip");
      run_one(0);
      pulse_reset(0, 1, RESET_NS, 1);
      reg_read(path_reg(0, REG_STATUS), EXPECT_OK, data, outcome, 1);
      if (data !== {4'h0, 12'(slot_case[0].bursts), 16'h0016})
        fail($sformatf("STATUS in the first cycle after an APB reset is %08h, expected done and saturated", data));
      check_defaults(0);

      scenario = "saturated flag kept by an APB reset mid-measurement";
      load(1, "sat_bound");
      configure(1);
      arm(1);
      wait_flag_bound(1);
      digitizer.stop(1, int'(CROSS_RESET_NS / period_ns) + 6);
      sink.forget(1);
      pulse_reset(0, 1, RESET_NS, 1);
      reg_read(path_reg(1, REG_STATUS), EXPECT_OK, data, outcome, 1);
      if ((data & 32'h17) !== 32'h12)
        fail($sformatf("STATUS in the first cycle after an APB reset is %08h, expected stopped and saturated", data));
      expect_idle(1, IDLE_STOPPED);

      scenario = "saturated flag cleared by the next arm";
      load(1, "short");
      run_one(1);

      // The packet offered before the reset completes with its flag
      scenario = "APB reset while a saturated header waits";
      load(0, "sat_dev_last");
      configure(0);
      count = sink.packets[0] + 1;
      sink.ready_mode = READY_HOLD;
      arm(0);
      wait_offer(0, 0, case_timeout(0));
      pulse_reset(0, 1, RESET_NS, 1);
      sink.ready_mode = READY_ALWAYS;
      wait_packet(0, count, case_timeout(0));
      check_done(0);

      run_after_reset(1);
    endtask

    // ------------------------------------------------------------------------------
    // APB reset in each cycle of the drain
    // ------------------------------------------------------------------------------

    // The pin falls in the given core cycle, away from a rising APB edge. A
    // path that still holds its enable has it checked again once the core
    // has seen the reset.
    static task automatic apb_reset_at(input int target);
      realtime next_rise;
      if (cycle > target) begin
        fail($sformatf("cycle %0d passed before the APB reset", target));
        return;
      end
      while (cycle < target)
        @(negedge clk_i);
      for (int p = 0; p < PATHS; p++)
        if (digitizer.measuring(p) && digitizer.enable[p])
          digitizer.stop(p, int'(CROSS_RESET_NS / period_ns) + 6);
      next_rise = last_apb_rise + APB_PERIOD_NS;
      if ($realtime + 0.1 > next_rise - 0.05 && $realtime + 0.1 < next_rise + 0.05)
        #(0.25);
      else
        #(0.1);
      for (int p = 0; p < PATHS; p++)
        flag_stop(p, $realtime, $realtime + CROSS_RESET_NS);
      apb_presetn_i = 1'b0;
      #(RESET_NS);
      quiet_point();
      apb_presetn_i = 1'b1;
    endtask

    // The path runs phase_wrap, and the pin falls once in each cycle from the
    // end of its last window up to its header. A packet already offered must
    // complete, none may appear otherwise, and the case must then run again
    // exactly. The 18-cycle gap before its last window lets the state update
    // go idle while the last burst is still on its way.
    static task automatic run_reset_drain(input int path);
      int count;
      int span;
      int bursts;
      load(path, "phase_wrap");
      bursts = slot_case[path].bursts;

      scenario = $sformatf("drain of path %0d without reset", path);
      count = sink.packets[path] + 1;
      configure(path);
      arm(path);
      wait_accepted(path, bursts + 1, case_timeout(path));
      wait_offer(path, 0, case_timeout(path));
      span = cycle - digitizer.last_trigger[path];
      wait_packet(path, count, case_timeout(path));
      check_done(path);

      for (int offset = slot_case[path].window; offset <= span; offset++) begin
        scenario = $sformatf("APB reset %0d cycles after the last trigger of path %0d", offset, path);
        count = sink.packets[path] + 1;
        configure(path);
        arm(path);
        wait_accepted(path, bursts + 1, case_timeout(path));
        apb_reset_at(digitizer.last_trigger[path] + offset);
        if (sink.beat[path] > 0 || sink.packets[path] == count) begin
          wait_packet(path, count, case_timeout(path));
          check_done(path);
        end
        else begin
          sink.forget(path);
          digitizer.stop(path, 0);
          expect_idle(path, IDLE_STOPPED);
        end
        run_one(path);
        if (errors > 0)
          break;
      end
    endtask

    // ------------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------------

    // Random configuration, armed on noise, so that a reset meets a path in
    // an arbitrary state. Thousands of bursts make sure that no packet is due.
    static task automatic random_activity(input int path);
      digitizer.channel[path] = $urandom % 4;
      digitizer.noise(path);
      write_ok(path_reg(path, REG_CHANNEL), 32'(digitizer.channel[path]));
      write_ok(path_reg(path, REG_TUNING), 32'($urandom));
      write_ok(path_reg(path, REG_WINDOW), 32'(8 + $urandom % 1017));
      write_ok(path_reg(path, REG_BURSTS), 32'(2000 + $urandom % 2096));
      write_ok(path_reg(path, REG_CONTROL), CONTROL_ARM);
      flag_fix(path, FLAG_OPEN, 0.0);
    endtask

    // Core, APB, both
    static task automatic reset_kind(input int kind);
      pulse_reset(kind != 1, kind != 0);
    endtask

    static function automatic idle_t idle_after(input int kind);
      return kind == 1 ? IDLE_ANY : IDLE_CLEARED;
    endfunction

    static task automatic run_reset_both();
      outcome_t outcome;
      int arm_cycles;
      int abort_cycles;
      int start;
      int kind;
      load(0, "short");
      load(1, "short");

      for (int i = 0; i < 6; i++) begin
        kind = i % 3;
        scenario = $sformatf("random state, reset kind %0d", kind);
        random_activity(0);
        random_activity(1);
        wait_cycles($urandom % 800);
        reset_kind(kind);
        for (int p = 0; p < PATHS; p++)
          digitizer.quiet(p);
        for (int p = 0; p < PATHS; p++)
          expect_idle(p, kind == 1 ? IDLE_STOPPED : IDLE_CLEARED);
        for (int p = 0; p < PATHS; p++)
          digitizer.channel[p] = (i + p) % 4;
        run_pair(i % 2 == 1);
      end
      digitizer.channel[0] = 0;
      digitizer.channel[1] = 1;
      configure(1);

      // Undisturbed arm and abort
      configure(0);
      start = cycle;
      arm(0);
      arm_cycles = cycle - start;
      wait_packet(0, sink.packets[0] + 1, case_timeout(0));
      check_done(0);
      digitizer.quiet(0);
      write_ok(path_reg(0, REG_CONTROL), CONTROL_ARM);
      start = cycle;
      write_ok(path_reg(0, REG_CONTROL), CONTROL_ABORT);
      abort_cycles = cycle - start;
      expect_idle(0, IDLE_STOPPED);
      note($sformatf("arm and status read take %0d core cycles, abort %0d", arm_cycles, abort_cycles));

      // Every kind in every cycle of an arm
      for (int k = 0; k < 3 * (arm_cycles + 14); k++)
        reset_in_command((k / 3) % 2, CONTROL_ARM, k / 3, k % 3);

      // Every cycle of an abort
      for (int k = 0; k < abort_cycles + 14; k++)
        reset_in_command(k % 2, CONTROL_ABORT, k, k % 3);

      // Both resets clear the flag, and the first read after them sees
      // either the core still in reset or the cleared status
      scenario = "saturated flag cleared by both resets";
      load(1, "sat_hb_in");
      run_one(1);
      pulse_reset(1, 1, RESET_NS, 1);
      reg_read(path_reg(1, REG_STATUS), EXPECT_ANY, status_scratch, outcome, 1);
      if (outcome == DONE_ERROR ? status_scratch !== 32'h8 : status_scratch !== 32'h0)
        fail($sformatf("STATUS in the first cycle after both resets is %08h", status_scratch));
      expect_idle(1, IDLE_CLEARED);
      run_one(1);

      run_after_reset(2);
    endtask

    // A command raced with a reset that falls the given number of core cycles
    // after its transfer starts. The path must then be idle and run exactly.
    static task automatic reset_in_command(input int path, input logic [31:0] control, input int offset,
                                           input int kind);
      outcome_t outcome;
      int       start;
      string    command;
      command = control == CONTROL_ARM ? "an arm" : "an abort";
      scenario = $sformatf("reset kind %0d in cycle %0d of %s of path %0d", kind, offset, command, path);
      digitizer.quiet(path);
      if (control == CONTROL_ABORT)
        write_ok(path_reg(path, REG_CONTROL), CONTROL_ARM);
      @(negedge apb_pclk_i);
      start = cycle;
      fork
        begin
          reg_write(path_reg(path, REG_CONTROL), control, EXPECT_ANY, outcome);
          if (control == CONTROL_ARM && outcome == DONE_OK)
            reg_read(path_reg(path, REG_STATUS), EXPECT_ANY, status_scratch, outcome);
        end
        begin
          while (cycle - start < offset)
            @(negedge clk_i);
          reset_kind(kind);
        end
      join
      expect_idle(path, idle_after(kind));
      if (kind != 0) begin
        configure(0);
        configure(1);
      end
      run_one(path, 0);
    endtask

    // ------------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------------

    static task automatic run_registers();
      logic [31:0] value;
      logic [31:0] status;
      logic [11:0] unmapped [$];
      outcome_t    outcome;
      int          count;

      scenario = "reset values";
      check_read(ADDR_ID, ID_VALUE);
      for (int p = 0; p < PATHS; p++) begin
        check_defaults(p);
        check_read(path_reg(p, REG_STATUS), 32'h0);
        check_read(path_reg(p, REG_MISSED), 32'h0);
      end

      for (int p = 0; p < PATHS; p++) begin
        scenario = "read and write";
        for (int c = 0; c < 4; c++) begin
          write_ok(path_reg(p, REG_CHANNEL), 32'hFFFF_FFFC | 32'(c));
          check_read(path_reg(p, REG_CHANNEL), 32'(c));
        end
        value = 32'hFFFF_FFFF;
        repeat (4) begin
          write_ok(path_reg(p, REG_TUNING), value);
          check_read(path_reg(p, REG_TUNING), value);
          value = (value == 32'hFFFF_FFFF) ? 32'h0 : 32'($urandom);
        end
        write_ok(path_reg(p, REG_WINDOW), 32'd1024);
        check_read(path_reg(p, REG_WINDOW), 32'd1024);
        write_ok(path_reg(p, REG_WINDOW), 32'd8);
        check_read(path_reg(p, REG_WINDOW), 32'd8);
        value = 32'(9 + $urandom % 1015);
        write_ok(path_reg(p, REG_WINDOW), value);
        check_read(path_reg(p, REG_WINDOW), value);
        write_ok(path_reg(p, REG_BURSTS), 32'd4095);
        check_read(path_reg(p, REG_BURSTS), 32'd4095);
        write_ok(path_reg(p, REG_BURSTS), 32'd1);
        check_read(path_reg(p, REG_BURSTS), 32'd1);
        value = 32'(2 + $urandom % 4093);
        write_ok(path_reg(p, REG_BURSTS), value);
        check_read(path_reg(p, REG_BURSTS), value);

        // Range is judged on the whole word
        scenario = "illegal values";
        write_ok(path_reg(p, REG_WINDOW), 32'd100);
        write_ok(path_reg(p, REG_BURSTS), 32'd100);
        write_error(path_reg(p, REG_WINDOW), 32'd0);
        write_error(path_reg(p, REG_WINDOW), 32'd7);
        write_error(path_reg(p, REG_WINDOW), 32'd1025);
        write_error(path_reg(p, REG_WINDOW), 32'd2047);
        write_error(path_reg(p, REG_WINDOW), 32'h0000_0808);
        write_error(path_reg(p, REG_WINDOW), 32'h8000_0010);
        check_read(path_reg(p, REG_WINDOW), 32'd100);
        write_error(path_reg(p, REG_BURSTS), 32'd0);
        write_error(path_reg(p, REG_BURSTS), 32'd4096);
        write_error(path_reg(p, REG_BURSTS), 32'h0001_0001);
        check_read(path_reg(p, REG_BURSTS), 32'd100);

        scenario = "read-only registers";
        write_error(path_reg(p, REG_STATUS), 32'hFFFF_FFFF);
        check_read(path_reg(p, REG_STATUS), 32'h0);
        write_error(path_reg(p, REG_MISSED), 32'hFFFF_FFFF);
        check_read(path_reg(p, REG_MISSED), 32'h0);
        check_read(path_reg(p, REG_CONTROL), 32'h0);
        write_ok(path_reg(p, REG_CONTROL), 32'hFFFF_FFFC);
        check_read(path_reg(p, REG_STATUS), 32'h0);
      end
      write_error(ADDR_ID, 32'h0);
      check_read(ADDR_ID, ID_VALUE);

      scenario = "byte address bits";
      write_ok(path_reg(1, REG_TUNING) | 12'h3, 32'h1234_5678);
      check_read(path_reg(1, REG_TUNING) | 12'h1, 32'h1234_5678);
      check_read(ADDR_ID | 12'h2, ID_VALUE);

      scenario = "unmapped addresses";
      unmapped = '{12'h004, 12'h01C, 12'h0FC, 12'h11C, 12'h13C, 12'h15C, 12'h17C,
                   PATH_BASE + PATH_STRIDE * 12'(PATHS), 12'h1C0, 12'h200, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        check_read(unmapped[i], 32'h0, 32'hFFFF_FFFF, EXPECT_ERROR);
        write_error(unmapped[i], 32'hFFFF_FFFF);
      end
      for (int p = 0; p < PATHS; p++) begin
        check_read(path_reg(p, REG_WINDOW), 32'd100);
        check_read(path_reg(p, REG_BURSTS), 32'd100);
        check_read(path_reg(p, REG_CHANNEL), 32'd3);
      end
      check_read(path_reg(1, REG_TUNING), 32'h1234_5678);

      // Stale done
      scenario = "stale done";
      load(0, "short");
      run_one(0);
      count = sink.packets[0] + 1;
      arm(0);
      for (int i = 0; i < 3; i++) begin
        int finished_before;
        finished_before = sink.packets[0];
        read_status(0, status);
        if (status[STATUS_DONE] === 1'b1 && finished_before < count)
          fail($sformatf("STATUS shows done (%08h) before the new packet ended", status));
      end
      wait_packet(0, count, case_timeout(0));
      check_done(0);

      // Arm around a core reset: refused without effect once the register
      // side sees the reset, or taken before and then ended by the reset
      scenario = "arm with the core in reset";
      load(1, "short");
      configure(1);
      for (int offset = -3; offset < 8; offset++) begin
        bit risen;
        risen = 0;
        digitizer.quiet(1);
        fork
          begin
            repeat (offset < 0 ? -offset : 0)
              @(posedge apb_pclk_i);
            pulse_reset(1, 0, 300.0);
            risen = 1;
          end
          begin
            repeat (offset > 0 ? offset : 0)
              @(posedge apb_pclk_i);
            reg_write(path_reg(1, REG_CONTROL), CONTROL_ARM, EXPECT_ANY, outcome);
            if (outcome == DONE_OK && (offset >= 6 || risen))
              fail($sformatf("arm %0d APB cycles from a core reset was accepted", offset));
          end
        join
        expect_idle(1, IDLE_CLEARED);
      end
      run_one(1, 0);

      // Cut packet and marker
      scenario = "header marker after a cut packet";
      count = sink.cut[1] + 1;
      sink.ready_mode = READY_HOLD;
      arm(1);
      wait_offer(1, 0, case_timeout(1));
      sink.ready_mode = READY_RANDOM;
      sink.ready_percent = 40;
      wait_beats(1, 3, 200);
      pulse_reset(1, 0);
      if (sink.cut[1] != count)
        fail("path 1: the packet cut by the core reset was not seen as cut");
      expect_idle(1, IDLE_CLEARED);
      run_one(1, 0);
    endtask
  endclass

  // ------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------

  initial begin
    int  seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Watchdog in simulated time
    case (test)
      "saturation": limit_us = 200.0;
      "reset_apb":  limit_us = 800.0;
      "reset_both": limit_us = 600.0;
      "abort":      limit_us = 400.0;
      default:      limit_us = 100.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        stop_now($sformatf("watchdog: run still going after %0.0f us", limit_us));
      end
    join_none

    // Both resets from time 0, longer than the minimum
    rst_ni = 1'b0;
    apb_presetn_i = 1'b0;
    clocks_on = 1;
    #(RESET_NS + 20.0);
    steps::quiet_point();
    rst_ni = 1'b1;
    apb_presetn_i = 1'b1;
    repeat (8)
      @(posedge apb_pclk_i);
    outputs_known = 1;
    digitizer.checking = 1;
    sink.checking = 1;

    case (test)
      "workload":      steps::run_workload(0);
      "workload_swap": steps::run_workload(1);
      "windows":       steps::run_windows();
      "long":          steps::run_long();
      "saturation":    steps::run_saturation();
      "triggers":      steps::run_triggers();
      "abort":         steps::run_abort();
      "backpressure":  steps::run_backpressure();
      "reset_core":    steps::run_reset_core();
      "reset_apb":     steps::run_reset_apb();
      "reset_both":    steps::run_reset_both();
      "registers":     steps::run_registers();
      default:         stop_now($sformatf("unknown test %s", test));
    endcase

    // Late beats and enables
    steps::wait_cycles(200);
    note($sformatf("%0d packets and %0d beats checked, %0d cut, %0d stalled cycles, %0d register transfers",
                   sink.packets[0] + sink.packets[1], sink.beats_total, sink.cut[0] + sink.cut[1],
                   sink.stall_cycles, apb.served));
    $display("FIGURE cycles %0d", cycle);
    wait (printed == errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else
      stop_now($sformatf("%0d errors", errors));
  end

endmodule
