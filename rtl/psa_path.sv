// ------------------------------------------------------------------------------
// psa_path.sv : one analysis path from channel select to Welford
// ------------------------------------------------------------------------------

module psa_path (
  input  logic          clk_i,
  input  logic          rst_i,
  input  logic          scan_en_i,

  // Command crossing
  input  logic          cmd_valid_i,
  input  logic          cmd_arm_i,
  input  logic          cmd_abort_i,
  input  logic [1:0]    cmd_channel_i,
  input  logic [31:0]   cmd_tuning_i,
  input  logic [10:0]   cmd_window_i,
  input  logic [11:0]   cmd_bursts_i,
  output logic          cmd_accept_o,
  input  logic          abort_i,

  // Digitizer port registers
  input  logic [95:0]   dig_data_i,
  input  logic [3:0]    dig_trig_i,
  input  logic [47:0]   dig_frac_i,
  output logic [3:0]    trig_en_o,

  // Results
  output logic          stream_req_o,
  output logic          stream_send_o,
  input  logic          stream_grant_i,
  input  logic          stream_sent_i,
  output logic [10:0]   window_o,
  output logic [11:0]   bursts_o,
  input  logic          read_i,
  input  logic [9:0]    read_point_i,
  output logic          read_valid_o,
  output logic [127:0]  read_data_o,

  // Status
  output logic          busy_o,
  output logic          ref_done_o,
  output logic          done_o,
  output logic [11:0]   bursts_done_o,
  output logic [15:0]   missed_o,
  output logic          saturated_o
);

  // Tag: reference in 23, last point of the burst in 22, point in 21:12,
  // burst in 11:0. The valid bit travels beside it.
  localparam int TAG_WIDTH = 24;
  localparam int LAST_BIT  = 22;

  // ------------------------------------------------------------------------------
  // Path clock gate
  // ------------------------------------------------------------------------------

  // The reset opens the gate, so that a reset reaches the registers behind it.
  logic gclk;
  logic active;
  logic clear;
  logic datapath_rst;

  psa_clock_gate u_clock_gate (
    .clk_i     (clk_i),
    .en_i      (active | rst_i),
    .scan_en_i (scan_en_i),
    .gclk_o    (gclk)
  );

  assign datapath_rst = rst_i | clear;

  // ------------------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------------------

  logic [1:0]           channel;
  logic [31:0]          tuning;
  logic                 sel_trig;
  logic [11:0]          sel_frac;
  logic                 trig_en;
  logic                 restart;
  logic                 tag_valid;
  logic [TAG_WIDTH-1:0] tag;
  logic [11:0]          frac;
  logic                 burst_start;
  logic [11:0]          burst_start_index;
  logic                 last_done;
  logic                 pipeline_idle;
  logic                 hb_saturated;
  logic                 far_saturated;
  logic                 dev_saturated;
  logic                 point_saturated;

  assign point_saturated = far_saturated | dev_saturated;

  // A trigger at port cycle t reaches the window in t + 2, and the enable that
  // the port shows in t left the window in t - 1. The NCO restart marks port
  // cycle e - 8 as the phase origin when the enable first shows in e.
  psa_window #(
    .ENABLE_LAG  (3),
    .FILL_CYCLES (7)
  ) u_window (
    .clk_i               (clk_i),
    .rst_i               (rst_i),
    .cmd_valid_i         (cmd_valid_i),
    .cmd_arm_i           (cmd_arm_i),
    .cmd_abort_i         (cmd_abort_i),
    .cmd_channel_i       (cmd_channel_i),
    .cmd_tuning_i        (cmd_tuning_i),
    .cmd_window_i        (cmd_window_i),
    .cmd_bursts_i        (cmd_bursts_i),
    .cmd_accept_o        (cmd_accept_o),
    .abort_i             (abort_i),
    .channel_o           (channel),
    .tuning_o            (tuning),
    .window_o            (window_o),
    .bursts_o            (bursts_o),
    .trig_i              (sel_trig),
    .frac_i              (sel_frac),
    .trig_en_o           (trig_en),
    .active_o            (active),
    .clear_o             (clear),
    .restart_o           (restart),
    .tag_valid_o         (tag_valid),
    .tag_o               (tag),
    .frac_o              (frac),
    .burst_start_o       (burst_start),
    .burst_start_index_o (burst_start_index),
    .last_done_i         (last_done),
    .pipeline_idle_i     (pipeline_idle),
    .saturated_i         (point_saturated),
    .stream_req_o        (stream_req_o),
    .stream_send_o       (stream_send_o),
    .stream_grant_i      (stream_grant_i),
    .stream_sent_i       (stream_sent_i),
    .busy_o              (busy_o),
    .ref_done_o          (ref_done_o),
    .done_o              (done_o),
    .bursts_done_o       (bursts_done_o),
    .missed_o            (missed_o),
    .saturated_o         (saturated_o)
  );

  for (genvar c = 0; c < 4; c++) begin : g_trig_en
    assign trig_en_o[c] = trig_en & (channel == 2'(c));
  end

  // ------------------------------------------------------------------------------
  // Channel select
  // ------------------------------------------------------------------------------

  logic signed [11:0] sel_sample0;
  logic signed [11:0] sel_sample1;

  psa_chan_sel u_chan_sel (
    .clk_i     (gclk),
    .rst_i     (datapath_rst),
    .channel_i (channel),
    .data_i    (dig_data_i),
    .trig_i    (dig_trig_i),
    .frac_i    (dig_frac_i),
    .sample0_o (sel_sample0),
    .sample1_o (sel_sample1),
    .trig_o    (sel_trig),
    .frac_o    (sel_frac)
  );

  // The window registers its decision, so the samples wait one cycle to meet
  // their tag at the mixer.
  logic signed [11:0] sample0_q;
  logic signed [11:0] sample1_q;

  always_ff @(posedge gclk) begin
    sample0_q <= sel_sample0;
    sample1_q <= sel_sample1;
  end

  // ------------------------------------------------------------------------------
  // Downconverter
  // ------------------------------------------------------------------------------

  logic signed [15:0] sin0;
  logic signed [15:0] cos0;
  logic signed [15:0] sin1;
  logic signed [15:0] cos1;

  psa_nco u_nco (
    .clk_i     (gclk),
    .restart_i (restart),
    .tuning_i  (tuning),
    .sin0_o    (sin0),
    .cos0_o    (cos0),
    .sin1_o    (sin1),
    .cos1_o    (cos1)
  );

  logic                 mix_valid;
  logic [TAG_WIDTH-1:0] mix_tag;
  logic signed [15:0]   mix_real0;
  logic signed [15:0]   mix_imag0;
  logic signed [15:0]   mix_real1;
  logic signed [15:0]   mix_imag1;

  psa_mixer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_mixer (
    .clk_i     (gclk),
    .rst_i     (datapath_rst),
    .valid_i   (tag_valid),
    .tag_i     (tag),
    .sample0_i (sample0_q),
    .sample1_i (sample1_q),
    .sin0_i    (sin0),
    .cos0_i    (cos0),
    .sin1_i    (sin1),
    .cos1_i    (cos1),
    .valid_o   (mix_valid),
    .tag_o     (mix_tag),
    .real0_o   (mix_real0),
    .imag0_o   (mix_imag0),
    .real1_o   (mix_real1),
    .imag1_o   (mix_imag1)
  );

  logic                 hb_valid;
  logic [TAG_WIDTH-1:0] hb_tag;
  logic signed [15:0]   hb_real;
  logic signed [15:0]   hb_imag;

  psa_halfband #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_halfband (
    .clk_i       (gclk),
    .rst_i       (datapath_rst),
    .valid_i     (mix_valid),
    .tag_i       (mix_tag),
    .real0_i     (mix_real0),
    .imag0_i     (mix_imag0),
    .real1_i     (mix_real1),
    .imag1_i     (mix_imag1),
    .valid_o     (hb_valid),
    .tag_o       (hb_tag),
    .real_o      (hb_real),
    .imag_o      (hb_imag),
    .saturated_o (hb_saturated)
  );

  // ------------------------------------------------------------------------------
  // Alignment and CORDIC
  // ------------------------------------------------------------------------------

  // The window holds the fraction from the accept until the next accept, at
  // least 8 cycles, and point 0 reaches the aligner 7 cycles after leaving
  // the window, so the fraction is taken from the window directly.
  logic                 frac_load;
  logic                 far_valid;
  logic [TAG_WIDTH-1:0] far_tag;
  logic signed [15:0]   far_real;
  logic signed [15:0]   far_imag;

  assign frac_load = hb_valid & (hb_tag[21:12] == 10'd0);

  psa_farrow #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_farrow (
    .clk_i       (gclk),
    .rst_i       (datapath_rst),
    .real_i      (hb_real),
    .imag_i      (hb_imag),
    .valid_i     (hb_valid),
    .frac_load_i (frac_load),
    .frac_i      (frac),
    .tag_i       (hb_tag),
    .valid_o     (far_valid),
    .tag_o       (far_tag),
    .real_o      (far_real),
    .imag_o      (far_imag),
    .saturated_i (hb_saturated),
    .saturated_o (far_saturated)
  );

  logic                 cordic_valid;
  logic [TAG_WIDTH-1:0] cordic_tag;
  logic [15:0]          cordic_mag;
  logic [15:0]          cordic_phase;

  psa_cordic #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cordic (
    .clk_i   (gclk),
    .rst_i   (datapath_rst),
    .valid_i (far_valid),
    .tag_i   (far_tag),
    .real_i  (far_real),
    .imag_i  (far_imag),
    .valid_o (cordic_valid),
    .tag_o   (cordic_tag),
    .mag_o   (cordic_mag),
    .phase_o (cordic_phase)
  );

  // ------------------------------------------------------------------------------
  // Reference compare
  // ------------------------------------------------------------------------------

  logic                 dev_valid;
  logic [TAG_WIDTH-1:0] dev_tag;
  logic signed [15:0]   amp_dev;
  logic signed [15:0]   ph_dev;

  psa_compare #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_compare (
    .clk_i       (gclk),
    .rst_i       (datapath_rst),
    .valid_i     (cordic_valid),
    .tag_i       (cordic_tag),
    .mag_i       (cordic_mag),
    .phase_i     (cordic_phase),
    .valid_o     (dev_valid),
    .tag_o       (dev_tag),
    .amp_dev_o   (amp_dev),
    .ph_dev_o    (ph_dev),
    .saturated_o (dev_saturated)
  );

  logic burst_end;

  assign burst_end = dev_valid & dev_tag[LAST_BIT];
  assign last_done = burst_end & (dev_tag[11:0] == bursts_o);

  // ------------------------------------------------------------------------------
  // Reciprocal and Welford
  // ------------------------------------------------------------------------------

  // The reference burst never reaches the Welford unit, so it takes no 1/n.
  logic [17:0] recip;

  psa_recip u_recip (
    .clk_i   (gclk),
    .rst_i   (rst_i),
    .clear_i (clear),
    .start_i (burst_start & (burst_start_index != 12'd0)),
    .burst_i (burst_start_index),
    .take_i  (burst_end),
    .ready_o (),
    .recip_o (recip)
  );

  psa_welford u_welford (
    .clk_i        (gclk),
    .rst_i        (datapath_rst),
    .valid_i      (dev_valid),
    .point_i      (dev_tag[21:12]),
    .burst_i      (dev_tag[11:0]),
    .amp_dev_i    (amp_dev),
    .ph_dev_i     (ph_dev),
    .recip_i      (recip),
    .read_i       (read_i),
    .read_point_i (read_point_i),
    .read_valid_o (read_valid_o),
    .read_data_o  (read_data_o),
    .idle_o       (pipeline_idle)
  );

endmodule
