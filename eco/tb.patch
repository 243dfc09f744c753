diff -ruN a/tb/pomelo_psa_tb.sv b/tb/pomelo_psa_tb.sv
--- a/tb/pomelo_psa_tb.sv
+++ b/tb/pomelo_psa_tb.sv
@@ -292,6 +292,7 @@
     static flag_t   flag_mode [PATHS];
     static realtime flag_from [PATHS];
     static int      flag_reads = 0;
+    static int      header_reads = 0;
 
     // Start of the port cycle that carries a line of the running case
     static function automatic realtime line_time(input int path, input int line);
@@ -488,6 +489,7 @@
         fail($sformatf("path %0d: STATUS after done is %08h, expected busy 0, reference done 1, saturated %0d, %0d bursts",
                        path, status, slot_flag[path], slot_case[path].bursts));
       flag_fix(path, slot_flag[path] ? FLAG_ONE : FLAG_ZERO, $realtime);
+      check_header_flag(path, status);
       check_read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
       if (digitizer.accepted[path] != slot_case[path].bursts + 1
           || digitizer.missed[path] != slot_case[path].missed + slot_added[path])
@@ -504,6 +506,21 @@
       digitizer.stop(path, 0);
     endtask
 
+    // The header of the measurement that a STATUS read with done 1 shows
+    // must carry the same saturation flag
+    static function automatic void check_header_flag(input int path, input logic [31:0] status);
+      if (status[STATUS_DONE] !== 1'b1)
+        return;
+      if (sink.header_time[path] < arm_done_time[path])
+        fail($sformatf("path %0d: STATUS shows done (%08h) but no header was taken since the arm", path, status));
+      else if (sink.header_data[path][HEADER_SATURATED] !== status[STATUS_SATURATED])
+        fail($sformatf("path %0d: header %016h has saturated %b, STATUS %08h of the same measurement %b",
+                       path, sink.header_data[path], sink.header_data[path][HEADER_SATURATED], status,
+                       status[STATUS_SATURATED]));
+      else
+        header_reads++;
+    endfunction
+
     // Cycle budget of a case
     static function automatic int case_timeout(input int path);
       return 4000 + 2 * slot_case[path].lines + 40 * slot_case[path].beats;
@@ -720,6 +737,58 @@
       for (int p = 0; p < PATHS; p++)
         digitizer.add_missed[p] = 0;
       run_flag_cases();
+      run_header_pairs();
+
+      // Both flag values must have been checked in headers of both paths
+      for (int p = 0; p < PATHS; p++) begin
+        note($sformatf("path %0d: %0d headers with saturated 0, %0d with 1", p, sink.flagged[p][0], sink.flagged[p][1]));
+        if (sink.flagged[p][0] == 0 || sink.flagged[p][1] == 0)
+          fail($sformatf("path %0d: headers of only one flag value were checked", p));
+      end
+      note($sformatf("%0d headers compared with the STATUS read that showed done", header_reads));
+    endtask
+
+    // Both packets wait for the port, and the second header follows the
+    // first packet's last beat with the other flag. Round r puts the
+    // saturating case on path r % 2 and arms path r / 2 first, so that each
+    // path is served first and second with each flag.
+    static task automatic run_header_pairs();
+      int first;
+      int sent;
+      int gap;
+      bit first_flag [2];
+      first_flag = '{0, 0};
+      for (int round = 0; round < 4; round++) begin
+        scenario = $sformatf("sat_dev_last on path %0d, near_far on path %0d, back to back, path %0d armed first",
+                             round % 2, 1 - round % 2, round / 2);
+        load(round % 2, "sat_dev_last");
+        load(1 - round % 2, "near_far");
+        first = sink.order.size();
+        sink.ready_mode = READY_HOLD;
+        fork
+          run_pair(round / 2 == 1);
+          begin
+            wait (finished[0] && finished[1]);
+            wait_cycles(50);
+            sink.ready_mode = READY_ALWAYS;
+          end
+        join
+        if (sink.order.size() != first + 2 || sink.order[first] == sink.order[first + 1]) begin
+          fail("the held pair did not give one packet of each path");
+          continue;
+        end
+        sent = sink.order[first];
+        gap = int'((sink.header_time[1 - sent] - sink.end_time[sent]) / period_ns);
+        if (gap > FOLLOW_CYCLES)
+          fail($sformatf("second header taken %0d cycles after the first packet's last beat", gap));
+        if (sink.header_data[0][HEADER_SATURATED] === sink.header_data[1][HEADER_SATURATED])
+          fail($sformatf("both headers of the pair have saturated %b", sink.header_data[0][HEADER_SATURATED]));
+        first_flag[sink.header_data[sent][HEADER_SATURATED]] = 1;
+        note($sformatf("path %0d first with saturated %b, second header %0d cycles after its last beat", sent,
+                       sink.header_data[sent][HEADER_SATURATED], gap));
+      end
+      if (!first_flag[0] || !first_flag[1])
+        fail("the pairs did not send both flag values first");
     endtask
 
     // Reads that end before the first saturating sample reaches the port
@@ -759,13 +828,13 @@
     // path runs every case, and a clean case follows one that saturates in
     // its last point.
     static task automatic run_flag_cases();
-      string first  [7];
-      string second [7];
+      string first  [8];
+      string second [8];
       int    count;
-      first  = '{"sat_hb_ip", "sat_dev_p", "large_steady", "sat_hb_qp", "near_hb", "sat_far_p", "near_dev"};
-      second = '{"sat_hb_in", "near_far", "sat_far_n", "unread_hb", "sat_dev_n", "near_hb_q", "sat_hb_qn"};
+      first  = '{"sat_hb_ip", "sat_dev_p", "large_steady", "sat_hb_qp", "near_hb", "sat_far_p", "near_dev", "sat_dev_last"};
+      second = '{"sat_hb_in", "near_far", "sat_far_n", "unread_hb", "sat_dev_n", "near_hb_q", "sat_hb_qn", "n1"};
       for (int round = 0; round < 2; round++) begin
-        for (int i = 0; i < 7; i++) begin
+        for (int i = 0; i < 8; i++) begin
           load(round, first[i]);
           load(1 - round, second[i]);
           scenario = $sformatf("%s on path %0d, %s on path %0d", first[i], round, second[i], 1 - round);
@@ -924,6 +993,8 @@
         expect_idle(p, IDLE_STOPPED);
       end
 
+      run_abort_before_header();
+
       // Done after the last beat
       scenario = "arm on done under long back-pressure";
       load(1, "short");
@@ -984,6 +1055,48 @@
       run_abort_sweep();
     endtask
 
+    // A finished measurement that waits for the port behind the other path's
+    // packet is aborted, and the path is armed again with the other kind of
+    // case before the port is free. The header must carry the new flag.
+    static task automatic run_abort_before_header();
+      int    count [PATHS];
+      int    path;
+      string aborted;
+      string armed;
+      for (int round = 0; round < 4; round++) begin
+        path = round % 2;
+        aborted = round < 2 ? "sat_dev_last" : "near_far";
+        armed = round < 2 ? "near_far" : "sat_dev_last";
+        scenario = $sformatf("%s aborted while path %0d waits for the port, then %s", aborted, path, armed);
+        load(1 - path, "short");
+        load(path, aborted);
+        configure(1 - path);
+        configure(path);
+        count[1 - path] = sink.packets[1 - path] + 1;
+        count[path] = sink.packets[path] + 1;
+        sink.ready_mode = READY_HOLD;
+        arm(1 - path);
+        wait_offer(1 - path, 0, case_timeout(1 - path));
+        arm(path);
+        wait (finished[path]);
+        wait_cycles(100);
+        abort_path(path);
+        expect_idle(path, IDLE_STOPPED);
+        load(path, armed);
+        configure(path);
+        arm(path);
+        wait (finished[path]);
+        wait_cycles(100);
+        if (sink.packets[path] != count[path] - 1 || sink.beat[path] != 0)
+          fail($sformatf("path %0d sent beats while the port was held", path));
+        sink.ready_mode = READY_ALWAYS;
+        wait_packet(1 - path, count[1 - path], case_timeout(1 - path));
+        check_done(1 - path);
+        wait_packet(path, count[path], case_timeout(path));
+        check_done(path);
+      end
+    endtask
+
     // The gated datapath holds its outputs, saturation flags included, while
     // the path is idle, and shows them in the first fill cycle of the next
     // arm. An abort is placed in each cycle around the outputs of a
@@ -1337,6 +1450,55 @@
       scenario = "measurement after the flag was cleared";
       load(1, "short");
       run_one(1);
+
+      run_reset_before_header();
+      run_after_reset(0);
+    endtask
+
+    // A core reset after the grant, while the header is offered and not yet
+    // taken, and then the path's next measurement with the other kind of case
+    static task automatic run_reset_before_header();
+      int    count;
+      int    path;
+      string cut;
+      string next;
+      for (int round = 0; round < 4; round++) begin
+        path = round % 2;
+        cut = round < 2 ? "sat_dev_last" : "near_far";
+        next = round < 2 ? "near_far" : "sat_dev_last";
+        scenario = $sformatf("core reset between the grant and the header of %s on path %0d", cut, path);
+        load(path, cut);
+        configure(path);
+        count = sink.packets[path];
+        sink.ready_mode = READY_HOLD;
+        arm(path);
+        wait_offer(path, 0, case_timeout(path));
+        wait_cycles(20);
+        pulse_reset(1, 0, RESET_NS, 1);
+        if (sink.packets[path] != count)
+          fail($sformatf("path %0d: a packet completed while its header was held", path));
+        sink.ready_mode = READY_ALWAYS;
+        expect_idle(0, IDLE_CLEARED);
+        expect_idle(1, IDLE_CLEARED);
+
+        scenario = $sformatf("%s on path %0d after a header cut by a core reset", next, path);
+        load(path, next);
+        run_one(path);
+      end
+    endtask
+
+    // The first packets after a reset of the given kind, one saturated and
+    // one clean
+    static task automatic run_after_reset(input int kind);
+      int path;
+      path = kind % 2;
+      scenario = $sformatf("first packets after reset kind %0d, saturated on path %0d", kind, path);
+      load(path, "sat_dev_last");
+      load(1 - path, "near_far");
+      pulse_reset(kind != 1, kind != 0, RESET_NS, 1);
+      for (int p = 0; p < PATHS; p++)
+        expect_idle(p, kind == 1 ? IDLE_ANY : IDLE_CLEARED);
+      run_pair(path == 1);
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1453,6 +1615,21 @@
       scenario = "saturated flag cleared by the next arm";
       load(1, "short");
       run_one(1);
+
+      // The packet offered before the reset completes with its flag
+      scenario = "APB reset while a saturated header waits";
+      load(0, "sat_dev_last");
+      configure(0);
+      count = sink.packets[0] + 1;
+      sink.ready_mode = READY_HOLD;
+      arm(0);
+      wait_offer(0, 0, case_timeout(0));
+      pulse_reset(0, 1, RESET_NS, 1);
+      sink.ready_mode = READY_ALWAYS;
+      wait_packet(0, count, case_timeout(0));
+      check_done(0);
+
+      run_after_reset(1);
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1618,6 +1795,8 @@
         fail($sformatf("STATUS in the first cycle after both resets is %08h", status_scratch));
       expect_idle(1, IDLE_CLEARED);
       run_one(1);
+
+      run_after_reset(2);
     endtask
 
     // A command raced with a reset that falls the given number of core cycles
diff -ruN a/tb/psa_tb_id.sv b/tb/psa_tb_id.sv
--- a/tb/psa_tb_id.sv
+++ b/tb/psa_tb_id.sv
@@ -0,0 +1,190 @@
+// ------------------------------------------------------------------------------
+// psa_tb_id.sv : ID register and path registers for each PATHS
+// ------------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module psa_tb_id #(
+  parameter int PATHS = 2
+);
+
+  localparam int          REVISION    = 2;
+  localparam logic [31:0] ID_VALUE    = 32'h5053_4100 | (REVISION << 4) | PATHS;
+  localparam logic [11:0] ADDR_ID     = 12'h000;
+  localparam logic [11:0] PATH_BASE   = 12'h100;
+  localparam logic [11:0] PATH_STRIDE = 12'h040;
+  localparam logic [11:0] REG_WINDOW  = 12'h0C;
+  localparam logic [11:0] REG_STATUS  = 12'h14;
+  localparam real         RESET_NS    = 80.0;
+
+  // ------------------------------------------------------------------------------
+  // Clocks, resets and the design
+  // ------------------------------------------------------------------------------
+
+  logic clk_i         = 1'b0;
+  logic apb_pclk_i    = 1'b0;
+  logic rst_ni        = 1'b0;
+  logic apb_presetn_i = 1'b0;
+
+  always #0.357 clk_i = ~clk_i;
+  always #5.0 apb_pclk_i = ~apb_pclk_i;
+
+  logic [3:0]  dig_trig_en_o;
+  logic [63:0] res_tdata_o;
+  logic        res_tvalid_o;
+  logic        res_tlast_o;
+  logic        res_tid_o;
+  logic        apb_psel_i    = 1'b0;
+  logic        apb_penable_i = 1'b0;
+  logic        apb_pwrite_i  = 1'b0;
+  logic [11:0] apb_paddr_i   = '0;
+  logic [31:0] apb_pwdata_i  = '0;
+  logic [31:0] apb_prdata_o;
+  logic        apb_pready_o;
+  logic        apb_pslverr_o;
+  logic [15:0] scan_out_o;
+
+  pomelo_psa #(
+    .PATHS (PATHS)
+  ) dut (
+    .clk_i         (clk_i),
+    .rst_ni        (rst_ni),
+    .dig_data_i    (96'h0),
+    .dig_trig_i    (4'h0),
+    .dig_frac_i    (48'h0),
+    .dig_trig_en_o (dig_trig_en_o),
+    .res_tdata_o   (res_tdata_o),
+    .res_tvalid_o  (res_tvalid_o),
+    .res_tlast_o   (res_tlast_o),
+    .res_tid_o     (res_tid_o),
+    .res_tready_i  (1'b1),
+    .apb_pclk_i    (apb_pclk_i),
+    .apb_presetn_i (apb_presetn_i),
+    .apb_psel_i    (apb_psel_i),
+    .apb_penable_i (apb_penable_i),
+    .apb_pwrite_i  (apb_pwrite_i),
+    .apb_paddr_i   (apb_paddr_i),
+    .apb_pwdata_i  (apb_pwdata_i),
+    .apb_prdata_o  (apb_prdata_o),
+    .apb_pready_o  (apb_pready_o),
+    .apb_pslverr_o (apb_pslverr_o),
+    .scan_en_i     (1'b0),
+    .scan_in_i     (16'h0),
+    .scan_out_o    (scan_out_o)
+  );
+
+  // ------------------------------------------------------------------------------
+  // Register access
+  // ------------------------------------------------------------------------------
+
+  int errors = 0;
+  int reads  = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH FAIL [PATHS %0d] %s (at %0.3f ns)", PATHS, message, $realtime);
+  endfunction
+
+  // Inputs change on the falling edge, and the response is read 1 ns later
+  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                        output logic [31:0] read_data, output logic error);
+    int waited;
+    waited = 0;
+    @(negedge apb_pclk_i);
+    apb_psel_i    = 1'b1;
+    apb_penable_i = 1'b0;
+    apb_pwrite_i  = write;
+    apb_paddr_i   = addr;
+    apb_pwdata_i  = data;
+    @(negedge apb_pclk_i);
+    apb_penable_i = 1'b1;
+    forever begin
+      #1.0;
+      if (apb_pready_o === 1'b1)
+        break;
+      if (++waited > 200) begin
+        fail($sformatf("no PREADY for %s of %03h", write ? "a write" : "a read", addr));
+        break;
+      end
+      @(negedge apb_pclk_i);
+    end
+    read_data = apb_prdata_o;
+    error = apb_pslverr_o;
+    @(negedge apb_pclk_i);
+    apb_psel_i    = 1'b0;
+    apb_penable_i = 1'b0;
+  endtask
+
+  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input bit refused = 0);
+    logic [31:0] data;
+    logic        error;
+    access(1'b0, addr, '0, data, error);
+    reads++;
+    if (error !== refused || data !== expected)
+      fail($sformatf("read of %03h gave %08h with PSLVERR %b, expected %08h with %b", addr, data, error,
+                     expected, refused));
+  endtask
+
+  task automatic check_write(input logic [11:0] addr, input logic [31:0] value, input bit refused);
+    logic [31:0] data;
+    logic        error;
+    access(1'b1, addr, value, data, error);
+    if (error !== refused)
+      fail($sformatf("write of %03h gave PSLVERR %b, expected %b", addr, error, refused));
+  endtask
+
+  // ------------------------------------------------------------------------------
+  // Checks
+  // ------------------------------------------------------------------------------
+
+  initial begin
+    fork
+      begin
+        #(20000.0);
+        fail("watchdog");
+        $fatal(1, "watchdog");
+      end
+    join_none
+
+    #(RESET_NS + 20.0);
+    rst_ni = 1'b1;
+    apb_presetn_i = 1'b1;
+    repeat (20)
+      @(posedge apb_pclk_i);
+
+    // Revision and path count
+    check_read(ADDR_ID, ID_VALUE);
+    check_write(ADDR_ID, 32'h0, 1'b1);
+    check_read(ADDR_ID, ID_VALUE);
+
+    // Registers of each path, and none beyond them
+    for (int p = 0; p < 2; p++) begin
+      if (p < PATHS) begin
+        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_STATUS, 32'h0);
+        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'd8);
+      end
+      else begin
+        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_STATUS, 32'h0, 1'b1);
+        check_read(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'h0, 1'b1);
+        check_write(PATH_BASE + PATH_STRIDE * 12'(p) + REG_WINDOW, 32'd16, 1'b1);
+      end
+    end
+
+    // First access after an APB reset
+    @(negedge apb_pclk_i);
+    apb_presetn_i = 1'b0;
+    #(RESET_NS);
+    @(negedge apb_pclk_i);
+    #(1.0);
+    apb_presetn_i = 1'b1;
+    check_read(ADDR_ID, ID_VALUE);
+
+    $display("PATHS %0d: %0d reads checked, ID %08h", PATHS, reads, ID_VALUE);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $fatal(1, "%0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/psa_tb_pkg.sv b/tb/psa_tb_pkg.sv
--- a/tb/psa_tb_pkg.sv
+++ b/tb/psa_tb_pkg.sv
@@ -17,8 +17,8 @@
   // The path enable is 0 from this many cycles after the trigger of burst N
   localparam int ENABLE_FALL = 4;
 
-  // Register map, revision 1
-  localparam int          REVISION     = 1;
+  // Register map, revision 2
+  localparam int          REVISION     = 2;
   localparam logic [31:0] ID_VALUE     = 32'h5053_4100 | (REVISION << 4) | PATHS;
   localparam logic [11:0] ADDR_ID      = 12'h000;
   localparam logic [11:0] PATH_BASE    = 12'h100;
@@ -51,6 +51,11 @@
 
   localparam logic [15:0] HEADER_MARKER = 16'hFFFF;
 
+  // Header bit 16 carries the saturation flag, and the next packet's header
+  // follows the last beat of the one before within this many core cycles
+  localparam int HEADER_SATURATED = 16;
+  localparam int FOLLOW_CYCLES    = 8;
+
   // Reset rules: minimum length of either pin, the edge of its own clock at
   // which a domain's outputs follow it, and the time within which the other
   // domain acts on it
@@ -218,6 +223,11 @@
       fail($sformatf("case %s: flag.hex malformed", name));
       return 0;
     end
+    if (packet_buffer[0][23:17] != 7'h0 || packet_buffer[0][HEADER_SATURATED] != flag_buffer[0][0]) begin
+      fail($sformatf("case %s: header %016h disagrees with flag.hex (saturated %0d)", name, packet_buffer[0],
+                     flag_buffer[0]));
+      return 0;
+    end
 
     for (int i = 0; i < loaded.lines; i++)
       slot_stim[slot][i] = stim_buffer[i];
diff -ruN a/tb/psa_tb_stream.sv b/tb/psa_tb_stream.sv
--- a/tb/psa_tb_stream.sv
+++ b/tb/psa_tb_stream.sv
@@ -29,9 +29,12 @@
   int     cut       [PATHS];
   int     order     [$];
 
-  // Times at which the last header and the last closing beat were taken
-  realtime header_time [PATHS];
-  realtime end_time    [PATHS];
+  // Times at which the last header and the last closing beat were taken,
+  // the last header itself, and the headers taken with each flag value
+  realtime     header_time [PATHS];
+  realtime     end_time    [PATHS];
+  logic [63:0] header_data [PATHS];
+  int          flagged     [PATHS][2];
 
   // Stream of the last cycle
   bit          last_valid   = 0;
@@ -52,6 +55,9 @@
       cut[p]         = 0;
       header_time[p] = 0.0;
       end_time[p]    = 0.0;
+      header_data[p] = '0;
+      flagged[p][0]  = 0;
+      flagged[p][1]  = 0;
     end
   end
 
@@ -154,9 +160,18 @@
         logic [63:0] expected;
         bit          expected_last;
         expected = slot_beat[p][beat[p]];
+        // Saturated and reserved bits are judged on their own, against the
+        // flag of the case
         if (beat[p] == 0) begin
           expected[47] = 1'(p);
           expected[15:0] = expected_missed(p);
+          if (tdata_i[HEADER_SATURATED] !== slot_flag[p])
+            fail($sformatf("case %s path %0d: header %016h has saturated %b, expected %b",
+                           slot_case[p].name, p, tdata_i, tdata_i[HEADER_SATURATED], slot_flag[p]));
+          if (tdata_i[23:17] !== 7'h0)
+            fail($sformatf("case %s path %0d: header %016h has reserved bits 23:17 set",
+                           slot_case[p].name, p, tdata_i));
+          expected[23:16] = tdata_i[23:16];
         end
         expected_last = beat[p] == slot_case[p].beats - 1;
         if (beat[p] > 0 && tdata_i[63:48] == HEADER_MARKER)
@@ -171,6 +186,11 @@
         if (beat[p] == 0) begin
           open_path = p;
           header_time[p] = $realtime;
+          header_data[p] = tdata_i;
+          if (tdata_i[HEADER_SATURATED] === 1'b1)
+            flagged[p][1]++;
+          else
+            flagged[p][0]++;
         end
         beat[p]++;
         if (expected_last) begin
