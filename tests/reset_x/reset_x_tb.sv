// ------------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset
// ------------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_x_tb;

  localparam time CORE_PERIOD  = 714;
  localparam time APB_PERIOD   = 10_000;
  localparam time RESET_LENGTH = 80_000;
  localparam int  APB_CYCLES   = 400;

  logic        clk_i;
  logic        rst_ni;
  logic [95:0] dig_data_i;
  logic [3:0]  dig_trig_i;
  logic [47:0] dig_frac_i;
  logic [3:0]  dig_trig_en_o;
  logic [63:0] res_tdata_o;
  logic        res_tvalid_o;
  logic        res_tlast_o;
  logic        res_tid_o;
  logic        res_tready_i;
  logic        apb_pclk_i;
  logic        apb_presetn_i;
  logic        apb_psel_i;
  logic        apb_penable_i;
  logic        apb_pwrite_i;
  logic [11:0] apb_paddr_i;
  logic [31:0] apb_pwdata_i;
  logic [31:0] apb_prdata_o;
  logic        apb_pready_o;
  logic        apb_pslverr_o;
  logic        scan_en_i;
  logic [15:0] scan_in_i;
  logic [15:0] scan_out_o;

  pomelo_psa dut (.*);

  // Clocks
  // The APB clock starts a third of a core period late, so the edges of the two
  // clocks never coincide.
  initial begin
    clk_i = 1'b0;
    forever #(CORE_PERIOD / 2) clk_i = ~clk_i;
  end

  initial begin
    apb_pclk_i = 1'b0;
    #(CORE_PERIOD / 3);
    forever #(APB_PERIOD / 2) apb_pclk_i = ~apb_pclk_i;
  end

  // Idle inputs, both resets for their minimum length
  initial begin
    rst_ni        = 1'b0;
    apb_presetn_i = 1'b0;
    dig_data_i    = '0;
    dig_trig_i    = '0;
    dig_frac_i    = '0;
    res_tready_i  = 1'b1;
    apb_psel_i    = 1'b0;
    apb_penable_i = 1'b0;
    apb_pwrite_i  = 1'b0;
    apb_paddr_i   = '0;
    apb_pwdata_i  = '0;
    scan_en_i     = 1'b0;
    scan_in_i     = '0;
    #RESET_LENGTH;
    rst_ni        = 1'b1;
    apb_presetn_i = 1'b1;
  end

  // Checks from the end of the reset pulse
  int samples;
  int unknown;

  task automatic check_outputs(string edge_name);
    samples++;
    if ($isunknown({dig_trig_en_o, res_tvalid_o, res_tlast_o, res_tid_o, apb_pready_o, apb_pslverr_o,
                    scan_out_o})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("reset_x_tb: %0t ps (%s): dig_trig_en_o %b res_tvalid_o %b res_tlast_o %b res_tid_o %b",
                 $time, edge_name, dig_trig_en_o, res_tvalid_o, res_tlast_o, res_tid_o);
        $display("reset_x_tb:     apb_pready_o %b apb_pslverr_o %b scan_out_o %b",
                 apb_pready_o, apb_pslverr_o, scan_out_o);
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    #RESET_LENGTH;
    fork
      begin
        repeat (APB_CYCLES) begin
          @(negedge apb_pclk_i);
          check_outputs("apb_pclk_i falls");
        end
      end
      begin
        forever begin
          @(negedge clk_i);
          check_outputs("clk_i falls");
        end
      end
    join_any
    disable fork;

    $display("reset_x_tb: %0d samples over %0d APB cycles after the reset, %0d with an unknown control output",
             samples, APB_CYCLES, unknown);
    if (unknown != 0) begin
      $display("0 passed, 1 failed");
      $error("reset_x_tb: a control output is X or Z after the reset");
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
