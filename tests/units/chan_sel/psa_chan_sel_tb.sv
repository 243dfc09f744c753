// ------------------------------------------------------------------------------
// psa_chan_sel_tb.sv : channel select unit testbench
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_chan_sel_tb;

  localparam int CYCLES = 10000;

  logic               clk = 1'b0;
  logic               rst;
  logic [1:0]         channel;
  logic [95:0]        data_in;
  logic [3:0]         trig_in;
  logic [47:0]        frac_in;
  logic signed [11:0] sample0;
  logic signed [11:0] sample1;
  logic               trig_out;
  logic [11:0]        frac_out;

  psa_chan_sel dut (
    .clk_i     (clk),
    .rst_i     (rst),
    .channel_i (channel),
    .data_i    (data_in),
    .trig_i    (trig_in),
    .frac_i    (frac_in),
    .sample0_o (sample0),
    .sample1_o (sample1),
    .trig_o    (trig_out),
    .frac_o    (frac_out)
  );

  always #0.357 clk = ~clk;

  logic [11:0] sample0_expected;
  logic [11:0] sample1_expected;
  logic        trig_expected;
  logic [11:0] frac_expected;
  int          errors;

  initial begin
    errors  = 0;
    rst     = 1'b1;
    channel = 2'd0;
    trig_in = 4'hf;
    data_in = '0;
    frac_in = '0;
    repeat (3) @(posedge clk);
    #0.1;
    if (trig_out !== 1'b0) begin
      errors++;
      $error("trigger %b during reset", trig_out);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      rst     = (cycle % 1000) >= 995;
      channel = 2'($urandom());
      data_in = {$urandom(), $urandom(), $urandom()};
      trig_in = 4'($urandom());
      frac_in = {16'($urandom()), $urandom()};

      // Channel c, sample s, bit b sits at bit 24c + 12s + b
      sample0_expected = data_in[24*channel +: 12];
      sample1_expected = data_in[24*channel + 12 +: 12];
      trig_expected    = rst ? 1'b0 : trig_in[channel];
      frac_expected    = frac_in[12*channel +: 12];

      @(posedge clk);
      #0.1;
      if (sample0 !== sample0_expected || sample1 !== sample1_expected || frac_out !== frac_expected ||
          trig_out !== trig_expected) begin
        errors++;
        if (errors <= 10) $error("cycle %0d channel %0d: outputs do not match", cycle, channel);
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS chan_sel: %0d cycles", CYCLES);
    end else begin
      $error("UNIT FAIL chan_sel: %0d errors", errors);
    end
    $finish;
  end

endmodule
