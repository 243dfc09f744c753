// ------------------------------------------------------------------------------
// psa_results.sv : result packets on the AXI4-Stream port
// ------------------------------------------------------------------------------

module psa_results #(
  parameter int PATHS = 2
) (
  input  logic                    clk_i,
  input  logic                    rst_i,

  input  logic [PATHS-1:0]        stream_req_i,
  output logic [PATHS-1:0]        stream_grant_o,
  output logic [PATHS-1:0]        stream_sent_o,
  input  logic [PATHS-1:0][10:0]  window_i,
  input  logic [PATHS-1:0][11:0]  bursts_i,
  input  logic [PATHS-1:0][15:0]  missed_i,

  output logic [PATHS-1:0]        read_o,
  output logic [9:0]              read_point_o,
  input  logic [PATHS-1:0]        read_valid_i,
  input  logic [PATHS-1:0][127:0] read_data_i,

  output logic [63:0]             res_tdata_o,
  output logic                    res_tvalid_o,
  output logic                    res_tlast_o,
  output logic                    res_tid_o,
  input  logic                    res_tready_i
);

  localparam logic [15:0] MARKER = 16'hFFFF;

  // Two words in flight or queued give half the port rate, which is ample
  // for one packet per measurement.
  localparam int SLOTS = 2;

  // ------------------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------------------

  logic        sending_q;
  logic        path_q;
  logic        grant_any;
  logic        grant_path;

  always_comb begin
    stream_grant_o = '0;
    grant_any      = 1'b0;
    grant_path     = 1'b0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (~sending_q & stream_req_i[p]) begin
        grant_any  = 1'b1;
        grant_path = 1'(p);
      end
    end
    if (grant_any) begin
      stream_grant_o[grant_path] = 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (grant_any) begin
      path_q <= grant_path;
    end
  end

  // ------------------------------------------------------------------------------
  // Selected path
  // ------------------------------------------------------------------------------

  logic [10:0]  grant_window;
  logic [11:0]  grant_bursts;
  logic [15:0]  grant_missed;
  logic [10:0]  window;
  logic         word_valid;
  logic [127:0] word_data;

  always_comb begin
    grant_window = window_i[0];
    grant_bursts = bursts_i[0];
    grant_missed = missed_i[0];
    window       = window_i[0];
    word_valid   = read_valid_i[0];
    word_data    = read_data_i[0];
    for (int p = 1; p < PATHS; p++) begin
      if (grant_path == 1'(p)) begin
        grant_window = window_i[p];
        grant_bursts = bursts_i[p];
        grant_missed = missed_i[p];
      end
      if (path_q == 1'(p)) begin
        window     = window_i[p];
        word_valid = read_valid_i[p];
        word_data  = read_data_i[p];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Readout requests
  // ------------------------------------------------------------------------------

  // Every request holds a slot from issue until its word has left the queue,
  // so a returning word always finds room.
  logic [1:0]  slots_used_q;
  logic [10:0] read_count_q;
  logic        issue;
  logic        pop;

  assign issue = sending_q & (read_count_q != window) & (slots_used_q != 2'(SLOTS));

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      slots_used_q <= 2'd0;
    end else if (issue & ~pop) begin
      slots_used_q <= slots_used_q + 2'd1;
    end else if (pop & ~issue) begin
      slots_used_q <= slots_used_q - 2'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (grant_any) begin
      read_count_q <= 11'd0;
    end else if (issue) begin
      read_count_q <= read_count_q + 11'd1;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_read
    assign read_o[p] = issue & (path_q == 1'(p));
  end

  assign read_point_o = read_count_q[9:0];

  // ------------------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------------------

  logic [127:0] queue_q [SLOTS];
  logic         write_slot_q;
  logic         read_slot_q;
  logic [1:0]   queued_q;

  always_ff @(posedge clk_i) begin
    if (word_valid) begin
      queue_q[write_slot_q] <= word_data;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      queued_q     <= 2'd0;
    end else begin
      if (word_valid) begin
        write_slot_q <= ~write_slot_q;
      end
      if (pop) begin
        read_slot_q <= ~read_slot_q;
      end
      if (word_valid & ~pop) begin
        queued_q <= queued_q + 2'd1;
      end else if (pop & ~word_valid) begin
        queued_q <= queued_q - 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------------

  // A beat is loaded only when the register is empty or its beat is taken
  // in this cycle, so an offered beat never changes or disappears.
  logic         load;
  logic         beat_ready;
  logic         half_q;
  logic [10:0]  points_sent_q;
  logic         final_point;
  logic [127:0] head;
  logic         tvalid_q;
  logic         tlast_q;
  logic         tid_q;
  logic [63:0]  tdata_q;

  assign head        = queue_q[read_slot_q];
  assign final_point = points_sent_q == (window - 11'd1);
  assign load        = ~tvalid_q | res_tready_i;
  assign beat_ready  = sending_q & (queued_q != 2'd0);
  assign pop         = load & beat_ready & half_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      tvalid_q <= 1'b0;
      tlast_q  <= 1'b0;
      tid_q    <= 1'b0;
    end else if (grant_any) begin
      tvalid_q <= 1'b1;
      tlast_q  <= 1'b0;
      tid_q    <= grant_path;
    end else if (load) begin
      tvalid_q <= beat_ready;
      tlast_q  <= beat_ready & half_q & final_point;
    end
  end

  always_ff @(posedge clk_i) begin
    if (grant_any) begin
      tdata_q <= {MARKER, grant_path, grant_window, grant_bursts, 8'h00, grant_missed};
    end else if (load & beat_ready) begin
      tdata_q <= half_q ? head[127:64] : head[63:0];
    end
  end

  always_ff @(posedge clk_i) begin
    if (grant_any) begin
      half_q        <= 1'b0;
      points_sent_q <= 11'd0;
    end else if (load & beat_ready) begin
      half_q        <= ~half_q;
      points_sent_q <= points_sent_q + 11'(half_q);
    end
  end

  // ------------------------------------------------------------------------------
  // Packet end
  // ------------------------------------------------------------------------------

  logic sent;

  assign sent = tvalid_q & res_tready_i & tlast_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      sending_q <= 1'b0;
    end else if (grant_any) begin
      sending_q <= 1'b1;
    end else if (sent) begin
      sending_q <= 1'b0;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_sent
    assign stream_sent_o[p] = sent & (tid_q == 1'(p));
  end

  assign res_tdata_o  = tdata_q;
  assign res_tvalid_o = tvalid_q;
  assign res_tlast_o  = tlast_q;
  assign res_tid_o    = tid_q;

endmodule
