// ------------------------------------------------------------------------------
// pomelo_psa.sv : pulse-to-pulse amplitude and phase stability analyzer
// ------------------------------------------------------------------------------

module pomelo_psa #(
  parameter int PATHS = 2
) (
  input  logic         clk_i,
  input  logic         rst_ni,

  // Digitizer
  input  logic [95:0]  dig_data_i,
  input  logic [3:0]   dig_trig_i,
  input  logic [47:0]  dig_frac_i,
  output logic [3:0]   dig_trig_en_o,

  // Results stream
  output logic [63:0]  res_tdata_o,
  output logic         res_tvalid_o,
  output logic         res_tlast_o,
  output logic         res_tid_o,
  input  logic         res_tready_i,

  // APB
  input  logic         apb_pclk_i,
  input  logic         apb_presetn_i,
  input  logic         apb_psel_i,
  input  logic         apb_penable_i,
  input  logic         apb_pwrite_i,
  input  logic [11:0]  apb_paddr_i,
  input  logic [31:0]  apb_pwdata_i,
  output logic [31:0]  apb_prdata_o,
  output logic         apb_pready_o,
  output logic         apb_pslverr_o,

  // Scan
  input  logic         scan_en_i,
  input  logic [15:0]  scan_in_i,
  output logic [15:0]  scan_out_o
);

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  logic core_rst;
  logic apb_rst;

  psa_reset_sync u_core_reset_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .rst_o  (core_rst)
  );

  psa_reset_sync u_apb_reset_sync (
    .clk_i  (apb_pclk_i),
    .rst_ni (apb_presetn_i),
    .rst_o  (apb_rst)
  );

  // ------------------------------------------------------------------------------
  // Digitizer port
  // ------------------------------------------------------------------------------

  logic [95:0]          port_data;
  logic [3:0]           port_trig;
  logic [47:0]          port_frac;
  logic [4*PATHS-1:0]   path_trig_en;

  psa_dig_if #(
    .PATHS (PATHS)
  ) u_dig_if (
    .clk_i         (clk_i),
    .rst_i         (core_rst),
    .dig_data_i    (dig_data_i),
    .dig_trig_i    (dig_trig_i),
    .dig_frac_i    (dig_frac_i),
    .dig_trig_en_o (dig_trig_en_o),
    .data_o        (port_data),
    .trig_o        (port_trig),
    .frac_o        (port_frac),
    .trig_en_i     (path_trig_en)
  );

  // ------------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------------

  logic                    apb_rst_seen;
  logic [PATHS-1:0]        cmd_valid;
  logic                    cmd_arm;
  logic                    cmd_abort;
  logic [1:0]              cmd_channel;
  logic [31:0]             cmd_tuning;
  logic [10:0]             cmd_window;
  logic [11:0]             cmd_bursts;
  logic [PATHS-1:0]        cmd_accept;
  logic [PATHS-1:0]        status_busy;
  logic [PATHS-1:0]        status_ref_done;
  logic [PATHS-1:0]        status_done;
  logic [PATHS-1:0][11:0]  status_bursts;
  logic [PATHS-1:0][15:0]  status_missed;
  logic [PATHS-1:0]        status_saturated;

  psa_apb_regs #(
    .PATHS (PATHS)
  ) u_apb_regs (
    .apb_clk_i         (apb_pclk_i),
    .apb_rst_i         (apb_rst),
    .rst_ni            (rst_ni),
    .apb_psel_i        (apb_psel_i),
    .apb_penable_i     (apb_penable_i),
    .apb_pwrite_i      (apb_pwrite_i),
    .apb_paddr_i       (apb_paddr_i[11:2]),
    .apb_pwdata_i      (apb_pwdata_i),
    .apb_prdata_o      (apb_prdata_o),
    .apb_pready_o      (apb_pready_o),
    .apb_pslverr_o     (apb_pslverr_o),
    .clk_i             (clk_i),
    .rst_i             (core_rst),
    .apb_presetn_i     (apb_presetn_i),
    .apb_rst_seen_o    (apb_rst_seen),
    .cmd_valid_o       (cmd_valid),
    .cmd_arm_o         (cmd_arm),
    .cmd_abort_o       (cmd_abort),
    .cmd_channel_o     (cmd_channel),
    .cmd_tuning_o      (cmd_tuning),
    .cmd_window_o      (cmd_window),
    .cmd_bursts_o      (cmd_bursts),
    .cmd_accept_i      (cmd_accept),
    .status_busy_i     (status_busy),
    .status_ref_done_i (status_ref_done),
    .status_done_i     (status_done),
    .status_bursts_i   (status_bursts),
    .status_missed_i    (status_missed),
    .status_saturated_i (status_saturated)
  );

  // ------------------------------------------------------------------------------
  // Analysis paths
  // ------------------------------------------------------------------------------

  logic [PATHS-1:0]        stream_req;
  logic [PATHS-1:0]        stream_send;
  logic [PATHS-1:0]        stream_grant;
  logic [PATHS-1:0]        stream_sent;
  logic [PATHS-1:0][10:0]  path_window;
  logic [PATHS-1:0][11:0]  path_bursts;
  logic [PATHS-1:0]        read_request;
  logic [9:0]              read_point;
  logic [PATHS-1:0]        read_valid;
  logic [PATHS-1:0][127:0] read_data;

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    psa_path u_path (
      .clk_i          (clk_i),
      .rst_i          (core_rst),
      .scan_en_i      (scan_en_i),
      .cmd_valid_i    (cmd_valid[p]),
      .cmd_arm_i      (cmd_arm),
      .cmd_abort_i    (cmd_abort),
      .cmd_channel_i  (cmd_channel),
      .cmd_tuning_i   (cmd_tuning),
      .cmd_window_i   (cmd_window),
      .cmd_bursts_i   (cmd_bursts),
      .cmd_accept_o   (cmd_accept[p]),
      .abort_i        (apb_rst_seen),
      .dig_data_i     (port_data),
      .dig_trig_i     (port_trig),
      .dig_frac_i     (port_frac),
      .trig_en_o      (path_trig_en[4*p +: 4]),
      .stream_req_o   (stream_req[p]),
      .stream_send_o  (stream_send[p]),
      .stream_grant_i (stream_grant[p]),
      .stream_sent_i  (stream_sent[p]),
      .window_o       (path_window[p]),
      .bursts_o       (path_bursts[p]),
      .read_i         (read_request[p]),
      .read_point_i   (read_point),
      .read_valid_o   (read_valid[p]),
      .read_data_o    (read_data[p]),
      .busy_o         (status_busy[p]),
      .ref_done_o     (status_ref_done[p]),
      .done_o         (status_done[p]),
      .bursts_done_o  (status_bursts[p]),
      .missed_o       (status_missed[p]),
      .saturated_o    (status_saturated[p])
    );
  end

  // ------------------------------------------------------------------------------
  // Results port
  // ------------------------------------------------------------------------------

  psa_results #(
    .PATHS (PATHS)
  ) u_results (
    .clk_i          (clk_i),
    .rst_i          (core_rst),
    .stream_req_i   (stream_req),
    .stream_send_i  (stream_send),
    .stream_grant_o (stream_grant),
    .stream_sent_o  (stream_sent),
    .window_i       (path_window),
    .bursts_i       (path_bursts),
    .missed_i       (status_missed),
    .saturated_i    (status_saturated),
    .read_o         (read_request),
    .read_point_o   (read_point),
    .read_valid_i   (read_valid),
    .read_data_i    (read_data),
    .res_tdata_o    (res_tdata_o),
    .res_tvalid_o   (res_tvalid_o),
    .res_tlast_o    (res_tlast_o),
    .res_tid_o      (res_tid_o),
    .res_tready_i   (res_tready_i)
  );

  // ------------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------------

  // The chains are stitched after synthesis, which rewires these ports.
  assign scan_out_o = 16'd0;

endmodule
