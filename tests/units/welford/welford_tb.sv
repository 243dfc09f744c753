// ------------------------------------------------------------------------------
// welford_tb.sv : unit testbench of psa_welford and psa_recip
// ------------------------------------------------------------------------------

module welford_tb;

  localparam int STIM_DEPTH     = 262144;
  localparam int EXPECT_DEPTH   = 4096;
  localparam int READ_LATENCY   = 5;
  localparam int RECIP_LATENCY  = 7;
  localparam int MAX_CYCLES     = 400000;

  localparam logic [3:0] KIND_CYCLE = 4'd0;
  localparam logic [3:0] KIND_READ  = 4'd1;
  localparam logic [3:0] KIND_WAIT  = 4'd2;
  localparam logic [3:0] KIND_END   = 4'd3;
  localparam logic [3:0] KIND_RECIP = 4'd4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = !clk;

  // ------------------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------------------

  logic         start;
  logic [11:0]  start_burst;
  logic         take;
  logic         recip_ready;
  logic [17:0]  recip;

  logic         valid;
  logic [9:0]   point;
  logic [11:0]  burst;
  logic [15:0]  amp_dev;
  logic [15:0]  ph_dev;
  logic         read;
  logic [9:0]   read_point;
  logic         read_valid;
  logic [127:0] read_data;
  logic         idle;

  psa_recip u_recip (
    .clk_i   (clk),
    .rst_i   (rst),
    .clear_i (1'b0),
    .start_i (start),
    .burst_i (start_burst),
    .take_i  (take),
    .ready_o (recip_ready),
    .recip_o (recip)
  );

  psa_welford u_welford (
    .clk_i        (clk),
    .rst_i        (rst),
    .valid_i      (valid),
    .point_i      (point),
    .burst_i      (burst),
    .amp_dev_i    (amp_dev),
    .ph_dev_i     (ph_dev),
    .recip_i      (recip),
    .read_i       (read),
    .read_point_i (read_point),
    .read_valid_o (read_valid),
    .read_data_o  (read_data),
    .idle_o       (idle)
  );

  // ------------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------------

  logic [79:0]  stim   [STIM_DEPTH];
  logic [127:0] expected_word [EXPECT_DEPTH];

  string folder;
  int    errors = 0;
  int    cycle  = 0;

  // Every mismatch is listed before the run ends.
  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/units/welford";
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {4'hF, 76'd0};
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected_word);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  // ------------------------------------------------------------------------------
  // Readout and reciprocal checks
  // ------------------------------------------------------------------------------

  int read_cycle [$];
  int recip_cycle [$];
  logic [17:0] recip_expect [$];
  int reads_checked  = 0;
  int recips_checked = 0;
  int recips_pending = 0;
  logic take_point;

  assign take = take_point || (recips_pending != 0 && recip_ready);

  always @(posedge clk) begin
    if (!rst && read_valid) begin
      if (read_cycle.size() == 0) begin
        fail("read data without a request");
      end else begin
        int requested;
        requested = read_cycle.pop_front();
        if (cycle - requested != READ_LATENCY) begin
          fail($sformatf("read latency %0d, expected %0d", cycle - requested, READ_LATENCY));
        end
        if (read_data !== expected_word[reads_checked]) begin
          fail($sformatf("word %0d: got %032h expected %032h", reads_checked, read_data,
                 expected_word[reads_checked]));
        end
        reads_checked++;
      end
    end
  end

  // In the sweep every result is taken in the cycle it appears.
  always @(posedge clk) begin
    if (!rst && recip_expect.size() != 0 && recip_ready) begin
      int started;
      logic [17:0] expected;
      started  = recip_cycle.pop_front();
      expected = recip_expect.pop_front();
      if (cycle - started != RECIP_LATENCY) begin
        fail($sformatf("1/n latency %0d, expected %0d", cycle - started, RECIP_LATENCY));
      end
      if (recip !== expected) begin
        fail($sformatf("1/n: got %0d expected %0d", recip, expected));
      end
      recips_checked++;
      recips_pending--;
    end
  end

  // ------------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------------

  // Inputs that no valid or start qualifies carry junk, with burst 1 often
  // among it.
  task automatic drive_idle();
    start       = 1'b0;
    start_burst = 12'($urandom);
    take_point  = 1'b0;
    valid       = 1'b0;
    point       = 10'($urandom);
    burst       = 12'($urandom_range(0, 3));
    amp_dev     = 16'($urandom);
    ph_dev      = 16'($urandom);
    read        = 1'b0;
    read_point  = 10'($urandom);
  endtask

  logic [79:0] command;
  logic [3:0]  kind;
  int          index;
  int          idle_wait;

  initial begin
    drive_idle();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    index = 0;
    forever begin
      command = stim[index];
      kind    = command[79:76];
      index++;
      drive_idle();
      if (kind == KIND_END) break;
      if (kind == KIND_CYCLE || kind == KIND_RECIP) begin
        start = command[75];
        if (start) begin
          start_burst = command[71:60];
        end
        if (kind == KIND_CYCLE && command[74]) begin
          valid      = 1'b1;
          take_point = command[73];
          burst      = command[59:48];
          point      = command[41:32];
          amp_dev    = command[31:16];
          ph_dev     = command[15:0];
          // A readout request beside an update must be ignored.
          read       = 1'($urandom);
        end
        if (kind == KIND_RECIP) begin
          recips_pending++;
          recip_cycle.push_back(cycle);
          recip_expect.push_back(command[17:0]);
        end
        @(negedge clk);
      end else if (kind == KIND_READ) begin
        read       = 1'b1;
        read_point = command[41:32];
        read_cycle.push_back(cycle);
        @(negedge clk);
      end else if (kind == KIND_WAIT) begin
        idle_wait = 0;
        while (!idle || read_cycle.size() != 0) begin
          @(negedge clk);
          idle_wait++;
        end
      end else begin
        fail($sformatf("unknown command %h at line %0d", command, index - 1));
        break;
      end
    end

    drive_idle();
    repeat (READ_LATENCY + 4) @(negedge clk);

    if (reads_checked == 0 || recips_checked != 4094 || read_cycle.size() != 0) begin
      fail($sformatf("checked %0d words and %0d reciprocals", reads_checked, recips_checked));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d state words and %0d reciprocals", reads_checked, recips_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
