// ------------------------------------------------------------------------------
// psa_window.sv : measurement sequencing, trigger windows and status
// ------------------------------------------------------------------------------

module psa_window #(
  parameter int ENABLE_LAG  = 3,
  parameter int FILL_CYCLES = 7
) (
  input  logic        clk_i,
  input  logic        rst_i,

  input  logic        cmd_valid_i,
  input  logic        cmd_arm_i,
  input  logic        cmd_abort_i,
  input  logic [1:0]  cmd_channel_i,
  input  logic [31:0] cmd_tuning_i,
  input  logic [10:0] cmd_window_i,
  input  logic [11:0] cmd_bursts_i,
  output logic        cmd_accept_o,
  input  logic        abort_i,

  output logic [1:0]  channel_o,
  output logic [31:0] tuning_o,
  output logic [10:0] window_o,
  output logic [11:0] bursts_o,

  input  logic        trig_i,
  input  logic [11:0] frac_i,
  output logic        trig_en_o,

  output logic        active_o,
  output logic        clear_o,
  output logic        restart_o,
  output logic        tag_valid_o,
  output logic [23:0] tag_o,
  output logic [11:0] frac_o,
  output logic        burst_start_o,
  output logic [11:0] burst_start_index_o,

  input  logic        last_done_i,
  input  logic        pipeline_idle_i,
  input  logic        saturated_i,

  output logic        stream_req_o,
  output logic        stream_send_o,
  input  logic        stream_grant_i,
  input  logic        stream_sent_i,

  output logic        busy_o,
  output logic        ref_done_o,
  output logic        done_o,
  output logic [11:0] bursts_done_o,
  output logic [15:0] missed_o,
  output logic        saturated_o
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    RUN,
    DRAIN,
    STREAM,
    SEND
  } state_e;

  state_e state_q;

  // ------------------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------------------

  logic arm;
  logic abort_request;
  logic abortable;
  logic abort;

  assign arm           = cmd_valid_i & cmd_arm_i & (state_q == IDLE);
  assign abort_request = (cmd_valid_i & cmd_abort_i) | abort_i;

  // A grant seen in STREAM commits the path to its packet, and the header is
  // offered only after the commit, so an abort in the grant cycle loses.
  assign abortable = (state_q == FILL) | (state_q == RUN) | (state_q == DRAIN) | ((state_q == STREAM) & ~stream_grant_i);
  assign abort     = abort_request & abortable;

  assign cmd_accept_o = cmd_valid_i & ((cmd_arm_i & (state_q == IDLE)) | (cmd_abort_i & abortable));

  // ------------------------------------------------------------------------------
  // Configuration of the armed measurement
  // ------------------------------------------------------------------------------

  logic [1:0]  channel_q;
  logic [31:0] tuning_q;
  logic [10:0] window_q;
  logic [11:0] bursts_q;

  always_ff @(posedge clk_i) begin
    if (arm) begin
      channel_q <= cmd_channel_i;
      tuning_q  <= cmd_tuning_i;
      window_q  <= cmd_window_i;
      bursts_q  <= cmd_bursts_i;
    end
  end

  assign channel_o = channel_q;
  assign tuning_o  = tuning_q;
  assign window_o  = window_q;
  assign bursts_o  = bursts_q;

  // ------------------------------------------------------------------------------
  // Fill
  // ------------------------------------------------------------------------------

  // The first fill cycle clears the valid bits behind the path clock gate,
  // the second restarts the NCO, and the enable rises FILL_CYCLES after the
  // restart. Fill cycle 0 is also the first cycle in which the gate is open.
  logic [3:0] fill_count_q;
  logic       fill_end;

  assign fill_end = (state_q == FILL) & (fill_count_q == 4'(FILL_CYCLES));

  always_ff @(posedge clk_i) begin
    if (arm) begin
      fill_count_q <= 4'd0;
    end else if (state_q == FILL) begin
      fill_count_q <= fill_count_q + 4'd1;
    end
  end

  assign clear_o   = (state_q == FILL) & (fill_count_q == 4'd0);
  assign restart_o = (state_q == FILL) & (fill_count_q == 4'd1);

  // ------------------------------------------------------------------------------
  // Trigger enable and its view at the port
  // ------------------------------------------------------------------------------

  // A trigger reaches this unit ENABLE_LAG cycles after the enable value that
  // the port showed with it left this unit, so the enable is delayed by as much
  // to qualify the trigger.
  logic                  enable_q;
  logic [ENABLE_LAG-1:0] enable_delay_q;
  logic                  enable_seen;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      enable_delay_q <= '0;
    end else begin
      enable_delay_q <= {enable_delay_q[ENABLE_LAG-2:0], enable_q};
    end
  end

  assign enable_seen = enable_delay_q[ENABLE_LAG-1];
  assign trig_en_o   = enable_q;

  // ------------------------------------------------------------------------------
  // Accept and miss
  // ------------------------------------------------------------------------------

  logic        point_active_q;
  logic [9:0]  point_q;
  logic [11:0] burst_q;
  logic [12:0] next_burst_q;
  logic        window_last;
  logic        window_open;
  logic        bursts_remain;
  logic        final_burst;
  logic        accept;
  logic        miss;

  assign window_last   = point_active_q & (point_q == 10'(window_q - 11'd1));
  assign window_open   = point_active_q & ~window_last;
  assign bursts_remain = next_burst_q <= {1'b0, bursts_q};
  assign final_burst   = next_burst_q == {1'b0, bursts_q};
  assign accept        = (state_q == RUN) & trig_i & enable_seen & ~window_open & bursts_remain;
  assign miss          = (state_q == RUN) & trig_i & enable_seen & window_open;

  always_ff @(posedge clk_i) begin
    if (rst_i | arm | abort) begin
      enable_q <= 1'b0;
    end else if (fill_end) begin
      enable_q <= 1'b1;
    end else if (accept & final_burst) begin
      enable_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------------
  // Point and burst counters
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (rst_i | arm | abort) begin
      point_active_q <= 1'b0;
    end else if (accept) begin
      point_active_q <= 1'b1;
    end else if (window_last) begin
      point_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (accept) begin
      point_q <= 10'd0;
    end else if (point_active_q) begin
      point_q <= point_q + 10'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (arm) begin
      next_burst_q <= 13'd0;
    end else if (accept) begin
      next_burst_q <= next_burst_q + 13'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (accept) begin
      burst_q <= next_burst_q[11:0];
    end
  end

  // ------------------------------------------------------------------------------
  // Tag and fraction
  // ------------------------------------------------------------------------------

  // Burst fraction
  logic [11:0] frac_q;
  logic        burst_start_q;

  always_ff @(posedge clk_i) begin
    if (accept) begin
      frac_q <= frac_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      burst_start_q <= 1'b0;
    end else begin
      burst_start_q <= accept;
    end
  end

  assign tag_valid_o         = point_active_q;
  assign tag_o               = {burst_q == 12'd0, window_last, point_q, burst_q};
  assign frac_o              = frac_q;
  assign burst_start_o       = burst_start_q;
  assign burst_start_index_o = burst_q;

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  logic last_seen_q;

  // The last-point flag comes from the gated datapath, which holds its last
  // output while the path is stopped. After an abort it can still show the
  // old measurement's last point in the first fill cycle of the next, so it
  // is taken in DRAIN only, where it can belong to this measurement alone.
  always_ff @(posedge clk_i) begin
    if (rst_i | arm) begin
      last_seen_q <= 1'b0;
    end else if (last_done_i & (state_q == DRAIN)) begin
      last_seen_q <= 1'b1;
    end
  end

  // The last point is registered before the idle flag is read, so the flag
  // already covers it.
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      state_q <= IDLE;
    end else if (abort) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (arm) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (fill_end) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (~bursts_remain & window_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (last_seen_q & pipeline_idle_i) begin
            state_q <= STREAM;
          end
        end
        STREAM: begin
          if (stream_grant_i) begin
            state_q <= SEND;
          end
        end
        default: begin
          if (stream_sent_i) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign active_o     = state_q != IDLE;
  assign stream_req_o  = state_q == STREAM;
  assign stream_send_o = state_q == SEND;

  // ------------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------------

  logic        ref_done_q;
  logic        done_q;
  logic [11:0] bursts_done_q;
  logic [15:0] missed_q;

  always_ff @(posedge clk_i) begin
    if (rst_i | arm) begin
      ref_done_q    <= 1'b0;
      bursts_done_q <= 12'd0;
    end else if (window_last & (burst_q == 12'd0)) begin
      ref_done_q <= 1'b1;
    end else if (window_last) begin
      bursts_done_q <= bursts_done_q + 12'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i | arm) begin
      missed_q <= 16'd0;
    end else if (miss & (missed_q != 16'hFFFF)) begin
      missed_q <= missed_q + 16'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i | arm | abort) begin
      done_q <= 1'b0;
    end else if ((state_q == SEND) & stream_sent_i) begin
      done_q <= 1'b1;
    end
  end

  // The gated datapath can still show the last measurement's flags in the
  // first fill cycle, so they are taken in RUN and DRAIN only.
  logic saturated_q;

  always_ff @(posedge clk_i) begin
    if (rst_i | arm) begin
      saturated_q <= 1'b0;
    end else if (saturated_i & ((state_q == RUN) | (state_q == DRAIN))) begin
      saturated_q <= 1'b1;
    end
  end

  assign busy_o        = state_q != IDLE;
  assign ref_done_o    = ref_done_q;
  assign done_o        = done_q;
  assign bursts_done_o = bursts_done_q;
  assign missed_o      = missed_q;
  assign saturated_o   = saturated_q;

endmodule
