// ------------------------------------------------------------------------------
// stream_timing_probe.sv : timing of status events and of the results stream
// ------------------------------------------------------------------------------
// A measurement, not a test: bound into the main bench, it prints one PROBE
// line per event and judges nothing. Core cycle n is the cycle that ends at
// the n-th rising edge of the core clock; a value printed for cycle n is the
// one held in that cycle. A trigger at port cycle t reaches the window in
// cycle t + 2. With +probe_ready the sink holds res_tready_i at 1.
//
//   offer  the first cycle in which a header is offered, with its W
//   last   the cycle whose ending edge transfers the last beat, the cycles
//          since the offer, the beats, the longest run of cycles without a
//          transfer and the cycles with res_tready_i low in the packet
//   req    the path's request rises at the results unit's input (req) and
//          in its register (reqq), in cycles after port cycle t_N + W - 1
//   done, unbusy   the first cycle that shows done 1 or busy 0
//   missed         the first cycle that shows a miss, after its port cycle
//   final_window   the first cycle that shows measured bursts N, after
//                  port cycle t_N + W - 1

module psa_stream_timing_probe;
  int cycle = 0;
  always @(posedge pomelo_psa_tb.dut.clk_i) cycle <= cycle + 1;

  initial begin
    if ($test$plusargs("probe_ready")) begin
      forever begin
        #1 pomelo_psa_tb.sink.ready_mode = psa_tb_pkg::READY_ALWAYS;
      end
    end
  end

  int offer_cycle;
  int offer_path;
  int gap;
  int longest_gap;
  int ready_low;
  int beats;
  bit in_packet   = 1'b0;
  bit header_seen = 1'b0;

  always @(posedge pomelo_psa_tb.dut.clk_i) begin
    automatic bit valid  = pomelo_psa_tb.dut.res_tvalid_o;
    automatic bit ready  = pomelo_psa_tb.dut.res_tready_i;
    automatic bit header = valid && !in_packet && (pomelo_psa_tb.dut.res_tdata_o[63:48] == 16'hFFFF);
    if (header && !header_seen) begin
      offer_cycle = cycle;
      offer_path  = pomelo_psa_tb.dut.res_tid_o;
      gap         = 0;
      longest_gap = 0;
      ready_low   = 0;
      beats       = 0;
      $display("PROBE offer path %0d cycle %0d W %0d", offer_path, cycle, pomelo_psa_tb.dut.res_tdata_o[46:36]);
    end
    header_seen = header;
    if (valid && ready) begin
      if (in_packet && (gap > longest_gap)) begin
        longest_gap = gap;
      end
      in_packet = 1'b1;
      gap       = 0;
      beats++;
      if (pomelo_psa_tb.dut.res_tlast_o) begin
        in_packet = 1'b0;
        $display("PROBE last path %0d cycle %0d from_offer %0d beats %0d longest_gap %0d ready_low %0d",
                 offer_path, cycle, cycle - offer_cycle, beats, longest_gap, ready_low);
      end
    end else if (in_packet) begin
      gap++;
      ready_low += int'(!ready);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_path
    int          last_trigger = -1;
    int          window       = 0;
    int          miss_port    = -1;
    bit          req_before   = 1'b0;
    bit          reqq_before  = 1'b0;
    bit          done_before  = 1'b0;
    bit          busy_before  = 1'b0;
    logic [15:0] missed_before = '0;
    logic [11:0] bursts_before = '0;

    always @(posedge pomelo_psa_tb.dut.clk_i) begin
      automatic bit          req    = pomelo_psa_tb.dut.stream_req[p];
      automatic bit          reqq   = pomelo_psa_tb.dut.u_results.req_q[p];
      automatic bit          done   = pomelo_psa_tb.dut.status_done[p];
      automatic bit          busy   = pomelo_psa_tb.dut.status_busy[p];
      automatic logic [15:0] missed = pomelo_psa_tb.dut.status_missed[p];
      automatic logic [11:0] bursts = pomelo_psa_tb.dut.status_bursts[p];
      automatic int          last_point;
      if (pomelo_psa_tb.dut.g_path[p].u_path.u_window.accept && pomelo_psa_tb.dut.g_path[p].u_path.u_window.final_burst) begin
        last_trigger = cycle - 2;
        window       = pomelo_psa_tb.dut.path_window[p];
      end
      last_point = last_trigger + window - 1;
      if (req && !req_before) begin
        $display("PROBE req path %0d cycle %0d after_last_point %0d W %0d", p, cycle, cycle - last_point, window);
      end
      if (reqq && !reqq_before) begin
        $display("PROBE reqq path %0d cycle %0d after_last_point %0d", p, cycle, cycle - last_point);
      end
      if (done && !done_before) begin
        $display("PROBE done path %0d cycle %0d", p, cycle);
      end
      if (!busy && busy_before) begin
        $display("PROBE unbusy path %0d cycle %0d", p, cycle);
      end
      if (pomelo_psa_tb.dut.g_path[p].u_path.u_window.miss) begin
        miss_port = cycle - 2;
      end
      if ((missed != missed_before) && (missed != 16'd0) && (miss_port >= 0)) begin
        $display("PROBE missed path %0d cycle %0d after_port %0d", p, cycle, cycle - miss_port);
        miss_port = -1;
      end
      if ((bursts != bursts_before) && (bursts != 12'd0) && (last_trigger >= 0)
          && (bursts == pomelo_psa_tb.dut.path_bursts[p])) begin
        $display("PROBE final_window path %0d cycle %0d after_last_point %0d", p, cycle, cycle - last_point);
      end
      req_before    = req;
      reqq_before   = reqq;
      done_before   = done;
      busy_before   = busy;
      missed_before = missed;
      bursts_before = bursts;
    end
  end
endmodule

bind pomelo_psa_tb psa_stream_timing_probe u_probe ();
