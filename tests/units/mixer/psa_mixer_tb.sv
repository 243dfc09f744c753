// ------------------------------------------------------------------------------
// psa_mixer_tb.sv : mixer unit testbench against model vectors
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_mixer_tb;

  localparam int MAX_VECTORS = 20000;
  localparam int TAG_WIDTH   = 16;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 valid_in;
  logic [TAG_WIDTH-1:0] tag_in;
  logic signed [11:0]   sample0;
  logic signed [11:0]   sample1;
  logic signed [15:0]   sin0;
  logic signed [15:0]   cos0;
  logic signed [15:0]   sin1;
  logic signed [15:0]   cos1;
  logic                 valid_out;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [63:0]          result;

  psa_mixer #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk_i     (clk),
    .rst_i     (rst),
    .valid_i   (valid_in),
    .tag_i     (tag_in),
    .sample0_i (sample0),
    .sample1_i (sample1),
    .sin0_i    (sin0),
    .cos0_i    (cos0),
    .sin1_i    (sin1),
    .cos1_i    (cos1),
    .valid_o   (valid_out),
    .tag_o     (tag_out),
    .real0_o   (result[63:48]),
    .imag0_o   (result[47:32]),
    .real1_o   (result[31:16]),
    .imag1_o   (result[15:0])
  );

  always #0.357 clk = ~clk;

  // {valid, sample0, sample1, sin0, cos0, sin1, cos1, real0, imag0, real1, imag1}
  logic [152:0] vectors [MAX_VECTORS];
  logic [31:0]  length  [1];

  string folder;
  int    count;
  int    latency;
  int    errors;
  int    checked;

  task automatic drive(input int index);
    if (index < count) begin
      {valid_in, sample0, sample1, sin0, cos0, sin1, cos1} = vectors[index][152:64];
      tag_in = TAG_WIDTH'(index);
    end else begin
      {valid_in, sample0, sample1, sin0, cos0, sin1, cos1} = '0;
      tag_in = '1;
    end
  endtask

  task automatic check(input int index);
    checked++;
    if (result !== vectors[index][63:0]) begin
      errors++;
      if (errors <= 10) begin
        $error("vector %0d: result %h, expected %h (samples %0d %0d)", index, result,
               vectors[index][63:0], $signed(vectors[index][151:140]), $signed(vectors[index][139:128]));
      end
    end
    if (valid_out !== vectors[index][152] || tag_out !== TAG_WIDTH'(index)) begin
      errors++;
      if (errors <= 10) $error("vector %0d: valid %b tag %0d out of step", index, valid_out, tag_out);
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
    if (count <= 0 || count > MAX_VECTORS || $isunknown(vectors[count-1])) begin
      $fatal(1, "UNIT FAIL mixer: vector files missing or malformed");
    end

    // Reset clears the valid pipeline
    rst = 1'b1;
    drive(count);
    valid_in = 1'b1;
    repeat (latency + 2) @(posedge clk);
    #0.1;
    if (valid_out !== 1'b0) begin
      errors++;
      $error("valid output %b during reset", valid_out);
    end
    rst = 1'b0;

    for (int cycle = 0; cycle < count + latency; cycle++) begin
      drive(cycle);
      @(posedge clk);
      #0.1;
      if (cycle + 1 - latency >= 0 && cycle + 1 - latency < count) check(cycle + 1 - latency);
    end

    if (errors == 0 && checked == count) begin
      $display("UNIT PASS mixer: %0d vectors, latency %0d", checked, latency);
    end else begin
      $error("UNIT FAIL mixer: %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
