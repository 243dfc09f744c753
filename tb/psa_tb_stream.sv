// ------------------------------------------------------------------------------
// psa_tb_stream.sv : results sink, stream rules and packet scoreboard
// ------------------------------------------------------------------------------

`timescale 1ns / 1ps

module psa_tb_stream
  import psa_tb_pkg::*;
(
  input  logic        clk_i,
  input  logic [63:0] tdata_i,
  input  logic        tvalid_i,
  input  logic        tlast_i,
  input  logic        tid_i,
  output logic        tready_o,
  input  bit          finished_i [PATHS]
);

  ready_t ready_mode    = READY_ALWAYS;
  int     ready_percent = 70;
  int     stall_left    = 0;
  bit     checking      = 0;
  bit     exempt        = 0;

  // Scoreboard per path, and the order in which packets ended
  bit     expecting [PATHS];
  int     beat      [PATHS];
  int     packets   [PATHS];
  int     cut       [PATHS];
  int     order     [$];

  // Times at which the last header and the last closing beat were taken,
  // the last header itself, and the headers taken with each flag value
  realtime     header_time [PATHS];
  realtime     end_time    [PATHS];
  logic [63:0] header_data [PATHS];
  int          flagged     [PATHS][2];

  // Stream of the last cycle
  bit          last_valid   = 0;
  bit          last_taken   = 0;
  logic [63:0] last_data    = '0;
  logic        last_last    = 0;
  logic        last_id      = 0;
  int          open_path    = -1;
  int          beats_total  = 0;
  int          stall_cycles = 0;

  initial begin
    tready_o = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      expecting[p] = 0;
      beat[p]      = 0;
      packets[p]     = 0;
      cut[p]         = 0;
      header_time[p] = 0.0;
      end_time[p]    = 0.0;
      header_data[p] = '0;
      flagged[p][0]  = 0;
      flagged[p][1]  = 0;
    end
  end

  // ------------------------------------------------------------------------------
  // Control from the test
  // ------------------------------------------------------------------------------

  function automatic void expect_packet(int path);
    expecting[path] = 1;
    beat[path] = 0;
  endfunction

  function automatic void forget(int path);
    expecting[path] = 0;
    beat[path] = 0;
    if (open_path == path)
      open_path = -1;
  endfunction

  // A core reset may end a packet without its last beat. Beats taken until
  // then are still checked, and a packet left open counts as cut.
  function automatic void reset_begin();
    exempt = 1;
  endfunction

  function automatic void reset_end();
    for (int p = 0; p < PATHS; p++) begin
      if (expecting[p] && beat[p] > 0)
        cut[p]++;
      expecting[p] = 0;
      beat[p] = 0;
    end
    open_path = -1;
    last_valid = 0;
    exempt = 0;
  endfunction

  // ------------------------------------------------------------------------------
  // Per cycle
  // ------------------------------------------------------------------------------

  always @(negedge clk_i) begin
    bit ready;
    bit taken;
    int p;

    // Stream rules
    if (checking && !exempt) begin
      if ($isunknown(tvalid_i))
        fail("res_tvalid_o unknown");
      else if (tvalid_i && $isunknown({tlast_i, tid_i}))
        fail("res_tlast_o or res_tid_o unknown while valid");
      if (last_valid && !last_taken) begin
        if (tvalid_i !== 1'b1)
          fail($sformatf("res_tvalid_o withdrawn before the beat was taken (path %0d beat %0d)", last_id, beat[last_id]));
        else if (tdata_i !== last_data || tlast_i !== last_last || tid_i !== last_id)
          fail($sformatf("offered beat changed while stalled: %016h/%b/%b became %016h/%b/%b",
                         last_data, last_last, last_id, tdata_i, tlast_i, tid_i));
      end
      if (tvalid_i === 1'b1) begin
        p = int'(tid_i);
        if (!expecting[p])
          fail($sformatf("res_tvalid_o for path %0d, which owes no packet (data %016h)", p, tdata_i));
        else if (beat[p] == 0 && !finished_i[p])
          fail($sformatf("path %0d offers its header before its last burst has ended", p));
        if (open_path >= 0 && open_path != p)
          fail($sformatf("path %0d offers a beat inside the packet of path %0d", p, open_path));
      end
    end

    // Ready for this cycle
    case (ready_mode)
      READY_ALWAYS: ready = 1;
      READY_RANDOM: ready = ($urandom % 100) < ready_percent;
      READY_BURSTY: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 0;
        end
        else if (($urandom % 64) == 0) begin
          stall_left = 1 + ($urandom % 160);
          ready = 0;
        end
        else
          ready = ($urandom % 8) != 0;
      end
      READY_HOLD: ready = 0;
      READY_HOLD_LAST: ready = !(tvalid_i === 1'b1 && tlast_i === 1'b1);
      default: ready = 1;
    endcase
    taken = ready && tvalid_i === 1'b1;
    if (tvalid_i === 1'b1 && !ready)
      stall_cycles++;

    // Scoreboard
    if (taken && checking) begin
      p = int'(tid_i);
      beats_total++;
      if (expecting[p]) begin
        logic [63:0] expected;
        bit          expected_last;
        expected = slot_beat[p][beat[p]];
        // Saturated and reserved bits are judged on their own, against the
        // flag of the case
        if (beat[p] == 0) begin
          expected[47] = 1'(p);
          expected[15:0] = expected_missed(p);
          if (tdata_i[HEADER_SATURATED] !== slot_flag[p])
            fail($sformatf("case %s path %0d: header %016h has saturated %b, expected %b",
                           slot_case[p].name, p, tdata_i, tdata_i[HEADER_SATURATED], slot_flag[p]));
          if (tdata_i[23:17] !== 7'h0)
            fail($sformatf("case %s path %0d: header %016h has reserved bits 23:17 set",
                           slot_case[p].name, p, tdata_i));
          expected[23:16] = tdata_i[23:16];
        end
        expected_last = beat[p] == slot_case[p].beats - 1;
        if (beat[p] > 0 && tdata_i[63:48] == HEADER_MARKER)
          fail($sformatf("case %s path %0d beat %0d carries the header marker: %016h",
                         slot_case[p].name, p, beat[p], tdata_i));
        if (tdata_i !== expected)
          fail($sformatf("case %s path %0d beat %0d: expected %016h, got %016h",
                         slot_case[p].name, p, beat[p], expected, tdata_i));
        if (tlast_i !== expected_last)
          fail($sformatf("case %s path %0d beat %0d: res_tlast_o %b, expected %b",
                         slot_case[p].name, p, beat[p], tlast_i, expected_last));
        if (beat[p] == 0) begin
          open_path = p;
          header_time[p] = $realtime;
          header_data[p] = tdata_i;
          if (tdata_i[HEADER_SATURATED] === 1'b1)
            flagged[p][1]++;
          else
            flagged[p][0]++;
        end
        beat[p]++;
        if (expected_last) begin
          expecting[p] = 0;
          beat[p] = 0;
          packets[p]++;
          end_time[p] = $realtime;
          open_path = -1;
          order.push_back(p);
        end
      end
    end

    last_valid = tvalid_i === 1'b1;
    last_taken = taken;
    last_data  = tdata_i;
    last_last  = tlast_i;
    last_id    = tid_i;
    tready_o  <= ready;
  end

endmodule
