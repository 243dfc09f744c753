// ------------------------------------------------------------------------------
// psa_halfband_tb.sv : halfband unit testbench against model vectors
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_halfband_tb;

  localparam int MAX_VECTORS = 20000;
  localparam int TAG_WIDTH   = 16;
  localparam int HISTORY     = 12;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 valid_in;
  logic [TAG_WIDTH-1:0] tag_in;
  logic [63:0]          samples;
  logic                 valid_out;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [31:0]          filtered;

  psa_halfband #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk_i   (clk),
    .rst_i   (rst),
    .valid_i (valid_in),
    .tag_i   (tag_in),
    .real0_i (samples[63:48]),
    .imag0_i (samples[47:32]),
    .real1_i (samples[31:16]),
    .imag1_i (samples[15:0]),
    .valid_o (valid_out),
    .tag_o   (tag_out),
    .real_o  (filtered[31:16]),
    .imag_o  (filtered[15:0])
  );

  always #0.357 clk = ~clk;

  // {valid, real0, imag0, real1, imag1, real, imag}
  logic [96:0] vectors [MAX_VECTORS];
  logic [31:0] length  [1];

  string folder;
  int    count;
  int    latency;
  int    errors;
  int    checked;

  task automatic drive(input int index);
    if (index < count) begin
      {valid_in, samples} = vectors[index][96:32];
      tag_in = TAG_WIDTH'(index);
    end else begin
      {valid_in, samples} = '0;
      tag_in = '1;
    end
  endtask

  task automatic check(input int index);
    checked++;
    if (filtered !== vectors[index][31:0]) begin
      errors++;
      if (errors <= 10) $error("vector %0d: output %h, expected %h", index, filtered, vectors[index][31:0]);
    end
    if (valid_out !== vectors[index][96] || tag_out !== TAG_WIDTH'(index)) begin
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
      $fatal(1, "UNIT FAIL halfband: vector files missing or malformed");
    end

    // Reset clears the valid pipeline, and zero samples fill the delay lines,
    // which the model takes as zero before the first vector.
    rst      = 1'b1;
    samples  = '0;
    valid_in = 1'b1;
    tag_in   = '1;
    repeat (HISTORY + latency) @(posedge clk);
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
      $display("UNIT PASS halfband: %0d vectors, latency %0d", checked, latency);
    end else begin
      $error("UNIT FAIL halfband: %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
