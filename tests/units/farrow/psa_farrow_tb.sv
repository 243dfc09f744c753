// ------------------------------------------------------------------------------
// psa_farrow_tb.sv : Farrow unit testbench against model vectors
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_farrow_tb;

  localparam int MAX_VECTORS = 30000;
  localparam int TAG_WIDTH   = 16;

  logic                 clk = 1'b0;
  logic                 rst;
  logic [31:0]          stream;
  logic                 valid_in;
  logic                 frac_load;
  logic [11:0]          frac;
  logic [TAG_WIDTH-1:0] tag_in;
  logic                 valid_out;
  logic [TAG_WIDTH-1:0] tag_out;
  logic [31:0]          aligned;

  psa_farrow #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk_i       (clk),
    .rst_i       (rst),
    .real_i      (stream[31:16]),
    .imag_i      (stream[15:0]),
    .valid_i     (valid_in),
    .frac_load_i (frac_load),
    .frac_i      (frac),
    .tag_i       (tag_in),
    .valid_o     (valid_out),
    .tag_o       (tag_out),
    .real_o      (aligned[31:16]),
    .imag_o      (aligned[15:0])
  );

  always #0.357 clk = ~clk;

  // {valid, frac_load, frac, real, imag, z real, z imag}
  logic [77:0] vectors [MAX_VECTORS];
  logic [31:0] length  [1];

  string folder;
  int    count;
  int    points;
  int    latency;
  int    errors;
  int    checked;

  task automatic drive(input int index);
    if (index < count) begin
      {valid_in, frac_load, frac, stream} = vectors[index][77:32];
      tag_in = TAG_WIDTH'(index);
    end else begin
      {valid_in, frac_load, frac, stream} = '0;
      tag_in = '1;
    end
  endtask

  // A point's result must leave exactly LATENCY cycles after the point entered.
  task automatic check(input int index);
    if (valid_out !== vectors[index][77]) begin
      errors++;
      if (errors <= 10) $error("line %0d: valid %b, expected %b", index, valid_out, vectors[index][77]);
    end else if (valid_out) begin
      checked++;
      if (tag_out !== TAG_WIDTH'(index)) begin
        errors++;
        if (errors <= 10) $error("line %0d: tag %0d out of step", index, tag_out);
      end
      if (aligned !== vectors[index][31:0]) begin
        errors++;
        if (errors <= 10) $error("line %0d: z %h, expected %h", index, aligned, vectors[index][31:0]);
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
    points  = 0;
    if (count <= 0 || count > MAX_VECTORS || $isunknown(vectors[count-1])) begin
      $fatal(1, "UNIT FAIL farrow: vector files missing or malformed");
    end
    for (int line = 0; line < count; line++) points += int'(vectors[line][77]);

    rst       = 1'b1;
    stream    = '0;
    valid_in  = 1'b1;
    frac_load = 1'b1;
    frac      = '0;
    tag_in    = '1;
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

    if (errors == 0 && checked == points && points > 0) begin
      $display("UNIT PASS farrow: %0d points in %0d lines, latency %0d", checked, count, latency);
    end else begin
      $error("UNIT FAIL farrow: %0d errors, %0d of %0d points", errors, checked, points);
    end
    $finish;
  end

endmodule
