// ------------------------------------------------------------------------------
// psa_apb_regs.sv : APB register file and its clock-domain crossings
// ------------------------------------------------------------------------------

module psa_apb_regs #(
  parameter int PATHS = 2
) (
  // APB domain
  input  logic                    apb_clk_i,
  input  logic                    apb_rst_i,
  input  logic                    rst_ni,
  input  logic                    apb_psel_i,
  input  logic                    apb_penable_i,
  input  logic                    apb_pwrite_i,
  input  logic [11:2]             apb_paddr_i,
  input  logic [31:0]             apb_pwdata_i,
  output logic [31:0]             apb_prdata_o,
  output logic                    apb_pready_o,
  output logic                    apb_pslverr_o,

  // Core domain
  input  logic                    clk_i,
  input  logic                    rst_i,
  input  logic                    apb_presetn_i,
  output logic                    apb_rst_seen_o,
  output logic [PATHS-1:0]        cmd_valid_o,
  output logic                    cmd_arm_o,
  output logic                    cmd_abort_o,
  output logic [1:0]              cmd_channel_o,
  output logic [31:0]             cmd_tuning_o,
  output logic [10:0]             cmd_window_o,
  output logic [11:0]             cmd_bursts_o,
  input  logic [PATHS-1:0]        cmd_accept_i,
  input  logic [PATHS-1:0]        status_busy_i,
  input  logic [PATHS-1:0]        status_ref_done_i,
  input  logic [PATHS-1:0]        status_done_i,
  input  logic [PATHS-1:0][11:0]  status_bursts_i,
  input  logic [PATHS-1:0][15:0]  status_missed_i,
  input  logic [PATHS-1:0]        status_saturated_i
);

  // Revision 2
  localparam logic [31:0] ID_VALUE = 32'h5053_4120 | 32'(PATHS);

  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_CHANNEL = 4'd1;
  localparam logic [3:0] REG_TUNING  = 4'd2;
  localparam logic [3:0] REG_WINDOW  = 4'd3;
  localparam logic [3:0] REG_BURSTS  = 4'd4;
  localparam logic [3:0] REG_STATUS  = 4'd5;
  localparam logic [3:0] REG_MISSED  = 4'd6;

  localparam int STATUS_BITS = 31;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_REQUEST,
    CMD_RESULT,
    CMD_RETURN
  } cmd_state_e;

  // ------------------------------------------------------------------------------
  // Reset views across domains
  // ------------------------------------------------------------------------------

  logic core_rst_seen;
  logic apb_rst_seen;
  logic apb_endpoint_rst;
  logic core_endpoint_rst;

  psa_reset_sync u_core_reset_view (
    .clk_i  (apb_clk_i),
    .rst_ni (rst_ni),
    .rst_o  (core_rst_seen)
  );

  psa_reset_sync u_apb_reset_view (
    .clk_i  (clk_i),
    .rst_ni (apb_presetn_i),
    .rst_o  (apb_rst_seen)
  );

  assign apb_endpoint_rst  = apb_rst_i | core_rst_seen;
  assign core_endpoint_rst = rst_i | apb_rst_seen;
  assign apb_rst_seen_o    = apb_rst_seen;

  // ------------------------------------------------------------------------------
  // Handshake signals
  // ------------------------------------------------------------------------------

  logic                         cmd_req_q;
  logic                         cmd_req_core;
  logic                         cmd_ack_q;
  logic                         cmd_ack_apb;
  logic                         cmd_result_core_q;
  logic [1:0]                   cmd_path_q;
  logic                         cmd_arm_q;
  logic                         cmd_abort_q;

  logic                         status_req_q;
  logic                         status_req_apb;
  logic                         status_ack_q;
  logic                         status_ack_core;
  logic [PATHS-1:0][STATUS_BITS-1:0] status_snapshot_q;
  logic [PATHS-1:0]                  status_snapshot_saturated_q;

  // ------------------------------------------------------------------------------
  // APB decode
  // ------------------------------------------------------------------------------

  logic              transfer_start;
  logic              in_transfer_q;
  logic              id_hit;
  logic              block_hit;
  logic [1:0]        path_index;
  logic [3:0]        reg_index;
  logic              control_command;
  logic              status_read;

  // A transfer is taken in its first selected cycle, normally the setup
  // phase. One whose setup phase fell in a reset is taken in its access phase.
  assign transfer_start = apb_psel_i & ~in_transfer_q;
  assign status_read    = block_hit & ~apb_pwrite_i & ((reg_index == REG_STATUS) | (reg_index == REG_MISSED));
  assign path_index     = apb_paddr_i[7:6];
  assign reg_index      = apb_paddr_i[5:2];
  assign id_hit         = apb_paddr_i[11:2] == 10'd0;
  assign block_hit      = (apb_paddr_i[11:8] == 4'h1) & (32'(path_index) < PATHS) & (reg_index <= REG_MISSED);

  assign control_command = block_hit & apb_pwrite_i & (reg_index == REG_CONTROL) & (apb_pwdata_i[1:0] != 2'b00);

  // ------------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------------

  logic [PATHS-1:0][1:0]  channel_q;
  logic [PATHS-1:0][31:0] tuning_q;
  logic [PATHS-1:0][10:0] window_q;
  logic [PATHS-1:0][11:0] bursts_q;

  logic window_legal;
  logic bursts_legal;

  assign window_legal = (apb_pwdata_i >= 32'd8) & (apb_pwdata_i <= 32'd1024);
  assign bursts_legal = (apb_pwdata_i >= 32'd1) & (apb_pwdata_i <= 32'd4095);

  logic config_write;

  assign config_write = transfer_start & block_hit & apb_pwrite_i;

  for (genvar p = 0; p < PATHS; p++) begin : g_config
    logic selected;

    assign selected = config_write & (path_index == 2'(p));

    always_ff @(posedge apb_clk_i) begin
      if (apb_rst_i) begin
        channel_q[p] <= 2'd0;
        tuning_q[p]  <= 32'd0;
        window_q[p]  <= 11'd8;
        bursts_q[p]  <= 12'd1;
      end else if (selected) begin
        if (reg_index == REG_CHANNEL) begin
          channel_q[p] <= apb_pwdata_i[1:0];
        end
        if (reg_index == REG_TUNING) begin
          tuning_q[p] <= apb_pwdata_i;
        end
        if ((reg_index == REG_WINDOW) & window_legal) begin
          window_q[p] <= apb_pwdata_i[10:0];
        end
        if ((reg_index == REG_BURSTS) & bursts_legal) begin
          bursts_q[p] <= apb_pwdata_i[11:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Status copies
  // ------------------------------------------------------------------------------

  // After a command that changed the path, the copy is set from the command
  // and the next snapshot is dropped, because it may have been taken before
  // the core took the command. Snapshots are ordered, so the one after it is
  // always fresh.
  logic [PATHS-1:0]       copy_busy_q;
  logic [PATHS-1:0]       copy_ref_done_q;
  logic [PATHS-1:0]       copy_done_q;
  logic [PATHS-1:0][11:0] copy_bursts_q;
  logic [PATHS-1:0][15:0] copy_missed_q;
  logic [PATHS-1:0]       copy_skip_q;
  logic [PATHS-1:0]       copy_saturated_q;

  logic       status_capture;
  cmd_state_e cmd_state_q;
  logic       cmd_result_q;

  assign status_capture = status_req_apb & ~status_ack_q;

  for (genvar p = 0; p < PATHS; p++) begin : g_copy
    logic command_done;

    assign command_done = (cmd_state_q == CMD_RESULT) & cmd_result_q & (cmd_path_q == 2'(p));

    always_ff @(posedge apb_clk_i) begin
      if (apb_endpoint_rst) begin
        copy_busy_q[p]     <= 1'b0;
        copy_ref_done_q[p] <= 1'b0;
        copy_done_q[p]     <= 1'b0;
        copy_bursts_q[p]   <= 12'd0;
        copy_missed_q[p]   <= 16'd0;
        copy_skip_q[p]     <= 1'b0;
      end else if (command_done & cmd_abort_q) begin
        copy_busy_q[p] <= 1'b0;
        copy_done_q[p] <= 1'b0;
        copy_skip_q[p] <= 1'b1;
      end else if (command_done) begin
        copy_busy_q[p]     <= 1'b1;
        copy_ref_done_q[p] <= 1'b0;
        copy_done_q[p]     <= 1'b0;
        copy_bursts_q[p]   <= 12'd0;
        copy_missed_q[p]   <= 16'd0;
        copy_skip_q[p]     <= 1'b1;
      end else if (status_capture & copy_skip_q[p]) begin
        copy_skip_q[p] <= 1'b0;
      end else if (status_capture) begin
        copy_busy_q[p]     <= status_snapshot_q[p][0];
        copy_ref_done_q[p] <= status_snapshot_q[p][1];
        copy_done_q[p]     <= status_snapshot_q[p][2];
        copy_bursts_q[p]   <= status_snapshot_q[p][14:3];
        copy_missed_q[p]   <= status_snapshot_q[p][30:15];
      end
    end

    // Revision 1 flag, set and kept as MISSED is
    always_ff @(posedge apb_clk_i) begin
      if (apb_endpoint_rst) begin
        copy_saturated_q[p] <= 1'b0;
      end else if (command_done & ~cmd_abort_q) begin
        copy_saturated_q[p] <= 1'b0;
      end else if (status_capture & ~copy_skip_q[p] & ~command_done) begin
        copy_saturated_q[p] <= status_snapshot_saturated_q[p];
      end
    end
  end

  // The copy comes out of an APB reset empty, so STATUS and MISSED reads wait
  // for the first snapshot after it. A core reset leaves the flag alone,
  // because the empty copy is then the true state.
  logic status_fresh_q;

  always_ff @(posedge apb_clk_i) begin
    if (apb_rst_i) begin
      status_fresh_q <= 1'b0;
    end else if (status_capture & ~core_rst_seen) begin
      status_fresh_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------------
  // Read data and access errors
  // ------------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        access_error;

  always_comb begin
    read_data    = 32'd0;
    access_error = 1'b0;
    if (id_hit) begin
      read_data    = ID_VALUE;
      access_error = apb_pwrite_i;
    end else if (block_hit) begin
      for (int p = 0; p < PATHS; p++) begin
        if (path_index == 2'(p)) begin
          case (reg_index)
            REG_CONTROL: begin
              read_data = 32'd0;
            end
            REG_CHANNEL: begin
              read_data = {30'd0, channel_q[p]};
            end
            REG_TUNING: begin
              read_data = tuning_q[p];
            end
            REG_WINDOW: begin
              read_data    = {21'd0, window_q[p]};
              access_error = apb_pwrite_i & ~window_legal;
            end
            REG_BURSTS: begin
              read_data    = {20'd0, bursts_q[p]};
              access_error = apb_pwrite_i & ~bursts_legal;
            end
            REG_STATUS: begin
              read_data    = core_rst_seen ? 32'h0000_0008 : {4'd0, copy_bursts_q[p], 13'd0, copy_done_q[p], copy_ref_done_q[p], copy_busy_q[p]};
              access_error = apb_pwrite_i | core_rst_seen;
            end
            // MISSED, the last index that block_hit lets through
            default: begin
              read_data    = core_rst_seen ? 32'd0 : {16'd0, copy_missed_q[p]};
              access_error = apb_pwrite_i | core_rst_seen;
            end
          endcase
        end
      end
    end else begin
      access_error = 1'b1;
    end
  end

  // ------------------------------------------------------------------------------
  // APB response
  // ------------------------------------------------------------------------------

  // Responses are registered in the setup phase, so a plain access completes
  // in its first access cycle. ARM and ABORT hold PREADY low until the core
  // has answered through the command handshake, and a STATUS or MISSED read
  // waits while the copy is not yet fresh.
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        pending_q;
  logic        waiting_q;
  logic        status_answer;

  assign status_answer = waiting_q & (status_fresh_q | core_rst_seen);

  // The transfer flag follows the bus, so a transfer that the bus drops
  // without completing can never block the next one.
  always_ff @(posedge apb_clk_i) begin
    if (apb_rst_i) begin
      in_transfer_q <= 1'b0;
    end else begin
      in_transfer_q <= apb_psel_i & ~(apb_penable_i & ready_q);
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if (apb_rst_i) begin
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
      pending_q <= 1'b0;
      waiting_q <= 1'b0;
    end else if (pending_q & core_rst_seen) begin
      ready_q   <= 1'b1;
      error_q   <= 1'b1;
      pending_q <= 1'b0;
    end else if (pending_q & (cmd_state_q == CMD_RESULT)) begin
      ready_q   <= 1'b1;
      error_q   <= cmd_arm_q & ~cmd_abort_q & ~cmd_result_q;
      pending_q <= 1'b0;
    end else if (status_answer) begin
      ready_q   <= 1'b1;
      error_q   <= access_error;
      waiting_q <= 1'b0;
    end else if (transfer_start & control_command & core_rst_seen) begin
      ready_q <= 1'b1;
      error_q <= 1'b1;
    end else if (transfer_start & control_command) begin
      ready_q   <= 1'b0;
      pending_q <= 1'b1;
    end else if (transfer_start & status_read & ~status_fresh_q & ~core_rst_seen) begin
      ready_q   <= 1'b0;
      waiting_q <= 1'b1;
    end else if (transfer_start) begin
      ready_q <= 1'b1;
      error_q <= access_error;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if (transfer_start | status_answer) begin
      rdata_q <= apb_pwrite_i ? 32'd0 : read_data;
    end
  end

  // STATUS saturated has a register of its own beside the read data, so
  // that the other bits keep their revision 0 logic.
  logic rdata_bit4;
  logic rdata_bit4_q;

  always_comb begin
    rdata_bit4 = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (block_hit & (path_index == 2'(p)) & (reg_index == REG_STATUS) & ~core_rst_seen) begin
        rdata_bit4 = copy_saturated_q[p];
      end
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if (transfer_start | status_answer) begin
      rdata_bit4_q <= ~apb_pwrite_i & rdata_bit4;
    end
  end

  assign apb_prdata_o  = rdata_q | {27'd0, rdata_bit4_q, 4'd0};
  assign apb_pready_o  = ready_q;
  assign apb_pslverr_o = error_q;

  // ------------------------------------------------------------------------------
  // Command handshake, APB side
  // ------------------------------------------------------------------------------

  // The command fields are held from launch until the access completes, and
  // the bus cannot write the configuration meanwhile, so the core samples
  // stable data once it sees the request.
  always_ff @(posedge apb_clk_i) begin
    if (apb_endpoint_rst) begin
      cmd_state_q <= CMD_IDLE;
      cmd_req_q   <= 1'b0;
    end else begin
      case (cmd_state_q)
        CMD_IDLE: begin
          if (pending_q) begin
            cmd_state_q <= CMD_REQUEST;
            cmd_req_q   <= 1'b1;
          end
        end
        CMD_REQUEST: begin
          if (cmd_ack_apb) begin
            cmd_state_q <= CMD_RESULT;
            cmd_req_q   <= 1'b0;
          end
        end
        CMD_RESULT: begin
          cmd_state_q <= CMD_RETURN;
        end
        default: begin
          if (~cmd_ack_apb) begin
            cmd_state_q <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if ((cmd_state_q == CMD_IDLE) & pending_q) begin
      cmd_path_q  <= path_index;
      cmd_arm_q   <= apb_pwdata_i[0];
      cmd_abort_q <= apb_pwdata_i[1];
    end
  end

  always_ff @(posedge apb_clk_i) begin
    if ((cmd_state_q == CMD_REQUEST) & cmd_ack_apb) begin
      cmd_result_q <= cmd_result_core_q;
    end
  end

  psa_sync #(.STAGES(3), .WIDTH(1)) u_cmd_ack_sync (
    .clk_i (apb_clk_i),
    .d_i   (cmd_ack_q),
    .q_o   (cmd_ack_apb)
  );

  // ------------------------------------------------------------------------------
  // Command handshake, core side
  // ------------------------------------------------------------------------------

  logic cmd_taken_q;
  logic cmd_start;
  logic cmd_valid_q;

  psa_sync #(.STAGES(3), .WIDTH(1)) u_cmd_req_sync (
    .clk_i (clk_i),
    .d_i   (cmd_req_q),
    .q_o   (cmd_req_core)
  );

  assign cmd_start = cmd_req_core & ~cmd_taken_q;

  always_ff @(posedge clk_i) begin
    if (core_endpoint_rst) begin
      cmd_taken_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_ack_q   <= 1'b0;
    end else begin
      cmd_taken_q <= cmd_req_core;
      cmd_valid_q <= cmd_start;
      cmd_ack_q   <= cmd_valid_q | (cmd_ack_q & cmd_req_core);
    end
  end

  // Held command
  logic [1:0]  core_path_q;
  logic        core_arm_q;
  logic        core_abort_q;
  logic [1:0]  core_channel_q;
  logic [31:0] core_tuning_q;
  logic [10:0] core_window_q;
  logic [11:0] core_bursts_q;

  logic [1:0]  held_channel;
  logic [31:0] held_tuning;
  logic [10:0] held_window;
  logic [11:0] held_bursts;

  always_comb begin
    held_channel = channel_q[0];
    held_tuning  = tuning_q[0];
    held_window  = window_q[0];
    held_bursts  = bursts_q[0];
    for (int p = 1; p < PATHS; p++) begin
      if (cmd_path_q == 2'(p)) begin
        held_channel = channel_q[p];
        held_tuning  = tuning_q[p];
        held_window  = window_q[p];
        held_bursts  = bursts_q[p];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (cmd_start) begin
      core_path_q    <= cmd_path_q;
      core_arm_q     <= cmd_arm_q & ~cmd_abort_q;
      core_abort_q   <= cmd_abort_q;
      core_channel_q <= held_channel;
      core_tuning_q  <= held_tuning;
      core_window_q  <= held_window;
      core_bursts_q  <= held_bursts;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_valid
    assign cmd_valid_o[p] = cmd_valid_q & (core_path_q == 2'(p));
  end

  assign cmd_arm_o     = core_arm_q;
  assign cmd_abort_o   = core_abort_q;
  assign cmd_channel_o = core_channel_q;
  assign cmd_tuning_o  = core_tuning_q;
  assign cmd_window_o  = core_window_q;
  assign cmd_bursts_o  = core_bursts_q;

  always_ff @(posedge clk_i) begin
    if (cmd_valid_q) begin
      cmd_result_core_q <= |(cmd_accept_i & cmd_valid_o);
    end
  end

  // ------------------------------------------------------------------------------
  // Status handshake, core side
  // ------------------------------------------------------------------------------

  logic status_launch;

  psa_sync #(.STAGES(3), .WIDTH(1)) u_status_ack_sync (
    .clk_i (clk_i),
    .d_i   (status_ack_q),
    .q_o   (status_ack_core)
  );

  assign status_launch = ~status_req_q & ~status_ack_core;

  always_ff @(posedge clk_i) begin
    if (core_endpoint_rst) begin
      status_req_q <= 1'b0;
    end else if (status_launch) begin
      status_req_q <= 1'b1;
    end else if (status_ack_core) begin
      status_req_q <= 1'b0;
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_snapshot
    always_ff @(posedge clk_i) begin
      if (status_launch) begin
        status_snapshot_q[p] <= {status_missed_i[p], status_bursts_i[p], status_done_i[p], status_ref_done_i[p], status_busy_i[p]};
        status_snapshot_saturated_q[p] <= status_saturated_i[p];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Status handshake, APB side
  // ------------------------------------------------------------------------------

  psa_sync #(.STAGES(3), .WIDTH(1)) u_status_req_sync (
    .clk_i (apb_clk_i),
    .d_i   (status_req_q),
    .q_o   (status_req_apb)
  );

  always_ff @(posedge apb_clk_i) begin
    if (apb_endpoint_rst) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_apb;
    end
  end

endmodule
