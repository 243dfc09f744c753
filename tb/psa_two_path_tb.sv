// ------------------------------------------------------------------------------
// psa_two_path_tb.sv : queue, saturation and header latency cases
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_two_path_tb;

  import psa_tb_pkg::*;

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
  // Header offer
  // ------------------------------------------------------------------------------

  // First cycle in which each path offers a header since its arm, known by
  // the marker, which no data beat carries
  int offer_cycle [PATHS];

  always @(negedge clk_i) begin
    int p;
    if (res_tvalid_o === 1'b1 && res_tid_o !== 1'bx && res_tdata_o[63:48] === HEADER_MARKER) begin
      p = int'(res_tid_o);
      if (offer_cycle[p] < 0)
        offer_cycle[p] = cycle;
    end
  end

  // ------------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------------

  function automatic logic [11:0] path_reg(input int path, input logic [11:0] offset);
    return PATH_BASE + PATH_STRIDE * 12'(path) + offset;
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    outcome_t    outcome;
    apb.access(1'b1, addr, data, EXPECT_OK, '0, '0, 1'b0, unused, outcome);
  endtask

  task automatic read_status(input int path, output logic [31:0] status);
    outcome_t outcome;
    apb.access(1'b0, path_reg(path, REG_STATUS), '0, EXPECT_OK, '0, '0, 1'b0, status, outcome);
  endtask

  task automatic read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    outcome_t    outcome;
    apb.access(1'b0, addr, '0, EXPECT_OK, expected, 32'hFFFF_FFFF, 1'b0, data, outcome);
  endtask

  int count [PATHS];
  int start [PATHS];

  task automatic configure(input int path, input string name, input int channel);
    if (!load_case(path, name))
      return;
    digitizer.channel[path] = channel;
    write(path_reg(path, REG_CHANNEL), 32'(channel));
    write(path_reg(path, REG_TUNING), slot_case[path].tuning);
    write(path_reg(path, REG_WINDOW), 32'(slot_case[path].window));
    write(path_reg(path, REG_BURSTS), 32'(slot_case[path].bursts));
  endtask

  task automatic arm(input int path);
    count[path] = sink.packets[path] + 1;
    offer_cycle[path] = -1;
    @(negedge apb_pclk_i);
    digitizer.start(path);
    sink.expect_packet(path);
    write(path_reg(path, REG_CONTROL), CONTROL_ARM);
    start[path] = cycle;
  endtask

  // The packet, then STATUS and MISSED as a read that shows done returns them
  task automatic finish(input int path);
    logic [31:0] status;
    logic [31:0] expected;
    while (sink.packets[path] < count[path]) begin
      @(negedge clk_i);
      if (cycle - start[path] > 4000 + 2 * slot_case[path].lines + 40 * slot_case[path].beats) begin
        fail($sformatf("path %0d: packet of %s not complete after %0d cycles (beat %0d)", path,
                       slot_case[path].name, cycle - start[path], sink.beat[path]));
        sink.forget(path);
        digitizer.stop(path, 0);
        return;
      end
    end

    for (int i = 0; i < 40; i++) begin
      read_status(path, status);
      if (status[STATUS_DONE] === 1'b1)
        break;
    end
    expected = {4'h0, 12'(slot_case[path].bursts), 11'h0, slot_flag[path], 4'h6};
    if (status !== expected)
      fail($sformatf("path %0d: STATUS after done is %08h, expected %08h", path, status, expected));
    read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
    if (digitizer.accepted[path] != slot_case[path].bursts + 1 || digitizer.missed[path] != slot_case[path].missed)
      fail($sformatf("path %0d: %0d accepted and %0d missed triggers, the case says %0d and %0d", path,
                     digitizer.accepted[path], digitizer.missed[path], slot_case[path].bursts + 1,
                     slot_case[path].missed));
    digitizer.stop(path, 0);
  endtask

  // Both paths measure at once, each its own case
  task automatic run_pair(input string first, input string second);
    scenario = $sformatf("%s on path 0, %s on path 1", first, second);
    configure(0, first, 1);
    configure(1, second, 2);
    arm(0);
    arm(1);
    finish(0);
    finish(1);
    note("packets checked");
  endtask

  // ------------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------------

  // At each window boundary of W = 17 two writes to bank 0 meet a read there,
  // and the second waits in the bank's queue while banks 1 and 2 are read. A
  // long run of small magnitudes and then a jump takes the top Booth digit of
  // delta2 in the M2 product.
  task automatic test_queue();
    test = "queue";
    run_pair("amp_jump", "w17_b2b");
    run_pair("w17_b2b", "amp_jump");
  endtask

  // Q of the aligner above its field, on both paths
  task automatic test_farrow_q();
    test = "farrow_q";
    run_pair("sat_far_qp", "sat_far_qp");
  endtask

  // With the port free and ready, a packet starts waiting a fixed number of
  // cycles after its last window ends, the same for both paths, and the
  // results unit grants only a registered request. The header is therefore
  // first offered at one distance from that end on either path. The idle
  // spells differ in length so that the packets start at different phases
  // of the results unit.
  task automatic test_latency();
    int latency [$];
    test = "latency";
    sink.ready_mode = READY_ALWAYS;
    for (int i = 0; i < 4; i++) begin
      int path;
      path = i % 2;
      scenario = $sformatf("lone packet %0d on path %0d", i, path);
      configure(path, "w9", path + 1);
      arm(path);
      finish(path);
      if (offer_cycle[path] < 0) begin
        fail("header offer not seen");
        continue;
      end
      latency.push_back(offer_cycle[path] - (digitizer.last_trigger[path] + slot_case[path].window));
      note($sformatf("header offered %0d cycles after the last window ended", latency[$]));
      if (latency[$] != latency[0])
        fail($sformatf("header offered %0d cycles after the last window ended, the first packet took %0d",
                       latency[$], latency[0]));
      repeat (31 + 17 * i)
        @(negedge clk_i);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------------

  initial begin
    string name;

    fork
      begin
        #(200_000.0);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    for (int p = 0; p < PATHS; p++)
      offer_cycle[p] = -1;

    #(RESET_NS + 20.0);
    @(negedge clk_i);
    rst_ni = 1'b1;
    apb_presetn_i = 1'b1;
    repeat (8)
      @(posedge apb_pclk_i);
    digitizer.checking = 1;
    sink.checking = 1;

    // Without +test every test runs
    if (!$value$plusargs("test=%s", name))
      name = "all";
    if (name == "queue" || name == "all")
      test_queue();
    if (name == "farrow_q" || name == "all")
      test_farrow_q();
    if (name == "latency" || name == "all")
      test_latency();
    if (test == "none")
      fail($sformatf("unknown test %s", name));

    repeat (200)
      @(negedge clk_i);
    $display("FIGURE cycles %0d", cycle);
    wait (printed == errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
