// ------------------------------------------------------------------------------
// psa_one_path_tb.sv : measurements on pomelo_psa with one path
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_one_path_tb;

  import psa_tb_pkg::*;

  localparam logic [31:0] ONE_PATH_ID = 32'h5053_4100 | (REVISION << 4) | 1;

  // ------------------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------------------

  real  period_ns = 0.714;
  logic clk_i = 1'b0;
  logic apb_pclk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic apb_presetn_i = 1'b0;
  int   cycle = 0;

  initial begin
    real apb_phase_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    apb_phase_ns = 0.1 + real'($urandom % 9800) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk_i = ~clk_i;
      begin
        #(apb_phase_ns);
        forever #(APB_PERIOD_NS / 2.0) apb_pclk_i = ~apb_pclk_i;
      end
    join_none
  end

  always @(posedge clk_i)
    cycle <= cycle + 1;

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

  pomelo_psa #(
    .PATHS (1)
  ) dut (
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

  // ------------------------------------------------------------------------------
  // Bench units
  // ------------------------------------------------------------------------------

  // The units serve two paths. Only slot 0 is loaded, so the second stays
  // idle and its channel carries noise.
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

  // Every beat belongs to path 0
  always @(negedge clk_i)
    if (sink.checking && res_tvalid_o === 1'b1 && res_tid_o !== 1'b0)
      fail($sformatf("res_tid_o is %b with one path", res_tid_o));

  // ------------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------------

  function automatic logic [11:0] path_reg(input int path, input logic [11:0] offset);
    return PATH_BASE + PATH_STRIDE * 12'(path) + offset;
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input expect_t expected);
    logic [31:0] unused;
    outcome_t    outcome;
    apb.access(1'b1, addr, data, expected, '0, '0, 1'b0, unused, outcome);
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] expected, input expect_t response = EXPECT_OK,
                      input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    outcome_t    outcome;
    apb.access(1'b0, addr, '0, response, expected, mask, 1'b0, data, outcome);
  endtask

  task automatic read_status(output logic [31:0] status);
    outcome_t outcome;
    apb.access(1'b0, path_reg(0, REG_STATUS), '0, EXPECT_OK, '0, '0, 1'b0, status, outcome);
  endtask

  // One case on path 0, from the arm to the STATUS read that shows done
  int headers [2] = '{0, 0};

  task automatic run_case(input string name, input int channel);
    logic [31:0] status;
    logic [31:0] expected;
    int          count;
    int          start;

    scenario = $sformatf("%s on channel %0d", name, channel);
    if (!load_case(0, name))
      return;
    digitizer.channel[0] = channel;
    write(path_reg(0, REG_CHANNEL), 32'(channel), EXPECT_OK);
    write(path_reg(0, REG_TUNING), slot_case[0].tuning, EXPECT_OK);
    write(path_reg(0, REG_WINDOW), 32'(slot_case[0].window), EXPECT_OK);
    write(path_reg(0, REG_BURSTS), 32'(slot_case[0].bursts), EXPECT_OK);

    count = sink.packets[0] + 1;
    @(negedge apb_pclk_i);
    digitizer.start(0);
    sink.expect_packet(0);
    write(path_reg(0, REG_CONTROL), CONTROL_ARM, EXPECT_OK);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_SATURATED] !== 1'b0)
      fail($sformatf("STATUS after the arm is %08h", status));

    start = cycle;
    while (sink.packets[0] < count) begin
      @(negedge clk_i);
      if (cycle - start > 4000 + 2 * slot_case[0].lines + 40 * slot_case[0].beats) begin
        fail($sformatf("packet not complete after %0d cycles (beat %0d)", cycle - start, sink.beat[0]));
        sink.forget(0);
        digitizer.stop(0, 0);
        return;
      end
    end

    // Header: path field 0 and the flag of the case, as on STATUS
    if (sink.header_data[0][47] !== 1'b0)
      fail($sformatf("header %016h has path %b", sink.header_data[0], sink.header_data[0][47]));
    if (sink.header_data[0][HEADER_SATURATED] !== slot_flag[0])
      fail($sformatf("header %016h has saturated %b, the case %0d", sink.header_data[0],
                     sink.header_data[0][HEADER_SATURATED], slot_flag[0]));
    headers[slot_flag[0]]++;

    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[STATUS_DONE] === 1'b1)
        break;
    end
    expected = {4'h0, 12'(slot_case[0].bursts), 11'h0, slot_flag[0], 4'h6};
    if (status !== expected)
      fail($sformatf("STATUS after done is %08h, expected %08h", status, expected));
    if (status[STATUS_SATURATED] !== sink.header_data[0][HEADER_SATURATED])
      fail($sformatf("STATUS %08h and header %016h disagree on the flag", status, sink.header_data[0]));
    read(path_reg(0, REG_MISSED), 32'(expected_missed(0)));
    if (digitizer.accepted[0] != slot_case[0].bursts + 1 || digitizer.missed[0] != slot_case[0].missed)
      fail($sformatf("%0d accepted and %0d missed triggers, the case says %0d and %0d", digitizer.accepted[0],
                     digitizer.missed[0], slot_case[0].bursts + 1, slot_case[0].missed));
    digitizer.stop(0, 0);
    note($sformatf("packet of %0d beats, saturated %0d", slot_case[0].beats, slot_flag[0]));
  endtask

  // ------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------

  initial begin
    string cases [$];

    fork
      begin
        #(300_000.0);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    #(RESET_NS + 20.0);
    @(negedge clk_i);
    rst_ni = 1'b1;
    apb_presetn_i = 1'b1;
    repeat (8)
      @(posedge apb_pclk_i);
    digitizer.checking = 1;
    sink.checking = 1;

    // Register map with one path
    test = "one_path";
    scenario = "register map";
    read(ADDR_ID, ONE_PATH_ID);
    read(path_reg(0, REG_STATUS), 32'h0);
    read(path_reg(0, REG_WINDOW), 32'd8);
    read(path_reg(1, REG_STATUS), 32'h0, EXPECT_ERROR);
    read(path_reg(1, REG_WINDOW), 32'h0, EXPECT_ERROR);
    write(path_reg(1, REG_WINDOW), 32'd16, EXPECT_ERROR);
    write(path_reg(1, REG_CONTROL), CONTROL_ARM, EXPECT_ERROR);
    read(path_reg(0, REG_STATUS), 32'h0);

    // Clean and saturating cases in turn, so that each arm clears a flag
    // that the case before it set, then back-pressure on a long window
    cases = '{"workload_p0", "sat_hb_ip", "w8_gap3", "sat_dev_p", "w11_b2b", "sat_far_n", "w9", "sat_hb_qp",
              "trig_miss", "sat_dev_last", "near_far", "sat_bound", "unread_hb", "sat_hb_in", "near_hb",
              "sat_far_p", "short", "sat_dev_n", "n1", "sat_hb_qn", "phase_wrap"};
    foreach (cases[i])
      run_case(cases[i], i % 4);
    sink.ready_mode = READY_RANDOM;
    sink.ready_percent = 40;
    run_case("w1024", 3);
    run_case("sat_dev_all", 1);
    sink.ready_mode = READY_ALWAYS;

    repeat (200)
      @(negedge clk_i);
    if (headers[0] == 0 || headers[1] == 0)
      fail("headers of only one flag value were checked");
    note($sformatf("%0d packets and %0d beats checked, %0d headers with saturated 0 and %0d with 1",
                   sink.packets[0], sink.beats_total, headers[0], headers[1]));
    note($sformatf("%0d core edges with the path gate held closed", psa_gate_pkg::checked[0]));
    if (psa_gate_pkg::checked[0] == 0)
      fail("the gate check never held the gate closed");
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
