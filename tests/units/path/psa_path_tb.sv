// ------------------------------------------------------------------------------
// psa_path_tb.sv : path clock gate against the path state
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_path_tb;

  // ------------------------------------------------------------------------------
  // Clock, inputs and the unit
  // ------------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.357 clk = ~clk;

  logic         cmd_valid = 1'b0;
  logic         cmd_arm   = 1'b0;
  logic         cmd_abort = 1'b0;
  logic         cmd_accept;
  logic [95:0]  dig_data;
  logic [3:0]   dig_trig;
  logic [47:0]  dig_frac;
  logic [3:0]   trig_en;
  logic         stream_req;
  logic         stream_send;
  logic [10:0]  window;
  logic [11:0]  bursts;
  logic         read_valid;
  logic [127:0] read_data;
  logic         busy;
  logic         ref_done;
  logic         done;
  logic [11:0]  bursts_done;
  logic [15:0]  missed;

  psa_path dut (
    .clk_i          (clk),
    .rst_i          (rst),
    .scan_en_i      (scan_en),
    .cmd_valid_i    (cmd_valid),
    .cmd_arm_i      (cmd_arm),
    .cmd_abort_i    (cmd_abort),
    .cmd_channel_i  (2'd0),
    .cmd_tuning_i   (32'h3851_EBA6),
    .cmd_window_i   (11'd8),
    .cmd_bursts_i   (12'd2),
    .cmd_accept_o   (cmd_accept),
    .abort_i        (1'b0),
    .dig_data_i     (dig_data),
    .dig_trig_i     (dig_trig),
    .dig_frac_i     (dig_frac),
    .trig_en_o      (trig_en),
    .stream_req_o   (stream_req),
    .stream_send_o  (stream_send),
    .stream_grant_i (1'b0),
    .stream_sent_i  (1'b0),
    .window_o       (window),
    .bursts_o       (bursts),
    .read_i         (1'b0),
    .read_point_i   (10'd0),
    .read_valid_o   (read_valid),
    .read_data_o    (read_data),
    .busy_o         (busy),
    .ref_done_o     (ref_done),
    .done_o         (done),
    .bursts_done_o  (bursts_done),
    .missed_o       (missed)
  );

  // Noise with triggers in a quarter of the cycles
  always @(negedge clk) begin
    dig_data <= {$urandom, $urandom, $urandom};
    dig_frac <= {$urandom, $urandom};
    dig_trig <= 4'($urandom) & 4'($urandom);
  end

  // ------------------------------------------------------------------------------
  // Gate check
  // ------------------------------------------------------------------------------

  // The gate opens for a rising edge when, in the low phase before it, the
  // path is busy, the reset is applied or scan shift is selected. Every edge
  // is checked, so an idle path must see no edge at all.
  int  errors     = 0;
  int  checked    = 0;
  int  idle_edges = 0;
  bit  checking   = 1'b0;
  bit  open_gate;

  always @(negedge clk) begin
    #0.1;
    open_gate = busy | rst | scan_en;
  end

  always @(posedge clk) begin
    #0.05;
    if (checking) begin
      checked++;
      if (dut.gclk !== open_gate) begin
        errors++;
        if (errors <= 8) begin
          $display("ERROR %0.3f ns: gated clock %b at a rising edge, busy %b, reset %b, scan %b",
                   $realtime, dut.gclk, busy, rst, scan_en);
        end
      end
      if (open_gate === 1'b0) begin
        idle_edges++;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  task automatic command(input bit arm, input bit abort);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_arm   = arm;
    cmd_abort = abort;
    #0.1;
    if (cmd_accept !== 1'b1) begin
      errors++;
      $display("ERROR %0.3f ns: command not accepted", $realtime);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;

    // Idle, armed and measuring, aborted, idle again
    repeat (100) @(negedge clk);
    command(1'b1, 1'b0);
    repeat (300) @(negedge clk);
    command(1'b0, 1'b1);
    repeat (100) @(negedge clk);

    // Scan shift passes the clock to an idle path
    scan_en = 1'b1;
    repeat (20) @(negedge clk);
    scan_en = 1'b0;
    repeat (50) @(negedge clk);

    // Reset of an idle path
    rst = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (50) @(negedge clk);
    checking = 1'b0;

    if (idle_edges < 200) begin
      errors++;
      $display("ERROR: only %0d idle edges were checked", idle_edges);
    end
    if (errors == 0) begin
      $display("UNIT PASS path: %0d rising edges, %0d of them idle", checked, idle_edges);
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
