// ------------------------------------------------------------------------------
// psa_cordic_tb.sv : CORDIC unit testbench against model vectors
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_cordic_tb;

  localparam int MAX_VECTORS = 20000;
  localparam int TAG_WIDTH   = 16;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 valid_in;
  logic [TAG_WIDTH-1:0] tag_in;
  logic signed [15:0]   real_in;
  logic signed [15:0]   imag_in;
  logic                 valid_out;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [15:0]          mag_out;
  logic [15:0]          phase_out;

  psa_cordic #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk_i   (clk),
    .rst_i   (rst),
    .valid_i (valid_in),
    .tag_i   (tag_in),
    .real_i  (real_in),
    .imag_i  (imag_in),
    .valid_o (valid_out),
    .tag_o   (tag_out),
    .mag_o   (mag_out),
    .phase_o (phase_out)
  );

  always #0.357 clk = ~clk;

  // {valid, real, imag, mag, phase}
  logic [64:0] vectors [MAX_VECTORS];
  logic [31:0] length  [1];

  string folder;
  int    count;
  int    latency;
  int    errors;
  int    checked;

  task automatic drive(input int index);
    if (index < count) begin
      {valid_in, real_in, imag_in} = vectors[index][64:32];
      tag_in = TAG_WIDTH'(index);
    end else begin
      {valid_in, real_in, imag_in} = '0;
      tag_in = '1;
    end
  endtask

  task automatic check(input int index);
    logic        valid_expected;
    logic [15:0] mag_expected;
    logic [15:0] phase_expected;
    {valid_expected, mag_expected, phase_expected} = {vectors[index][64], vectors[index][31:0]};
    checked++;
    if (mag_out !== mag_expected || phase_out !== phase_expected) begin
      errors++;
      if (errors <= 10) begin
        $error("vector %0d in (%0d, %0d): mag %0d phase %0d, expected %0d %0d", index,
               $signed(vectors[index][63:48]), $signed(vectors[index][47:32]),
               mag_out, phase_out, mag_expected, phase_expected);
      end
    end
    if (valid_out !== valid_expected || tag_out !== TAG_WIDTH'(index)) begin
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
      $fatal(1, "UNIT FAIL cordic: vector files missing or malformed");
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
    drive(count);

    for (int cycle = 0; cycle < count + latency; cycle++) begin
      drive(cycle);
      @(posedge clk);
      #0.1;
      if (cycle + 1 - latency >= 0 && cycle + 1 - latency < count) check(cycle + 1 - latency);
    end

    // A reset of one cycle, as a path gives in the first cycle of its fill,
    // clears every point in flight
    for (int cycle = 0; cycle < latency; cycle++) begin
      drive(cycle);
      valid_in = 1'b1;
      @(posedge clk);
      #0.1;
    end
    rst = 1'b1;
    valid_in = 1'b0;
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    for (int cycle = 0; cycle < latency + 2; cycle++) begin
      if (valid_out !== 1'b0) begin
        errors++;
        $error("valid output %b %0d cycles after a reset of one cycle", valid_out, cycle);
      end
      @(posedge clk);
      #0.1;
    end

    if (errors == 0 && checked == count) begin
      $display("UNIT PASS cordic: %0d vectors, latency %0d", checked, latency);
    end else begin
      $error("UNIT FAIL cordic: %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
