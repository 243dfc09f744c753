// ------------------------------------------------------------------------------
// psa_gate_check.sv : path clock gates held closed while idle
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

// The model sets closed[p] at each core edge for the edge that follows
package psa_gate_pkg;

  localparam int PATHS = 2;

  bit closed [PATHS] = '{0, 0};
  int checked [PATHS] = '{0, 0};

endpackage

// ------------------------------------------------------------------------------
// Port model of path activity
// ------------------------------------------------------------------------------

// Bound to pomelo_psa, whose ports keep their names in every netlist. It
// claims a gate closed only where the ports prove the path idle, so the
// times around an arm, an abort and the resets are left open.
module psa_gate_model (
  input logic        clk_i,
  input logic        rst_ni,
  input logic        apb_pclk_i,
  input logic        apb_presetn_i,
  input logic        apb_psel_i,
  input logic        apb_penable_i,
  input logic        apb_pwrite_i,
  input logic [11:0] apb_paddr_i,
  input logic [31:0] apb_pwdata_i,
  input logic        apb_pready_o,
  input logic        apb_pslverr_o,
  input logic        res_tvalid_o,
  input logic        res_tready_i,
  input logic        res_tlast_o,
  input logic        res_tid_o,
  input logic        scan_en_i
);

  import psa_gate_pkg::*;

  typedef enum int {UNKNOWN, IDLE, ARMING, ACTIVE} activity_t;

  // Edges of reset release before the gate closes, and core edges of an APB
  // reset by which its abort has acted or a header has been offered
  localparam int RELEASE_EDGES   = 3;
  localparam int APB_RESET_EDGES = 12;

  // ------------------------------------------------------------------------------
  // Commands on APB
  // ------------------------------------------------------------------------------

  // An arm is in flight from its first selected cycle, since a transfer whose
  // setup phase fell in a reset starts in its access phase, until it
  // completes. The core may take it at any time in between.
  bit arm_in_flight [PATHS] = '{0, 0};
  int arm_epoch     [PATHS] = '{0, 0};
  int arm_accepts   [PATHS] = '{0, 0};
  int arm_refusals  [PATHS] = '{0, 0};
  int abort_stops   [PATHS] = '{0, 0};
  int reset_epoch = 0;

  function automatic int control_path();
    if (apb_pwrite_i !== 1'b1 || apb_paddr_i[11:8] !== 4'h1 || apb_paddr_i[5:2] !== 4'h0)
      return -1;
    if (apb_paddr_i[7:6] >= PATHS)
      return -1;
    return int'(apb_paddr_i[7:6]);
  endfunction

  always @(posedge apb_pclk_i) begin
    int path;
    path = control_path();
    if (apb_presetn_i !== 1'b1) begin
      for (int p = 0; p < PATHS; p++)
        arm_in_flight[p] = 0;
    end
    else if (apb_psel_i === 1'b1 && path >= 0) begin
      if (apb_penable_i === 1'b1 && apb_pready_o === 1'b1) begin
        if (apb_pwdata_i[1:0] == 2'b01 && apb_pslverr_o === 1'b1)
          arm_refusals[path]++;
        else if (apb_pwdata_i[1:0] == 2'b01)
          arm_accepts[path]++;
        else if (apb_pwdata_i[1] && apb_pslverr_o === 1'b0)
          abort_stops[path]++;
        arm_in_flight[path] = 0;
      end
      else if (apb_pwdata_i[1:0] == 2'b01 && !arm_in_flight[path]) begin
        arm_in_flight[path] = 1;
        arm_epoch[path] = reset_epoch;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Path activity
  // ------------------------------------------------------------------------------

  activity_t activity      [PATHS] = '{UNKNOWN, UNKNOWN};
  bit        packet_open   [PATHS] = '{0, 0};
  int        settle        [PATHS] = '{0, 0};
  int        accepts_seen  [PATHS] = '{0, 0};
  int        refusals_seen [PATHS] = '{0, 0};
  int        stops_seen    [PATHS] = '{0, 0};
  int        release_edges   = 0;
  int        apb_reset_edges = 0;

  always @(posedge clk_i) begin
    int sender;

    release_edges   = rst_ni === 1'b1 ? release_edges + (release_edges < RELEASE_EDGES ? 1 : 0) : 0;
    apb_reset_edges = apb_presetn_i === 1'b1 ? 0 : apb_reset_edges + (apb_reset_edges < APB_RESET_EDGES ? 1 : 0);
    sender = res_tid_o === 1'b1 ? 1 : 0;
    if (rst_ni !== 1'b1)
      reset_epoch++;

    for (int p = 0; p < PATHS; p++) begin
      if (settle[p] > 0)
        settle[p]--;

      // Core reset: the gate is open for the reset itself, and a packet is cut
      if (rst_ni !== 1'b1) begin
        activity[p]    = IDLE;
        packet_open[p] = 0;
        settle[p]      = 0;
      end

      // An arm that a core reset met leaves the path idle
      if (arm_accepts[p] != accepts_seen[p]) begin
        accepts_seen[p] = arm_accepts[p];
        if (activity[p] != UNKNOWN)
          activity[p] = arm_epoch[p] == reset_epoch && rst_ni === 1'b1 ? ACTIVE : IDLE;
      end

      if (arm_refusals[p] != refusals_seen[p]) begin
        refusals_seen[p] = arm_refusals[p];
        if (activity[p] == ARMING)
          activity[p] = IDLE;
      end

      // An abort leaves a packet that was offered before it completed
      if (abort_stops[p] != stops_seen[p]) begin
        stops_seen[p] = abort_stops[p];
        if (activity[p] != UNKNOWN && !packet_open[p])
          activity[p] = IDLE;
      end

      if (apb_reset_edges == APB_RESET_EDGES && activity[p] != UNKNOWN && !packet_open[p])
        activity[p] = IDLE;

      // Packets: the first offered beat opens one, the last beat taken closes
      // it, and the window leaves SEND one edge after that
      if (rst_ni === 1'b1 && res_tvalid_o === 1'b1 && sender == p) begin
        if (res_tready_i === 1'b1 && res_tlast_o === 1'b1) begin
          packet_open[p] = 0;
          activity[p]    = IDLE;
          settle[p]      = 1;
        end
        else
          packet_open[p] = 1;
      end

      if (activity[p] == IDLE && arm_in_flight[p])
        activity[p] = ARMING;
    end

    // The test enable is taken at the block's scan_en_i port and not at the
    // cell's pin, so that a pin that does not follow the port shows
    for (int p = 0; p < PATHS; p++)
      closed[p] <= activity[p] == IDLE && settle[p] == 0 && !packet_open[p] && release_edges >= RELEASE_EDGES
                   && scan_en_i === 1'b0;
  end

endmodule

// ------------------------------------------------------------------------------
// Gated clock of one path
// ------------------------------------------------------------------------------

// Bound to every clock gate cell. Only the two path gates, found by their
// instance name, are judged, because synthesis adds gates of its own.
module psa_gate_clock_check (
  input logic clk_i,
  input logic gclk_i
);

  import psa_gate_pkg::*;

  int path = -1;
  bit closed_q = 0;
  int errors = 0;

  initial begin
    string name;
    string tail;
    name = $sformatf("%m");
    for (int i = 0; i + 8 < name.len(); i++) begin
      if (name.substr(i, i + 6) == "g_path[") begin
        tail = name.substr(i + 9, name.len() - 1);
        for (int j = 0; j + 11 < tail.len(); j++)
          if (tail.substr(j, j + 11) == "u_clock_gate")
            path = name.substr(i + 7, i + 7).atoi();
      end
    end
    if (path >= PATHS)
      path = -1;
  end

  // The cell passes the rising edge that follows a low phase in which its
  // enable or test enable was 1, so the claim is taken in that low phase
  always @(negedge clk_i) begin
    closed_q = path >= 0 && closed[path];
    if (closed_q)
      checked[path]++;
  end

  always @(posedge gclk_i) begin
    if (closed_q) begin
      errors++;
      if (errors <= 3) begin
        $display("BENCH FAIL [gate] path %0d: gated clock rose at %0.3f ns with the path idle", path, $realtime);
        $error("path %0d: gated clock rose with the gate closed", path);
      end
    end
  end

  // A check that never held its gate closed has judged nothing, for example
  // after a renamed instance or a claim that stays unknown. It prints after
  // the bench's last line, so the run cannot pass.
  final begin
    if (path >= 0 && checked[path] == 0)
      $display("BENCH FAIL [gate] path %0d: the gate was never held closed, so nothing was checked", path);
  end

endmodule

// ------------------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------------------

bind pomelo_psa psa_gate_model u_gate_model (
  .clk_i         (clk_i),
  .rst_ni        (rst_ni),
  .apb_pclk_i    (apb_pclk_i),
  .apb_presetn_i (apb_presetn_i),
  .apb_psel_i    (apb_psel_i),
  .apb_penable_i (apb_penable_i),
  .apb_pwrite_i  (apb_pwrite_i),
  .apb_paddr_i   (apb_paddr_i),
  .apb_pwdata_i  (apb_pwdata_i),
  .apb_pready_o  (apb_pready_o),
  .apb_pslverr_o (apb_pslverr_o),
  .res_tvalid_o  (res_tvalid_o),
  .res_tready_i  (res_tready_i),
  .res_tlast_o   (res_tlast_o),
  .res_tid_o     (res_tid_o),
  .scan_en_i     (scan_en_i)
);

// Resizing in the layout may swap the path gate for any drive and threshold
// of the kit, and a bind to a cell that a netlist does not use is empty.
`define PSA_GATE_BIND(cell) \
  bind cell psa_gate_clock_check u_gate_check (.clk_i(CLK), .gclk_i(GCLK));

`PSA_GATE_BIND(ICGx1_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx1_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx1_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx1_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx2_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx2_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx2_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx2_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx2p67DC_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx2p67DC_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx2p67DC_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx2p67DC_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx3_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx3_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx3_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx3_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx4_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx4_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx4_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx4_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx4DC_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx4DC_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx4DC_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx4DC_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx5_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx5_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx5_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx5_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx5p33DC_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx5p33DC_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx5p33DC_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx5p33DC_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx6p67DC_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx6p67DC_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx6p67DC_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx6p67DC_ASAP7_75t_SRAM)
`PSA_GATE_BIND(ICGx8DC_ASAP7_75t_R)
`PSA_GATE_BIND(ICGx8DC_ASAP7_75t_L)
`PSA_GATE_BIND(ICGx8DC_ASAP7_75t_SL)
`PSA_GATE_BIND(ICGx8DC_ASAP7_75t_SRAM)

`undef PSA_GATE_BIND
