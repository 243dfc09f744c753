// ------------------------------------------------------------------------------
// compare_tb.sv : unit testbench of psa_compare
// ------------------------------------------------------------------------------

module compare_tb;

  localparam int STIM_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 16384;
  localparam int LATENCY      = 6;
  localparam int MAX_CYCLES   = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = !clk;

  logic        valid;
  logic [24:0] tag;
  logic [15:0] mag;
  logic [15:0] phase;
  logic        out_valid;
  logic [24:0] out_tag;
  logic [15:0] amp_dev;
  logic [15:0] ph_dev;

  psa_compare u_compare (
    .clk_i     (clk),
    .rst_i     (rst),
    .valid_i   (valid),
    .tag_i     (tag),
    .mag_i     (mag),
    .phase_i   (phase),
    .valid_o   (out_valid),
    .tag_o     (out_tag),
    .amp_dev_o (amp_dev),
    .ph_dev_o  (ph_dev)
  );

  logic [63:0] stim     [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];

  string folder;
  int    errors  = 0;
  int    cycle   = 0;
  int    checked = 0;
  int    lines   = 0;
  int    sent [$];

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/units/compare";
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = 'x;
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    while (lines < STIM_DEPTH && !$isunknown(stim[lines])) lines++;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
  end

  // Output check, in order and at the fixed latency
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (sent.size() == 0) begin
        fail("output without a measured point");
      end else begin
        int started;
        started = sent.pop_front();
        if (cycle - started != LATENCY) begin
          fail($sformatf("latency %0d, expected %0d", cycle - started, LATENCY));
        end
        if ({7'd0, out_tag, amp_dev, ph_dev} !== expected[checked]) begin
          fail($sformatf("point %0d: got %h %h %h expected %h", checked, out_tag, amp_dev,
                         ph_dev, expected[checked]));
        end
        checked++;
      end
    end
  end

  initial begin
    valid = 1'b0;
    tag   = '0;
    mag   = '0;
    phase = '0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int i = 0; i < lines; i++) begin
      valid = stim[i][63];
      tag   = stim[i][56:32];
      mag   = stim[i][31:16];
      phase = stim[i][15:0];
      if (valid && !tag[23]) sent.push_back(cycle);
      @(negedge clk);
    end
    valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (checked == 0 || sent.size() != 0) begin
      fail($sformatf("checked %0d points, %0d missing", checked, sent.size()));
    end
    $display("checked %0d points", checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
