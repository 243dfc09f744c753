// ------------------------------------------------------------------------------
// psa_tb_id.sv : ID register and path registers for each PATHS
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_tb_id #(
  parameter int PATHS = 2
);

  localparam int          REVISION    = 2;
  localparam logic [31:0] ID_VALUE    = 32'h5053_4100 | (REVISION << 4) | PATHS;
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] PATH_BASE   = 12'h100;
  localparam logic [11:0] PATH_STRIDE = 12'h040;
  localparam logic [11:0] REG_WINDOW  = 12'h0C;
  localparam logic [11:0] REG_STATUS  = 12'h14;
  localparam real         RESET_NS    = 80.0;

  // ------------------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------------------

  logic clk_i         = 1'b0;
  logic apb_pclk_i    = 1'b0;
  logic rst_ni        = 1'b0;
  logic apb_presetn_i = 1'b0;

  always #0.357 clk_i = ~clk_i;
  always #5.0 apb_pclk_i = ~apb_pclk_i;

  logic [3:0]  dig_trig_en_o;
  logic [63:0] res_tdata_o;
  logic        res_tvalid_o;
  logic        res_tlast_o;
  logic        res_tid_o;
  logic        apb_psel_i    = 1'b0;
  logic        apb_penable_i = 1'b0;
  logic        apb_pwrite_i  = 1'b0;
  logic [11:0] apb_paddr_i   = '0;
  logic [31:0] apb_pwdata_i  = '0;
  logic [31:0] apb_prdata_o;
  logic        apb_pready_o;
  logic        apb_pslverr_o;
  logic [15:0] scan_out_o;

  pomelo_psa #(
    .PATHS (PATHS)
  ) dut (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .dig_data_i    (96'h0),
    .dig_trig_i    (4'h0),
    .dig_frac_i    (48'h0),
    .dig_trig_en_o (dig_trig_en_o),
    .res_tdata_o   (res_tdata_o),
    .res_tvalid_o  (res_tvalid_o),
    .res_tlast_o   (res_tlast_o),
    .res_tid_o     (res_tid_o),
    .res_tready_i  (1'b1),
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
    .scan_en_i     (1'b0),
    .scan_in_i     (16'h0),
    .scan_out_o    (scan_out_o)
  );

  // ------------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------------

  int errors = 0;
  int reads  = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [PATHS %0d] %s (at %0.3f ns)", PATHS, message, $realtime);
  endfunction

  // Inputs change on the falling edge, and the response is read 1 ns later
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waited;
    waited = 0;
    @(negedge apb_pclk_i);
    apb_psel_i    = 1'b1;
    apb_penable_i = 1'b0;
    apb_pwrite_i  = write;
    apb_paddr_i   = addr;
    apb_pwdata_i  = data;
    @(negedge apb_pclk_i);
    apb_penable_i = 1'b1;
    forever begin
      #1.0;
      if (apb_pready_o === 1'b1)
        break;
      if (++waited > 200) begin
        fail($sformatf("no PREADY for %s of %03h", write ? "a write" : "a read", addr));
        break;
      end
      @(negedge apb_pclk_i);
    end
    read_data = apb_prdata_o;
    error = apb_pslverr_o;
    @(negedge apb_pclk_i);
    apb_psel_i    = 1'b0;
    apb_penable_i = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input bit refused = 0);
    logic [31:0] data;
    logic        error;
    access(1'b0, addr, '0, data, error);
    reads++;
    if (error !== refused || data !== expected)
      fail($sformatf("read of %03h gave %08h with PSLVERR %b, expected %08h with %b", addr, data, error,
                     expected, refused));
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] value, input bit refused);
    logic [31:0] data;
    logic        error;
    access(1'b1, addr, value, data, error);
    if (error !== refused)
      fail($sformatf("write of %03h gave PSLVERR %b, expected %b", addr, error, refused));
  endtask

  // ------------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------------

  initial begin
    fork
      begin
        #(20000.0);
        fail("watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    #(RESET_NS + 20.0);
    rst_ni = 1'b1;
    apb_presetn_i = 1'b1;
    repeat (20)
      @(posedge apb_pclk_i);

    // Revision and path count
    check_read(ADDR_ID, ID_VALUE);
    check_write(ADDR_ID, 32'h0, 1'b1);
    check_read(ADDR_ID, ID_VALUE);

    // Registers of each path, and none beyond them
    for (int p = 0; p < 2; p++) begin
      if (p < PATHS) begin
        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_STATUS, 32'h0);
        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'd8);
      end
      else begin
        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_STATUS, 32'h0, 1'b1);
        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'h0, 1'b1);
        check_write(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'd16, 1'b1);
      end
    end

    // First access after an APB reset
    @(negedge apb_pclk_i);
    apb_presetn_i = 1'b0;
    #(RESET_NS);
    @(negedge apb_pclk_i);
    #(1.0);
    apb_presetn_i = 1'b1;
    check_read(ADDR_ID, ID_VALUE);

    $display("PATHS %0d: %0d reads checked, ID %08h", PATHS, reads, ID_VALUE);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
