// ------------------------------------------------------------------------------
// psa_apb_regs_tb.sv : register file and crossings under random resets
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_apb_regs_tb;

  localparam int PATHS      = 2;
  localparam int OPERATIONS = 4000;
  localparam int RESET_RUNS = 400;
  localparam int TIMEOUT    = 200;

  // ID of revision 2 for the PATHS built here (interface, section 4.6)
  localparam logic [31:0] ID_EXPECTED = (PATHS == 1) ? 32'h5053_4121 : 32'h5053_4122;

  // A STATUS read is held to the core's saturation flag once the flag has
  // kept its value this long before the access and no command of the path
  // completed within SATURATION_COMMAND_NS before it. Both lie well beyond
  // the copy's age of 16 APB periods and 17 after a command.
  localparam real SATURATION_STABLE_NS  = 500.0;
  localparam real SATURATION_COMMAND_NS = 250.0;

  // Reset pulses must reach the other domain before an endpoint leaves reset,
  // so this is the shortest legal pulse.
  localparam real RESET_MIN_NS = 80.0;

  // A reset counts for an access from its start until both views of it have
  // settled again.
  localparam real RESET_SETTLE_NS = 60.0;

  // ------------------------------------------------------------------------------
  // Clocks, resets and the unit
  // ------------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.357 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic core_rst;
  logic apb_rst;

  psa_reset_sync u_core_reset_sync (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .rst_o  (core_rst)
  );

  psa_reset_sync u_apb_reset_sync (
    .clk_i  (pclk),
    .rst_ni (presetn),
    .rst_o  (apb_rst)
  );

  logic                   psel;
  logic                   penable;
  logic                   pwrite;
  logic [11:0]            paddr;
  logic [31:0]            pwdata;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   apb_rst_seen;
  logic [PATHS-1:0]       cmd_valid;
  logic                   cmd_arm;
  logic                   cmd_abort;
  logic [1:0]             cmd_channel;
  logic [31:0]            cmd_tuning;
  logic [10:0]            cmd_window;
  logic [11:0]            cmd_bursts;
  logic [PATHS-1:0]       cmd_accept;
  logic [PATHS-1:0]       busy;
  logic [PATHS-1:0]       ref_done;
  logic [PATHS-1:0]       done;
  logic [PATHS-1:0][11:0] bursts;
  logic [PATHS-1:0][15:0] missed;
  logic [PATHS-1:0]       saturated;

  psa_apb_regs #(
    .PATHS (PATHS)
  ) dut (
    .apb_clk_i         (pclk),
    .apb_rst_i         (apb_rst),
    .rst_ni            (rst_n),
    .apb_psel_i        (psel),
    .apb_penable_i     (penable),
    .apb_pwrite_i      (pwrite),
    .apb_paddr_i       (paddr[11:2]),
    .apb_pwdata_i      (pwdata),
    .apb_prdata_o      (prdata),
    .apb_pready_o      (pready),
    .apb_pslverr_o     (pslverr),
    .clk_i             (clk),
    .rst_i             (core_rst),
    .apb_presetn_i     (presetn),
    .apb_rst_seen_o    (apb_rst_seen),
    .cmd_valid_o       (cmd_valid),
    .cmd_arm_o         (cmd_arm),
    .cmd_abort_o       (cmd_abort),
    .cmd_channel_o     (cmd_channel),
    .cmd_tuning_o      (cmd_tuning),
    .cmd_window_o      (cmd_window),
    .cmd_bursts_o      (cmd_bursts),
    .cmd_accept_i      (cmd_accept),
    .status_busy_i     (busy),
    .status_ref_done_i (ref_done),
    .status_done_i     (done),
    .status_bursts_i   (bursts),
    .status_missed_i   (missed),
    .status_saturated_i(saturated)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t ns: %s", $time, text);
  endfunction

  // ------------------------------------------------------------------------------
  // Path models in the core domain
  // ------------------------------------------------------------------------------

  // Each accepted arm makes the path busy for a random time. The status
  // words carry the number of accepted arms, so a snapshot from before the
  // last arm is recognised when it reaches a STATUS read.
  int  arms        [PATHS];
  int  finished    [PATHS];
  real finish_at   [PATHS];
  real accepted_at [PATHS];

  // The saturation flag as the core holds it (interface, section 4.7): each
  // accepted arm clears it and draws whether the measurement saturates, and
  // if so at a random time before it ends. An abort or the abort of an APB
  // reset drops a saturation still to come and keeps the flag. A core reset
  // clears it. plan_of_arm records the draw of every arm, so a read that
  // shows a measured bursts count can be judged against that arm's flag.
  localparam int ARMS_MAX = 8192;

  bit  plan_of_arm      [PATHS][ARMS_MAX];
  real saturate_at      [PATHS];
  real saturated_since  [PATHS];
  real command_end      [PATHS];
  int  plan_forced      [PATHS];

  typedef struct {
    int  path;
    bit  arm;
    bit  abort;
    bit  accepted;
    bit  config_ok;
    real time_ns;
  } event_t;

  event_t events [$];

  logic [1:0]  config_channel [PATHS];
  logic [31:0] config_tuning  [PATHS];
  logic [10:0] config_window  [PATHS];
  logic [11:0] config_bursts  [PATHS];
  bit          config_unknown [PATHS];

  for (genvar p = 0; p < PATHS; p++) begin : g_model
    assign cmd_accept[p] = cmd_valid[p] & ((cmd_arm & ~busy[p]) | (cmd_abort & busy[p]));
    assign ref_done[p]   = done[p];
    assign bursts[p]     = 12'(arms[p]);
    assign missed[p]     = 16'(arms[p]);
  end

  initial begin
    for (int p = 0; p < PATHS; p++) begin
      arms[p]            = 0;
      finished[p]        = 0;
      accepted_at[p]     = -1.0e9;
      saturate_at[p]     = 1.0e12;
      saturated_since[p] = 0.0;
      command_end[p]     = -1.0e9;
      plan_forced[p]     = -1;
      plan_of_arm[p][0]  = 1'b0;
      saturated[p]       = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (core_rst | apb_rst_seen) begin
        busy[p] <= 1'b0;
        done[p] <= core_rst ? 1'b0 : done[p];
        saturate_at[p] = 1.0e12;
        if (core_rst && saturated[p]) begin
          saturated[p]       <= 1'b0;
          saturated_since[p] = $realtime;
        end
      end else if (cmd_valid[p]) begin
        event_t record;
        record.path      = p;
        record.arm       = cmd_arm;
        record.abort     = cmd_abort;
        record.accepted  = cmd_accept[p];
        record.config_ok = (cmd_channel === config_channel[p]) && (cmd_tuning === config_tuning[p])
                           && (cmd_window === config_window[p]) && (cmd_bursts === config_bursts[p]);
        record.time_ns   = $realtime;
        events.push_back(record);
        if (cmd_accept[p] & cmd_arm) begin
          int  length;
          bit  plan;
          busy[p]      <= 1'b1;
          done[p]      <= 1'b0;
          arms[p]        = arms[p] + 1;
          accepted_at[p] = $realtime;
          length         = $urandom_range(0, 3000);
          finish_at[p]   = $realtime + 50.0 + length;
          plan           = (plan_forced[p] >= 0) ? 1'(plan_forced[p]) : 1'($urandom_range(0, 1));
          if (arms[p] >= ARMS_MAX) begin
            $fatal(1, "more than %0d arms of path %0d", ARMS_MAX - 1, p);
          end
          plan_of_arm[p][arms[p]] = plan;
          // The flag rises at least 5 ns before the measurement ends
          saturate_at[p] = plan ? ($realtime + 10.0 + $urandom_range(0, 35 + length)) : 1.0e12;
          if (saturated[p]) begin
            saturated[p]       <= 1'b0;
            saturated_since[p] = $realtime;
          end
        end else if (cmd_accept[p]) begin
          busy[p] <= 1'b0;
          done[p] <= 1'b0;
          saturate_at[p] = 1.0e12;
        end
      end else begin
        if (busy[p] && !saturated[p] && ($realtime >= saturate_at[p])) begin
          saturated[p]       <= 1'b1;
          saturated_since[p] = $realtime;
        end
        if (busy[p] && $realtime >= finish_at[p]) begin
          busy[p]     <= 1'b0;
          done[p]     <= 1'b1;
          finished[p] = arms[p];
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  real core_reset_start = -1.0e9;
  real core_reset_end   = -1.0e9;
  real apb_reset_start  = -1.0e9;
  real apb_reset_end    = -1.0e9;
  bit  resets_on        = 1'b0;

  function automatic bit core_reset_near(input real from_ns, input real to_ns);
    return (core_reset_start <= to_ns) && (core_reset_end + RESET_SETTLE_NS >= from_ns);
  endfunction

  function automatic bit apb_reset_near(input real from_ns, input real to_ns);
    return (apb_reset_start <= to_ns) && (apb_reset_end + RESET_SETTLE_NS >= from_ns);
  endfunction

  // Pulses start at any time, so they fall in every phase of both handshakes.
  initial begin
    real length;
    int  kind;
    wait (resets_on);
    forever begin
      #($urandom_range(2000, 20000) * 1.0 + $urandom_range(0, 999) * 0.001);
      if (!resets_on) begin
        continue;
      end
      kind   = $urandom_range(0, 2);
      length = RESET_MIN_NS + $urandom_range(0, 120);
      if (kind != 1) begin
        rst_n            = 1'b0;
        core_reset_start = $realtime;
        core_reset_end   = 1.0e12;
      end
      if (kind != 0) begin
        presetn         = 1'b0;
        apb_reset_start = $realtime;
        apb_reset_end   = 1.0e12;
      end
      #(length);
      if (kind != 1) begin
        rst_n          = 1'b1;
        core_reset_end = $realtime;
      end
      if (kind != 0) begin
        presetn       = 1'b1;
        apb_reset_end = $realtime;
      end
    end
  end

  // The response register takes the reset at the edge after the reset
  // synchronizer asserts, so PREADY is checked one edge later.
  logic apb_rst_taken = 1'b0;

  always @(posedge pclk) begin
    #1;
    if (apb_rst_taken && (pready !== 1'b0)) begin
      fail("PREADY high while the APB side is in reset");
    end
    apb_rst_taken = apb_rst;
    if (apb_rst) begin
      for (int p = 0; p < PATHS; p++) begin
        config_channel[p] = 2'd0;
        config_tuning[p]  = 32'd0;
        config_window[p]  = 11'd8;
        config_bursts[p]  = 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_error;
  bit          abandoned;
  real         access_start;
  real         access_end;
  real         setup_edge;
  real         done_edge;
  bit          command_open = 1'b0;

  bit started = 1'b0;

  // A command that the APB side holds while it sees the core in reset must
  // fail. The unit's own view of the core reset is sampled mid-cycle.
  bit core_seen_in_command = 1'b0;

  always @(negedge pclk) begin
    if (command_open && !apb_rst && dut.core_rst_seen && (dut.pending_q || dut.transfer_start)) begin
      core_seen_in_command = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (started && |cmd_valid && !command_open) begin
      fail("command reached the core with no ARM or ABORT access open");
    end
  end

  // An immediate access starts its setup phase at once instead of after the
  // next edge. A held access stays on the bus through an APB reset.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input bit immediate = 1'b0, input bit hold = 1'b0);
    int waits;
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    psel         = 1'b1;
    penable      = 1'b0;
    pwrite       = write;
    paddr        = address;
    pwdata       = data;
    access_start = $realtime;
    abandoned    = 1'b0;
    @(posedge pclk);
    setup_edge = $realtime;
    #1;
    penable = 1'b1;
    waits   = 0;
    while (pready !== 1'b1) begin
      @(posedge pclk);
      #1;
      waits++;
      if (!hold && (presetn === 1'b0)) begin
        abandoned = 1'b1;
        break;
      end
      if (waits > TIMEOUT) begin
        fail($sformatf("access to %h never completed", address));
        abandoned = 1'b1;
        break;
      end
    end
    read_data  = prdata;
    read_error = pslverr;
    @(posedge pclk);
    done_edge = $realtime;
    #1;
    psel       = 1'b0;
    penable    = 1'b0;
    access_end = $realtime;
  endtask

  // ------------------------------------------------------------------------------
  // Operations
  // ------------------------------------------------------------------------------

  task automatic command(input int path, input logic [1:0] bits);
    bit     arm;
    bit     abort;
    bit     quiet;
    bit     settled;
    event_t record;
    arm          = bits[0] & ~bits[1];
    abort        = bits[1];
    events.delete();
    core_seen_in_command = 1'b0;
    command_open         = 1'b1;
    access(1'b1, 12'h100 + 12'(64 * path), {30'd0, bits});
    command_open = 1'b0;
    settled      = (saturated_since[path] <= access_start - SATURATION_STABLE_NS)
                   && (command_end[path] <= access_start - SATURATION_COMMAND_NS);
    command_end[path] = access_end;
    if (abandoned) begin
      return;
    end
    quiet = !core_reset_near(access_start - 100.0, access_end) && !apb_reset_near(access_start - 100.0, access_end);
    checks++;
    if (events.size() > 1) begin
      fail($sformatf("%0d commands reached the core for one access", events.size()));
      return;
    end
    if (events.size() == 1) begin
      record = events[0];
      if ((record.path != path) || (record.arm != arm) || (record.abort != abort)) begin
        fail("command fields changed across the crossing");
      end
      if (record.arm && !record.config_ok) begin
        fail("configuration changed across the crossing");
      end
    end
    if (core_seen_in_command && !read_error) begin
      fail("command completed without PSLVERR while the core was seen in reset");
    end
    if (!read_error) begin
      if (events.size() != 1) begin
        fail("command completed without reaching the core");
      end else if (arm && !events[0].accepted) begin
        fail("refused arm completed without PSLVERR");
      end
    end else if (quiet) begin
      if (events.size() != 1) begin
        fail("PSLVERR on a command that never reached the core, with no reset near");
      end else if (!(arm && !events[0].accepted)) begin
        fail("PSLVERR on an accepted command, with no reset near");
      end else if (accepted_at[path] < access_start - 400.0) begin
        check_refused(path);
      end
    end
    if (abort && !read_error && quiet && settled && (events.size() == 1)) begin
      check_abort_kept(path, events[0].accepted);
    end
  endtask

  // An abort keeps the flag (interface, section 4.4), so a read that starts
  // at once shows the flag that had settled in the copy before it, and busy
  // and done 0 if the abort stopped the path.
  int abort_reads = 0;

  task automatic check_abort_kept(input int path, input bit stopped);
    bit flag;
    flag = saturated[path];
    access(1'b0, 12'h114 + 12'(64 * path), 32'd0, 1'b1);
    if (abandoned || core_reset_near(access_start - 100.0, access_end) || apb_reset_near(access_start - 100.0, access_end)) begin
      return;
    end
    abort_reads++;
    if (read_error || (read_data[4] != flag) || (stopped && (read_data[2] || read_data[0]))) begin
      fail($sformatf("STATUS of path %0d at once after an abort reads %h, PSLVERR %b, the core's flag %b", path,
                     read_data, read_error, flag));
    end
  endtask

  // Bit 4 of a STATUS read that completed without PSLVERR. The fields of a
  // read belong to one snapshot, so a read that shows the measured bursts
  // count of the last arm and done shows that arm's whole flag, and a read
  // that shows count 0 shows a copy set by an arm or emptied by a reset.
  int saturated_done   = 0;
  int saturated_stable = 0;
  int saturated_ones   = 0;

  task automatic check_saturated(input int path, input logic [31:0] data);
    bit last_arm;
    bit stable;
    last_arm = (arms[path] != 0) && (data[27:16] == 12'(arms[path]));
    stable   = !core_reset_near(access_start - 100.0, access_end) && !apb_reset_near(access_start - 100.0, access_end)
               && (saturated_since[path] <= access_start - SATURATION_STABLE_NS)
               && (command_end[path] <= access_start - SATURATION_COMMAND_NS);
    saturated_ones   += int'(data[4]);
    saturated_done   += int'(last_arm && data[2]);
    saturated_stable += int'(stable);
    if ((data[27:16] == 12'd0) && data[4]) begin
      fail($sformatf("STATUS of path %0d reads %h: saturated with measured bursts 0", path, data));
    end
    if (last_arm && data[4] && !plan_of_arm[path][arms[path]]) begin
      fail($sformatf("STATUS of path %0d reads %h: saturated, but arm %0d never saturated", path, data, arms[path]));
    end
    if (last_arm && data[2] && (data[4] != plan_of_arm[path][arms[path]])) begin
      fail($sformatf("STATUS of path %0d reads %h: done with saturated %b, arm %0d saturated %b", path, data,
                     data[4], arms[path], plan_of_arm[path][arms[path]]));
    end
    if (stable && (data[4] != saturated[path])) begin
      fail($sformatf("STATUS of path %0d reads %h: saturated %b, the core's flag %b since %0.1f ns", path, data,
                     data[4], saturated[path], saturated_since[path]));
    end
  endtask

  // A refused arm leaves the copy alone. The last accepted arm lies so far
  // back that the copy already holds a snapshot taken after it.
  task automatic check_refused(input int path);
    access(1'b0, 12'h114 + 12'(64 * path), 32'd0);
    if (abandoned || core_reset_near(access_start - 100.0, access_end) || apb_reset_near(access_start - 100.0, access_end)) begin
      return;
    end
    checks++;
    if (read_error || (read_data[27:16] != 12'(arms[path]))) begin
      fail($sformatf("STATUS after a refused arm on path %0d reads %h with PSLVERR %b, %0d arms", path, read_data, read_error, arms[path]));
    end else begin
      check_saturated(path, read_data);
    end
  endtask

  task automatic check_status(input int path);
    bit quiet;
    access(1'b0, 12'h114 + 12'(64 * path), 32'd0);
    if (abandoned) begin
      return;
    end
    quiet = !core_reset_near(access_start - 100.0, access_end);
    checks++;
    if (quiet && read_error) begin
      fail("STATUS read failed with no core reset near");
    end
    if (!read_error && read_data[3]) begin
      fail("STATUS shows the core in reset without PSLVERR");
    end
    if (read_error && (read_data !== 32'h0000_0008) && core_reset_near(access_start - 100.0, access_end)) begin
      fail($sformatf("STATUS in core reset reads %h", read_data));
    end
    if (!read_error && (read_data[27:16] != 12'd0) && (read_data[27:16] != 12'(arms[path]))) begin
      fail($sformatf("stale STATUS on path %0d: count %0d after %0d arms", path, read_data[27:16], arms[path]));
    end
    if (!read_error && read_data[2] && (finished[path] != arms[path])) begin
      fail($sformatf("STATUS on path %0d shows done before the measurement of arm %0d ended", path, arms[path]));
    end
    if (!read_error) begin
      check_saturated(path, read_data);
    end
  endtask

  task automatic check_config(input int path);
    logic [31:0] value;
    int          register;
    register = $urandom_range(1, 4);
    value    = $urandom();
    case ($urandom_range(0, 3))
      0: value = 32'($urandom_range(0, 1100));
      1: value = 32'($urandom_range(0, 4200));
      default: ;
    endcase
    access(1'b1, 12'h100 + 12'(64 * path + 4 * register), value);
    if (abandoned) begin
      return;
    end

    // A write just ahead of an APB reset may or may not be wiped by it, so
    // the model takes the next read back as it comes.
    if (apb_reset_near(access_start - 100.0, access_end)) begin
      config_unknown[path] = 1'b1;
    end
    checks++;
    case (register)
      1: begin
        if (read_error) fail("CHANNEL write failed");
        config_channel[path] = value[1:0];
      end
      2: begin
        if (read_error) fail("TUNING write failed");
        config_tuning[path] = value;
      end
      3: begin
        if (read_error !== ((value < 8) || (value > 1024))) fail($sformatf("WINDOW write of %0d: PSLVERR %b", value, read_error));
        if (!read_error) config_window[path] = value[10:0];
      end
      default: begin
        if (read_error !== ((value < 1) || (value > 4095))) fail($sformatf("BURSTS write of %0d: PSLVERR %b", value, read_error));
        if (!read_error) config_bursts[path] = value[11:0];
      end
    endcase
    access(1'b0, 12'h100 + 12'(64 * path + 4 * register), 32'd0);
    if (abandoned) begin
      return;
    end
    if (config_unknown[path] || apb_reset_near(access_start - 100.0, access_end)) begin
      case (register)
        1: config_channel[path] = read_data[1:0];
        2: config_tuning[path] = read_data;
        3: config_window[path] = read_data[10:0];
        default: config_bursts[path] = read_data[11:0];
      endcase
      config_unknown[path] = 1'b0;
      return;
    end
    checks++;
    case (register)
      1: if (read_data !== {30'd0, config_channel[path]}) fail("CHANNEL read back");
      2: if (read_data !== config_tuning[path]) fail("TUNING read back");
      3: if (read_data !== {21'd0, config_window[path]}) fail("WINDOW read back");
      default: if (read_data !== {20'd0, config_bursts[path]}) fail("BURSTS read back");
    endcase
  endtask

  // ------------------------------------------------------------------------------
  // Accesses around an APB reset
  // ------------------------------------------------------------------------------

  // The pin is released 0.5 ns after a falling edge, so edge 1 follows 4.5 ns
  // later and edge 4, the first at which the APB side acts, 34.5 ns later.
  // Timing 0 holds the access on the bus through the reset, started once the
  // APB side is in reset or, for a command, started before the pin falls.
  // Timing k from 1 to 5 places its setup phase on edge k.
  task automatic reset_access(input int path, input int kind, input int timing);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0]  bits;
    bit          write;
    bit          plain;
    bit          reset_first;
    int          lead;
    real         release_time;
    real         edge4;
    real         earliest;

    write = (kind >= 3);
    value = 32'd0;
    bits  = 2'd0;
    case (kind)
      0: address = 12'h000;
      1: address = 12'h114 + 12'(64 * path);
      2: address = 12'h118 + 12'(64 * path);
      3: begin
        address = 12'h104 + 12'(64 * path);
        value   = $urandom();
      end
      default: begin
        address = 12'h100 + 12'(64 * path);
        bits    = 2'($urandom_range(1, 3));
        value   = {30'd0, bits};
      end
    endcase
    plain       = (kind == 0) || (kind == 3);
    reset_first = (timing != 0) || (kind != 4) || ($urandom_range(0, 1) == 1);
    lead        = $urandom_range(3, 6);

    events.delete();
    core_seen_in_command = 1'b0;
    command_open         = (kind == 4);
    @(posedge pclk);
    #3;
    fork
      begin
        if (!reset_first) begin
          wait (psel);
          repeat (lead) @(posedge pclk);
          #3;
        end
        presetn         = 1'b0;
        apb_reset_start = $realtime;
        apb_reset_end   = 1.0e12;
        #(RESET_MIN_NS + $urandom_range(0, 40));
        @(negedge pclk);
        #0.5;
        presetn       = 1'b1;
        apb_reset_end = $realtime;
        release_time  = $realtime;
        if (timing != 0) begin
          repeat (timing - 1) @(posedge pclk);
          if (timing > 1) #1;
          access(write, address, value, 1'b1, 1'b1);
        end
      end
      begin
        if (timing == 0) begin
          if (reset_first) begin
            repeat (lead) @(posedge pclk);
            #1;
            access(write, address, value, 1'b1, 1'b1);
          end else begin
            access(write, address, value, 1'b0, 1'b1);
          end
        end
      end
    join
    command_open = 1'b0;
    edge4        = release_time + 34.5;
    if (kind == 4) begin
      command_end[path] = access_end;
    end

    if (abandoned) begin
      fail($sformatf("access to %h around an APB reset never completed", address));
      return;
    end
    checks++;

    // An arm or abort can finish before its own reset acts
    if (done_edge < release_time) begin
      if (reset_first || (kind != 4)) begin
        fail($sformatf("access to %h completed during the APB reset", address));
      end
      return;
    end

    if (done_edge < edge4 + 1.0) begin
      fail($sformatf("access to %h completed %0.1f ns after the release, before edge 4", address, done_edge - release_time));
    end
    earliest = (setup_edge > edge4) ? setup_edge : edge4;
    if (plain && (done_edge > earliest + 10.5)) begin
      fail($sformatf("access to %h with setup on edge %0d completed %0.0f ns after edge 4", address, timing, done_edge - edge4));
    end
    if (!plain && (done_edge > earliest + 170.5)) begin
      fail($sformatf("access to %h completed %0.0f ns after edge 4", address, done_edge - edge4));
    end

    case (kind)
      0: begin
        if (read_error || (read_data !== ID_EXPECTED)) fail($sformatf("ID after an APB reset reads %h, PSLVERR %b", read_data, read_error));
      end
      1: begin
        expected = {4'd0, 12'(arms[path]), 11'd0, saturated[path], 1'b0, done[path], ref_done[path], busy[path]};
        if (read_error || (read_data !== expected)) begin
          fail($sformatf("STATUS of path %0d after an APB reset reads %h, PSLVERR %b, expected %h", path, read_data, read_error, expected));
        end
      end
      2: begin
        expected = {16'd0, 16'(arms[path])};
        if (read_error || (read_data !== expected)) begin
          fail($sformatf("MISSED of path %0d after an APB reset reads %h, PSLVERR %b, expected %h", path, read_data, read_error, expected));
        end
      end
      3: begin
        if (read_error) fail("CHANNEL write around an APB reset failed");
        config_channel[path] = value[1:0];
        access(1'b0, address, 32'd0);
        if (read_error || (read_data !== {30'd0, value[1:0]})) fail($sformatf("CHANNEL written around an APB reset reads %h", read_data));
        access(1'b0, address + 12'h008, 32'd0);
        if (read_error || (read_data !== 32'd8)) fail($sformatf("WINDOW after an APB reset reads %h", read_data));
      end
      default: begin
        event_t last;
        int     after;
        after = 0;
        foreach (events[i]) begin
          if (events[i].time_ns > release_time) begin
            after++;
            last = events[i];
          end
        end
        if (after != 1) begin
          fail($sformatf("%0d commands reached the core after the APB reset for one access", after));
        end else if (read_error !== (last.arm && !last.accepted)) begin
          fail($sformatf("command %b after an APB reset: PSLVERR %b, accepted %b", bits, read_error, last.accepted));
        end else if (last.arm && !last.config_ok) begin
          fail("arm after an APB reset carried other than the reset configuration");
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------------------
  // Late status snapshot
  // ------------------------------------------------------------------------------

  // A synchronizer can pass a level one or more cycles late, which it never
  // does in simulation. The APB view of the status request is held low from
  // before an arm until some APB cycles after the arm completes, so that a
  // snapshot taken before the core accepted the arm arrives after the arm
  // has set the copy. That snapshot still shows done and saturated from the
  // measurement before, which saturates in every run, and STATUS must show
  // neither. The second measurement saturates in half of the runs.
  localparam int LATE_RUNS = 16;

  bit holding_status = 1'b0;
  bit stale_held     = 1'b0;
  int held_path      = 0;
  int late_checked   = 0;

  // The held snapshot must predate the arm and carry the old done and flag
  always @(posedge clk) begin
    if (holding_status && cmd_valid[held_path] && cmd_arm && cmd_accept[held_path]) begin
      stale_held = dut.status_req_q && dut.status_snapshot_q[held_path][2]
                   && dut.status_snapshot_saturated_q[held_path];
    end
  end

  task automatic late_snapshot(input int path, input int extra, input bit second_saturates);
    wait (!busy[path]);
    plan_forced[path] = 1;
    command(path, 2'b01);
    wait (finished[path] == arms[path]);
    read_data = '0;
    for (int i = 0; i < 50 && !read_data[2]; i++) begin
      access(1'b0, 12'h114 + 12'(64 * path), 32'd0);
    end
    if (!read_data[2] || !read_data[4]) begin
      fail($sformatf("STATUS of path %0d never showed done and saturated: %h", path, read_data));
    end

    // Hold from a cycle with no snapshot on its way
    do begin
      @(posedge pclk);
      #1;
    end while (dut.status_req_apb || dut.status_ack_q);
    force dut.status_req_apb = 1'b0;
    holding_status = 1'b1;
    held_path      = path;
    stale_held     = 1'b0;
    plan_forced[path] = int'(second_saturates);
    command(path, 2'b01);
    plan_forced[path] = -1;
    repeat (extra) @(posedge pclk);
    #1;
    holding_status = 1'b0;
    release dut.status_req_apb;
    if (!stale_held) begin
      fail($sformatf("no snapshot from before the arm of path %0d was held back", path));
    end
    late_checked++;

    // Reads from the release until the copy shows the new arm's count
    read_data = '0;
    for (int i = 0; i < 30 && (read_data[27:16] != 12'(arms[path])); i++) begin
      check_status(path);
    end
    if (read_data[27:16] != 12'(arms[path])) begin
      fail($sformatf("STATUS of path %0d never showed arm %0d", path, arms[path]));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Saturation flag across a core reset
  // ------------------------------------------------------------------------------

  // A measurement saturates and ends, and the copy shows done and saturated.
  // A core reset then clears the flag, and no read from the end of the reset
  // on may show it, done or a count of the measurement: the copy shows no
  // snapshot taken before the reset.
  localparam int CORE_RESET_RUNS = 8;
  localparam int CORE_RESET_READS = 30;

  int core_reset_checked = 0;

  task automatic core_reset_flag(input int path);
    int clean;
    wait (!busy[path]);
    plan_forced[path] = 1;
    command(path, 2'b01);
    plan_forced[path] = -1;
    wait (finished[path] == arms[path]);
    read_data = '0;
    for (int i = 0; i < 50 && !(read_data[2] && read_data[4]); i++) begin
      access(1'b0, 12'h114 + 12'(64 * path), 32'd0);
    end
    if (!read_data[2] || !read_data[4]) begin
      fail($sformatf("STATUS of path %0d never showed done and saturated: %h", path, read_data));
    end

    @(posedge pclk);
    #($urandom_range(0, 9999) * 0.001);
    rst_n            = 1'b0;
    core_reset_start = $realtime;
    core_reset_end   = 1.0e12;
    #(RESET_MIN_NS + $urandom_range(0, 40));
    rst_n          = 1'b1;
    core_reset_end = $realtime;

    // Back-to-back reads from the release until enough have passed
    clean = 0;
    for (int i = 0; (i < 100) && (clean < CORE_RESET_READS); i++) begin
      access(1'b0, 12'h114 + 12'(64 * path), 32'd0, 1'b1);
      if (read_error) begin
        if (clean != 0) begin
          fail($sformatf("STATUS of path %0d failed after the core reset had cleared", path));
        end
        continue;
      end
      clean++;
      if (read_data[4] || read_data[2] || (read_data[27:16] != 12'd0 && read_data[27:16] != 12'(arms[path]))) begin
        fail($sformatf("STATUS of path %0d reads %h after a core reset", path, read_data));
      end
      if (read_data[27:16] == 12'(arms[path]) && saturated[path]) begin
        fail("the model kept the flag through a core reset");
      end
    end
    if (clean < CORE_RESET_READS) begin
      fail($sformatf("STATUS of path %0d never answered after a core reset", path));
    end
    core_reset_checked++;
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  initial begin
    int path;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = 12'd0;
    pwdata  = 32'd0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #100;
    started = 1'b1;

    access(1'b0, 12'h000, 32'd0);
    if ((read_data !== ID_EXPECTED) || read_error) fail($sformatf("ID reads %h, PSLVERR %b", read_data, read_error));
    access(1'b0, 12'h180, 32'd0);
    if (!read_error) fail("unmapped path block read without PSLVERR");

    resets_on = 1'b1;
    for (int n = 0; n < OPERATIONS; n++) begin
      path = $urandom_range(0, PATHS - 1);
      case ($urandom_range(0, 5))
        0, 1: command(path, 2'b01);
        2: command(path, 2'($urandom_range(1, 3)));
        3, 4: check_status(path);
        default: check_config(path);
      endcase
      repeat ($urandom_range(0, 3)) @(posedge pclk);
    end

    // Directed resets need a quiet start
    resets_on = 1'b0;
    wait ((rst_n === 1'b1) && (presetn === 1'b1));
    #300;
    for (int n = 0; n < RESET_RUNS; n++) begin
      reset_access($urandom_range(0, PATHS - 1), $urandom_range(0, 4), $urandom_range(0, 5));
      repeat ($urandom_range(0, 3)) @(posedge pclk);
    end

    for (int n = 0; n < LATE_RUNS; n++) begin
      late_snapshot(n % PATHS, n / PATHS % 4, n >= LATE_RUNS / 2);
    end

    for (int n = 0; n < CORE_RESET_RUNS; n++) begin
      core_reset_flag(n % PATHS);
    end

    $display("checked %0d accesses, %0d late snapshots, %0d and %0d arms", checks, late_checked, arms[0], arms[1]);
    $display("checked saturated on %0d STATUS reads showing 1, %0d showing done, %0d against the core's settled flag",
             saturated_ones, saturated_done, saturated_stable);
    $display("checked %0d reads at once after an abort, %0d core resets after a saturated measurement",
             abort_reads, core_reset_checked);
    if ((saturated_ones == 0) || (saturated_done == 0) || (saturated_stable == 0) || (abort_reads == 0)
        || (core_reset_checked != CORE_RESET_RUNS) || (late_checked != LATE_RUNS)) begin
      fail("a check of the saturation flag never judged a read");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
