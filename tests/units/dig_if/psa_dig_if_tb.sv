// ------------------------------------------------------------------------------
// psa_dig_if_tb.sv : digitizer port register unit testbench
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_dig_if_tb;

  localparam int PATHS  = 2;
  localparam int CYCLES = 10000;

  logic               clk = 1'b0;
  logic               rst;
  logic [95:0]        data_in;
  logic [3:0]         trig_in;
  logic [47:0]        frac_in;
  logic [4*PATHS-1:0] enable_request;
  logic [3:0]         enable_out;
  logic [95:0]        data_out;
  logic [3:0]         trig_out;
  logic [47:0]        frac_out;

  psa_dig_if #(.PATHS(PATHS)) dut (
    .clk_i         (clk),
    .rst_i         (rst),
    .dig_data_i    (data_in),
    .dig_trig_i    (trig_in),
    .dig_frac_i    (frac_in),
    .dig_trig_en_o (enable_out),
    .data_o        (data_out),
    .trig_o        (trig_out),
    .frac_o        (frac_out),
    .trig_en_i     (enable_request)
  );

  always #0.357 clk = ~clk;

  logic [95:0]        data_last;
  logic [3:0]         trig_last;
  logic [47:0]        frac_last;
  logic [4*PATHS-1:0] request_last;
  logic               reset_last;
  int                 errors;

  task automatic randomize_inputs();
    data_in        = {$urandom(), $urandom(), $urandom()};
    trig_in        = 4'($urandom());
    frac_in        = {16'($urandom()), $urandom()};
    enable_request = (4*PATHS)'($urandom());
  endtask

  initial begin
    errors = 0;
    rst    = 1'b1;
    randomize_inputs();
    repeat (3) @(posedge clk);
    #0.1;
    if (enable_out !== 4'd0) begin
      errors++;
      $error("trigger enable %b during reset", enable_out);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      rst = (cycle % 1000) >= 990;
      randomize_inputs();
      data_last    = data_in;
      trig_last    = trig_in;
      frac_last    = frac_in;
      request_last = enable_request;
      reset_last   = rst;
      @(posedge clk);
      #0.1;
      if (data_out !== data_last || trig_out !== trig_last || frac_out !== frac_last) begin
        errors++;
        if (errors <= 10) $error("cycle %0d: port registers do not follow the inputs", cycle);
      end
      if (enable_out !== (reset_last ? 4'd0 : request_last[3:0] | request_last[7:4])) begin
        errors++;
        if (errors <= 10) $error("cycle %0d: trigger enable %b from requests %b", cycle, enable_out, request_last);
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS dig_if: %0d cycles", CYCLES);
    end else begin
      $error("UNIT FAIL dig_if: %0d errors", errors);
    end
    $finish;
  end

endmodule
