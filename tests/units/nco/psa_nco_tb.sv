// ------------------------------------------------------------------------------
// psa_nco_tb.sv : NCO unit testbench against model vectors
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_nco_tb;

  localparam int MAX_VECTORS = 20000;

  logic        clk = 1'b0;
  logic        restart;
  logic [31:0] tuning;
  logic [63:0] carriers;

  psa_nco dut (
    .clk_i     (clk),
    .restart_i (restart),
    .tuning_i  (tuning),
    .sin0_o    (carriers[63:48]),
    .cos0_o    (carriers[47:32]),
    .sin1_o    (carriers[31:16]),
    .cos1_o    (carriers[15:0])
  );

  always #0.357 clk = ~clk;

  // {restart, tuning, sin0, cos0, sin1, cos1}
  logic [96:0] vectors [MAX_VECTORS];
  logic [31:0] length  [1];

  string folder;
  int    count;
  int    latency;
  int    errors;
  int    checked;

  // Past the last vector the phase runs on with the last tuning word.
  task automatic drive(input int index);
    if (index < count) begin
      {restart, tuning} = vectors[index][96:64];
    end else begin
      restart = 1'b0;
    end
  endtask

  task automatic check(input int index);
    checked++;
    if (carriers !== vectors[index][63:0]) begin
      errors++;
      if (errors <= 10) begin
        $error("vector %0d tuning %h: carriers %h, expected %h", index, vectors[index][95:64],
               carriers, vectors[index][63:0]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/length.hex"}, length);
    $readmemh({folder, "/vectors.hex"}, vectors);
    count   = int'(length[0]);
    latency = dut.LATENCY;
    errors  = 0;
    checked = 0;
    if (count <= 0 || count > MAX_VECTORS || $isunknown(vectors[count-1]) || vectors[0][96] !== 1'b1) begin
      $fatal(1, "UNIT FAIL nco: vector files missing or malformed");
    end

    // A phase from before the first restart must not reach the vectors
    restart = 1'b0;
    tuning  = 32'h1234_5678;
    repeat (latency + 2) @(posedge clk);
    #0.1;

    for (int cycle = 0; cycle < count + latency; cycle++) begin
      drive(cycle);
      @(posedge clk);
      #0.1;
      if (cycle + 1 - latency >= 0 && cycle + 1 - latency < count) check(cycle + 1 - latency);
    end

    if (errors == 0 && checked == count) begin
      $display("UNIT PASS nco: %0d vectors, latency %0d", checked, latency);
    end else begin
      $error("UNIT FAIL nco: %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
