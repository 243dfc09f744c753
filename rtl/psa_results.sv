// ------------------------------------------------------------------------------
// psa_results.sv : result packets on the AXI4-Stream port
// ------------------------------------------------------------------------------

module psa_results #(
  parameter int PATHS = 2
) (
  input  logic                    clk_i,
  input  logic                    rst_i,

  input  logic [PATHS-1:0]        stream_req_i,
  input  logic [PATHS-1:0]        stream_send_i,
  output logic [PATHS-1:0]        stream_grant_o,
  output logic [PATHS-1:0]        stream_sent_o,
  input  logic [PATHS-1:0][10:0]  window_i,
  input  logic [PATHS-1:0][11:0]  bursts_i,
  input  logic [PATHS-1:0][15:0]  missed_i,
  input  logic [PATHS-1:0]        saturated_i,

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

  // Two words in flight or queued give about half the port rate, which is
  // ample for one packet per measurement.
  localparam int SLOTS = 2;

  typedef enum logic [1:0] {
    FREE,
    GRANTED,
    SENDING
  } owner_e;

  // ------------------------------------------------------------------------------
  // Path requests
  // ------------------------------------------------------------------------------

  // The window units sit far from the port, so their levels are registered
  // on arrival and every signal back to them leaves from a register.
  logic [PATHS-1:0] req_q;
  logic [PATHS-1:0] send_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      req_q  <= '0;
      send_q <= '0;
    end else begin
      req_q  <= stream_req_i;
      send_q <= stream_send_i;
    end
  end

  // ------------------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------------------

  // A grant is a proposal. The window either takes it, and then shows send
  // until its packet has gone, or has been aborted first and drops its
  // request, which withdraws the grant. The header is offered only after
  // the window has taken the grant, so an abort never meets an offered header.
  owner_e           state_q;
  logic             owner_q;
  logic [PATHS-1:0] grant_q;
  logic             pick_any;
  logic             pick;
  logic             start;
  logic             withdraw;
  logic             sent;

  always_comb begin
    pick_any = 1'b0;
    pick     = 1'b0;
    for (int p = PATHS - 1; p >= 0; p--) begin
      if (req_q[p]) begin
        pick_any = 1'b1;
        pick     = 1'(p);
      end
    end
  end

  assign start    = (state_q == GRANTED) & send_q[owner_q];
  assign withdraw = (state_q == GRANTED) & ~send_q[owner_q] & ~req_q[owner_q];

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      state_q <= FREE;
      grant_q <= '0;
    end else begin
      case (state_q)
        FREE: begin
          if (pick_any) begin
            state_q       <= GRANTED;
            grant_q[pick] <= 1'b1;
          end
        end
        GRANTED: begin
          if (start) begin
            state_q <= SENDING;
            grant_q <= '0;
          end else if (withdraw) begin
            state_q <= FREE;
            grant_q <= '0;
          end
        end
        default: begin
          if (sent) begin
            state_q <= FREE;
          end
        end
      endcase
    end
  end

  assign stream_grant_o = grant_q;

  // Packet fields are copied at the grant. The window keeps them unchanged
  // from its request until the packet has gone, and its saturation flag is
  // set only before it requests. The word select is a copy of the owner, to
  // keep its 128 loads off the control logic.
  logic [63:0] header_q;
  logic [10:0] window_q;
  logic        word_owner_q;

  always_ff @(posedge clk_i) begin
    if ((state_q == FREE) & pick_any) begin
      owner_q      <= pick;
      word_owner_q <= pick;
      header_q     <= {MARKER, pick, window_i[pick], bursts_i[pick], 7'h00, saturated_i[pick], missed_i[pick]};
      window_q     <= window_i[pick];
    end
  end

  // ------------------------------------------------------------------------------
  // Readout requests
  // ------------------------------------------------------------------------------

  // Every request holds a slot from issue until its word has left the queue,
  // so a returning word always finds room.
  logic             sending;
  logic [1:0]       slots_used_q;
  logic [10:0]      read_count_q;
  logic [PATHS-1:0] read_q;
  logic [9:0]       read_point_q;
  logic             issue;
  logic             pop;

  assign sending = state_q == SENDING;
  assign issue   = sending & (read_count_q != window_q) & (slots_used_q != 2'(SLOTS));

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
    if (start) begin
      read_count_q <= 11'd0;
    end else if (issue) begin
      read_count_q <= read_count_q + 11'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      read_q <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        read_q[p] <= issue & (owner_q == 1'(p));
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (issue) begin
      read_point_q <= read_count_q[9:0];
    end
  end

  assign read_o       = read_q;
  assign read_point_o = read_point_q;

  // ------------------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------------------

  logic         word_valid;
  logic [127:0] word_data;

  always_comb begin
    word_valid = read_valid_i[0];
    word_data  = read_data_i[0];
    for (int p = 1; p < PATHS; p++) begin
      if (word_owner_q == 1'(p)) begin
        word_valid = read_valid_i[p];
        word_data  = read_data_i[p];
      end
    end
  end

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
  // Beats
  // ------------------------------------------------------------------------------

  logic         header_due_q;
  logic         half_q;
  logic [10:0]  points_sent_q;
  logic [127:0] head;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_take;
  logic         skid_valid_q;

  assign head       = queue_q[read_slot_q];
  assign beat_valid = sending & (header_due_q | (queued_q != 2'd0));
  assign beat_data  = header_due_q ? header_q : (half_q ? head[127:64] : head[63:0]);
  assign beat_last  = ~header_due_q & half_q & (points_sent_q == (window_q - 11'd1));
  assign beat_take  = beat_valid & ~skid_valid_q;
  assign pop        = beat_take & ~header_due_q & half_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      header_due_q <= 1'b0;
    end else if (start) begin
      header_due_q <= 1'b1;
    end else if (beat_take) begin
      header_due_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (start) begin
      half_q        <= 1'b0;
      points_sent_q <= 11'd0;
    end else if (beat_take & ~header_due_q) begin
      half_q        <= ~half_q;
      points_sent_q <= points_sent_q + 11'(half_q);
    end
  end

  // ------------------------------------------------------------------------------
  // Output register and skid buffer
  // ------------------------------------------------------------------------------

  // Only the output register and the skid flag see res_tready_i. A beat that
  // arrives while the output waits is parked in the skid register, and the
  // beat logic above sees only the registered skid flag. The valid pin has a
  // register of its own, so that the internal loads stay off the pin path.
  logic        tvalid_q;
  logic        tvalid_pin_q;
  logic        tlast_q;
  logic        tid_q;
  logic [63:0] tdata_q;
  logic        skid_last_q;
  logic        skid_id_q;
  logic [63:0] skid_data_q;
  logic        output_free;

  assign output_free = ~tvalid_q | res_tready_i;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      tvalid_q     <= 1'b0;
      tvalid_pin_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (output_free) begin
      tvalid_q     <= skid_valid_q | beat_take;
      tvalid_pin_q <= skid_valid_q | beat_take;
      skid_valid_q <= 1'b0;
    end else if (beat_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (beat_take) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
      skid_id_q   <= owner_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (output_free & skid_valid_q) begin
      tdata_q <= skid_data_q;
    end else if (output_free & beat_take) begin
      tdata_q <= beat_data;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      tlast_q <= 1'b0;
      tid_q   <= 1'b0;
    end else if (output_free & skid_valid_q) begin
      tlast_q <= skid_last_q;
      tid_q   <= skid_id_q;
    end else if (output_free & beat_take) begin
      tlast_q <= beat_last;
      tid_q   <= owner_q;
    end
  end

  assign res_tdata_o  = tdata_q;
  assign res_tvalid_o = tvalid_pin_q;
  assign res_tlast_o  = tlast_q;
  assign res_tid_o    = tid_q;

  // ------------------------------------------------------------------------------
  // Packet end
  // ------------------------------------------------------------------------------

  // The last beat is seen one cycle after its transfer, so done follows the
  // transfer edge by two cycles at the window.
  logic [PATHS-1:0] sent_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      sent_q <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        sent_q[p] <= tvalid_q & tlast_q & res_tready_i & (tid_q == 1'(p));
      end
    end
  end

  assign sent          = |sent_q;
  assign stream_sent_o = sent_q;

endmodule
