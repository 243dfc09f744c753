diff -ruN a/tb/pomelo_psa_tb.sv b/tb/pomelo_psa_tb.sv
--- a/tb/pomelo_psa_tb.sv
+++ b/tb/pomelo_psa_tb.sv
@@ -251,6 +251,7 @@
                                    output logic [31:0] data, output outcome_t outcome,
                                    input bit immediate = 0);
       apb.access(1'b0, addr, '0, expected, '0, '0, immediate, data, outcome);
+      judge_status(addr, data, outcome);
     endtask
 
     static task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
@@ -271,6 +272,7 @@
       logic [31:0] data;
       outcome_t    outcome;
       apb.access(1'b0, addr, '0, response, expected, mask, 1'b0, data, outcome);
+      judge_status(addr, data, outcome);
     endtask
 
     // A refused STATUS read is allowed only with the core-in-reset value
@@ -282,6 +284,82 @@
     endtask
 
     // ------------------------------------------------------------------------------
+    // Saturation flag
+    // ------------------------------------------------------------------------------
+
+    // Every completed STATUS read is held to the flag expected for its path.
+    // A fixed value holds for reads set up from flag_from on.
+    static flag_t   flag_mode [PATHS];
+    static realtime flag_from [PATHS];
+    static int      flag_reads = 0;
+
+    // Start of the port cycle that carries a line of the running case
+    static function automatic realtime line_time(input int path, input int line);
+      return digitizer.rise_time[path] - period_ns / 2.0 + real'(line - FILL) * period_ns;
+    endfunction
+
+    static function automatic realtime flag_snapshot_time(input int path);
+      return line_time(path, slot_flag_point[path]) + real'(FLAG_CYCLES) * period_ns;
+    endfunction
+
+    static function automatic void flag_fix(input int path, input flag_t mode, input realtime from);
+      flag_mode[path] = mode;
+      flag_from[path] = from;
+    endfunction
+
+    // No read can see a saturation before its samples have reached the port
+    static function automatic flag_t flag_tracked(input int path, input realtime setup, input realtime done);
+      if (!slot_flag[path] || digitizer.rise_time[path] == 0.0)
+        return FLAG_ZERO;
+      if (done < line_time(path, slot_flag_early[path]))
+        return FLAG_ZERO;
+      if (setup >= flag_snapshot_time(path) + COPY_AGE_NS)
+        return FLAG_ONE;
+      return FLAG_OPEN;
+    endfunction
+
+    // An abort or APB reset that the core takes between start and stop
+    // freezes the flag of a running measurement
+    static function automatic void flag_stop(input int path, input realtime start, input realtime stop);
+      realtime shown;
+      if (flag_mode[path] != FLAG_TRACK)
+        return;
+      if (!slot_flag[path] || digitizer.rise_time[path] == 0.0 || stop < line_time(path, slot_flag_early[path]))
+        flag_fix(path, FLAG_ZERO, stop);
+      else if (start >= flag_snapshot_time(path)) begin
+        shown = flag_snapshot_time(path) + COPY_AGE_NS;
+        flag_fix(path, FLAG_ONE, shown > stop ? shown : stop);
+      end
+      else
+        flag_fix(path, FLAG_OPEN, stop);
+    endfunction
+
+    static function automatic void judge_status(input logic [11:0] addr, input logic [31:0] status,
+                                                input outcome_t outcome);
+      int    path;
+      flag_t expected;
+      if (addr < PATH_BASE || addr >= PATH_BASE + PATH_STRIDE * PATHS || addr[5:2] != REG_STATUS[5:2]
+          || outcome != DONE_OK)
+        return;
+      path = int'((addr - PATH_BASE) / PATH_STRIDE);
+      if ((status & STATUS_UNUSED) !== 32'h0)
+        fail($sformatf("path %0d: STATUS %08h has unused bits set", path, status));
+      expected = flag_mode[path];
+      if (expected == FLAG_TRACK && status[STATUS_DONE] === 1'b1)
+        expected = slot_flag[path] ? FLAG_ONE : FLAG_ZERO;
+      else if (expected == FLAG_TRACK)
+        expected = flag_tracked(path, apb.setup_time, apb.done_time);
+      else if (apb.setup_time < flag_from[path])
+        expected = FLAG_OPEN;
+      if ((expected == FLAG_ZERO && status[STATUS_SATURATED] !== 1'b0)
+          || (expected == FLAG_ONE && status[STATUS_SATURATED] !== 1'b1))
+        fail($sformatf("path %0d: STATUS %08h, saturated %0d expected (case %s, read set up at %0.1f ns)",
+                       path, status, expected == FLAG_ONE, slot_case[path].name, apb.setup_time));
+      if (expected != FLAG_OPEN)
+        flag_reads++;
+    endfunction
+
+    // ------------------------------------------------------------------------------
     // Waiting
     // ------------------------------------------------------------------------------
 
@@ -369,9 +447,13 @@
 
     // The transfer starts one APB cycle after the channel goes to zeros, so
     // that the time from there to the enable varies little between arms.
+    // After a saturated measurement the first reads span the arrival of any
+    // snapshot that the core took before it accepted the arm.
     static task automatic arm(input int path, input bit check_first_status = 1);
       logic [31:0] status;
       outcome_t    outcome;
+      int          reads;
+      reads = flag_mode[path] == FLAG_ONE ? 8 : 1;
       @(negedge apb_pclk_i);
       digitizer.start(path);
       sink.expect_packet(path);
@@ -383,13 +465,17 @@
         sink.forget(path);
         return;
       end
+      flag_mode[path] = FLAG_TRACK;
       if (apb.done_time - apb.setup_time > (COMMAND_APB_CYCLES + 0.5) * APB_PERIOD_NS)
         fail($sformatf("path %0d: arm took %0.1f ns", path, apb.done_time - apb.setup_time));
       if (check_first_status) begin
         read_status(path, status);
-        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0)
-          fail($sformatf("path %0d: first STATUS after an accepted arm is %08h (busy 1, done 0 expected)",
+        if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_IN_RESET] !== 1'b0
+            || status[STATUS_SATURATED] !== 1'b0)
+          fail($sformatf("path %0d: first STATUS after an accepted arm is %08h (busy 1, done 0, saturated 0 expected)",
                          path, status));
+        for (int i = 1; i < reads; i++)
+          read_status(path, status);
       end
     endtask
 
@@ -398,9 +484,10 @@
       logic [31:0] status;
       realtime     enable_start;
       poll_status(path, STATUS_DONE, 1'b1, 40, status);
-      if (status !== {4'h0, 12'(slot_case[path].bursts), 16'h0006})
-        fail($sformatf("path %0d: STATUS after done is %08h, expected busy 0, reference done 1, %0d bursts",
-                       path, status, slot_case[path].bursts));
+      if (status !== {4'h0, 12'(slot_case[path].bursts), 11'h0, slot_flag[path], 4'h6})
+        fail($sformatf("path %0d: STATUS after done is %08h, expected busy 0, reference done 1, saturated %0d, %0d bursts",
+                       path, status, slot_flag[path], slot_case[path].bursts));
+      flag_fix(path, slot_flag[path] ? FLAG_ONE : FLAG_ZERO, $realtime);
       check_read(path_reg(path, REG_MISSED), 32'(expected_missed(path)));
       if (digitizer.accepted[path] != slot_case[path].bursts + 1
           || digitizer.missed[path] != slot_case[path].missed + slot_added[path])
@@ -472,6 +559,12 @@
     static task automatic pulse_reset(input bit core, input bit apb_side, input real length_ns = RESET_NS,
                                       input bit align = 0);
       quiet_point();
+      for (int p = 0; p < PATHS; p++) begin
+        if (apb_side)
+          flag_stop(p, $realtime, $realtime + CROSS_RESET_NS);
+        if (core)
+          flag_fix(p, FLAG_ZERO, 1.0e18);
+      end
       if (core) begin
         sink.reset_begin();
         for (int p = 0; p < PATHS; p++)
@@ -490,8 +583,11 @@
         rst_ni = 1'b1;
       if (apb_side)
         apb_presetn_i = 1'b1;
-      if (core)
+      if (core) begin
         sink.reset_end();
+        for (int p = 0; p < PATHS; p++)
+          flag_from[p] = $realtime;
+      end
     endtask
 
     // Idle after a stop
@@ -623,6 +719,71 @@
       note($sformatf("%0d and %0d triggers missed", digitizer.missed[0], digitizer.missed[1]));
       for (int p = 0; p < PATHS; p++)
         digitizer.add_missed[p] = 0;
+      run_flag_cases();
+    endtask
+
+    // Reads that end before the first saturating sample reaches the port
+    // show 0, and a read set up at the bound of the first saturating point
+    // shows 1 while the path still measures
+    static task automatic wait_flag_bound(input int path);
+      logic [31:0] status;
+      realtime     bound;
+      int          early_reads;
+      int          start;
+      start = cycle;
+      while (digitizer.rise_time[path] == 0.0) begin
+        @(negedge clk_i);
+        if (cycle - start > 4000) begin
+          fail($sformatf("path %0d: no enable for case %s", path, slot_case[path].name));
+          return;
+        end
+      end
+      early_reads = 0;
+      while ($realtime + 3.0 * APB_PERIOD_NS < line_time(path, slot_flag_early[path])) begin
+        read_status(path, status);
+        early_reads++;
+      end
+      bound = flag_snapshot_time(path) + COPY_AGE_NS;
+      while ($realtime < bound)
+        @(negedge clk_i);
+      read_status(path, status);
+      if (apb.setup_time < bound || status[STATUS_SATURATED] !== 1'b1 || status[STATUS_BUSY] !== 1'b1)
+        fail($sformatf("path %0d: read set up %0.1f ns after the flag bound shows %08h (busy 1, saturated 1 expected)",
+                       path, apb.setup_time - bound, status));
+      note($sformatf("path %0d: %0d reads before the first saturating sample, flag read %0.1f ns after its bound",
+                     path, early_reads, apb.setup_time - bound));
+    endtask
+
+    // Each wired rescale past both ends of its field, the ends reached
+    // without the clamp, and halfband saturation outside the windows. Each
+    // path runs every case, and a clean case follows one that saturates in
+    // its last point.
+    static task automatic run_flag_cases();
+      string first  [7];
+      string second [7];
+      int    count;
+      first  = '{"sat_hb_ip", "sat_dev_p", "large_steady", "sat_hb_qp", "near_hb", "sat_far_p", "near_dev"};
+      second = '{"sat_hb_in", "near_far", "sat_far_n", "unread_hb", "sat_dev_n", "near_hb_q", "sat_hb_qn"};
+      for (int round = 0; round < 2; round++) begin
+        for (int i = 0; i < 7; i++) begin
+          load(round, first[i]);
+          load(1 - round, second[i]);
+          scenario = $sformatf("%s on path %0d, %s on path %0d", first[i], round, second[i], 1 - round);
+          run_pair(i % 2 == 1);
+        end
+      end
+
+      for (int p = 0; p < PATHS; p++) begin
+        scenario = $sformatf("flag bound on path %0d", p);
+        load(p, "sat_bound");
+        count = sink.packets[p] + 1;
+        configure(p);
+        arm(p);
+        wait_flag_bound(p);
+        wait_packet(p, count, case_timeout(p));
+        check_done(p);
+      end
+      note($sformatf("%0d STATUS reads held to a known flag", flag_reads));
     endtask
 
     // ------------------------------------------------------------------------------
@@ -667,6 +828,7 @@
       digitizer.quiet(path);
       sink.forget(path);
       write_ok(path_reg(path, REG_CONTROL), control);
+      flag_stop(path, apb.setup_time, apb.done_time);
       digitizer.stop(path, 0);
       read_status(path, status);
       if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_DONE] !== 1'b0)
@@ -778,6 +940,101 @@
       wait_packet(1, count, 100);
       check_done(1);
       run_one(1, 0);
+
+      scenario = "saturated flag kept by a refused arm and an abort";
+      load(0, "sat_bound");
+      configure(0);
+      arm(0);
+      wait_flag_bound(0);
+      write_error(path_reg(0, REG_CONTROL), CONTROL_ARM);
+      check_read(path_reg(0, REG_STATUS), 32'h11, 32'h15);
+      abort_path(0);
+      check_read(path_reg(0, REG_STATUS), 32'h10, 32'h15);
+      wait_cycles(300);
+      expect_idle(0, IDLE_STOPPED);
+      check_read(path_reg(0, REG_STATUS), 32'h12, 32'h17);
+
+      scenario = "saturated flag cleared by an accepted arm";
+      load(0, "short");
+      run_one(0);
+
+      // Every measured point of sat_dev_all saturates its deviation, and the
+      // samples play on through the abort, so it finds saturating points at
+      // every stage of the datapath. They are dropped, and the clean case
+      // armed next must end with the flag 0.
+      for (int p = 0; p < PATHS; p++) begin
+        scenario = $sformatf("abort while every point of path %0d saturates, then a clean arm", p);
+        load(p, "sat_dev_all");
+        configure(p);
+        arm(p);
+        wait_accepted(p, 2, case_timeout(p));
+        wait_cycles(100);
+        digitizer.blind[p] = 1;
+        sink.forget(p);
+        write_ok(path_reg(p, REG_CONTROL), CONTROL_ABORT);
+        flag_stop(p, apb.setup_time, apb.done_time);
+        digitizer.stop(p, 0);
+        digitizer.blind[p] = 0;
+        expect_idle(p, IDLE_STOPPED);
+        check_read(path_reg(p, REG_STATUS), 32'h12, 32'h17);
+        load(p, "short");
+        run_one(p);
+      end
+
+      run_abort_sweep();
+    endtask
+
+    // The gated datapath holds its outputs, saturation flags included, while
+    // the path is idle, and shows them in the first fill cycle of the next
+    // arm. An abort is placed in each cycle around the outputs of a
+    // saturating point, with the samples still playing, and the clean case
+    // armed next must stay at 0.
+    static task automatic run_abort_sweep();
+      int point_cycle;
+      int start;
+      int kept;
+      int first_kept;
+      int offset;
+      logic [31:0] status;
+      kept = 0;
+      first_kept = 0;
+      sink.ready_mode = READY_ALWAYS;
+      lock_apb_clock();
+
+      // The sweep runs on until three aborts in a row have kept the flag
+      for (offset = -40; offset <= 160 && kept < 3; offset++) begin
+        scenario = $sformatf("abort %0d cycles after the saturating point, then a clean arm", offset);
+        load(0, "sat_bound");
+        configure(0);
+        arm(0, 0);
+        start = cycle;
+        while (digitizer.rise_time[0] == 0.0 && cycle - start < 4000)
+          @(negedge clk_i);
+        point_cycle = digitizer.rise_cycle[0] + slot_flag_point[0] - FILL;
+        wait_apb_before(point_cycle + offset);
+        digitizer.blind[0] = 1;
+        sink.forget(0);
+        write_ok(path_reg(0, REG_CONTROL), CONTROL_ABORT);
+        flag_stop(0, apb.setup_time, apb.done_time);
+        digitizer.stop(0, 0);
+        digitizer.blind[0] = 0;
+        wait_cycles(100);
+        read_status(0, status);
+        if (status[STATUS_SATURATED] !== 1'b1)
+          kept = 0;
+        else if (kept++ == 0)
+          first_kept = offset;
+        if (offset == -40 && kept > 0)
+          fail("the first abort of the sweep already kept the flag");
+        load(0, "near_hb");
+        run_one(0);
+        if (errors > 0)
+          break;
+      end
+      unlock_apb_clock();
+      if (kept < 3)
+        fail("no abort of the sweep came after the flag was set");
+      note($sformatf("aborts from %0d cycles after the saturating point on keep the flag", first_kept));
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1055,6 +1312,31 @@
         wait_packet(p, count[p], case_timeout(p));
         check_done(p);
       end
+
+      scenario = "saturated flag cleared by a core reset alone";
+      load(0, "sat_hb_ip");
+      run_one(0);
+      pulse_reset(1, 0, RESET_NS, 1);
+      reg_read(path_reg(0, REG_STATUS), EXPECT_ERROR, status, outcome, 1);
+      if (status !== 32'h8)
+        fail($sformatf("STATUS in the first cycle after a core reset is %08h", status));
+      expect_idle(0, IDLE_CLEARED);
+
+      scenario = "saturated flag cleared by a core reset mid-measurement";
+      load(1, "sat_bound");
+      configure(1);
+      arm(1);
+      wait_flag_bound(1);
+      pulse_reset(1, 0, RESET_NS, 1);
+      reg_read(path_reg(1, REG_STATUS), EXPECT_ERROR, status, outcome, 1);
+      if (status !== 32'h8)
+        fail($sformatf("STATUS in the first cycle after a core reset is %08h", status));
+      expect_idle(1, IDLE_CLEARED);
+      expect_idle(0, IDLE_CLEARED);
+
+      scenario = "measurement after the flag was cleared";
+      load(1, "short");
+      run_one(1);
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1143,6 +1425,34 @@
 
       run_reset_drain(0);
       run_reset_drain(1);
+
+      // The core keeps the flag, and the first read after the reset waits
+      // for the first snapshot, which shows it
+      scenario = "saturated flag kept by an APB reset of an idle path";
+      load(0, "sat_hb_ip");
+      run_one(0);
+      pulse_reset(0, 1, RESET_NS, 1);
+      reg_read(path_reg(0, REG_STATUS), EXPECT_OK, data, outcome, 1);
+      if (data !== {4'h0, 12'(slot_case[0].bursts), 16'h0016})
+        fail($sformatf("STATUS in the first cycle after an APB reset is %08h, expected done and saturated", data));
+      check_defaults(0);
+
+      scenario = "saturated flag kept by an APB reset mid-measurement";
+      load(1, "sat_bound");
+      configure(1);
+      arm(1);
+      wait_flag_bound(1);
+      digitizer.stop(1, int'(CROSS_RESET_NS / period_ns) + 6);
+      sink.forget(1);
+      pulse_reset(0, 1, RESET_NS, 1);
+      reg_read(path_reg(1, REG_STATUS), EXPECT_OK, data, outcome, 1);
+      if ((data & 32'h17) !== 32'h12)
+        fail($sformatf("STATUS in the first cycle after an APB reset is %08h, expected stopped and saturated", data));
+      expect_idle(1, IDLE_STOPPED);
+
+      scenario = "saturated flag cleared by the next arm";
+      load(1, "short");
+      run_one(1);
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1168,6 +1478,8 @@
         #(0.25);
       else
         #(0.1);
+      for (int p = 0; p < PATHS; p++)
+        flag_stop(p, $realtime, $realtime + CROSS_RESET_NS);
       apb_presetn_i = 1'b0;
       #(RESET_NS);
       quiet_point();
@@ -1232,6 +1544,7 @@
       write_ok(path_reg(path, REG_WINDOW), 32'(8 + $urandom % 1017));
       write_ok(path_reg(path, REG_BURSTS), 32'(2000 + $urandom % 2096));
       write_ok(path_reg(path, REG_CONTROL), CONTROL_ARM);
+      flag_fix(path, FLAG_OPEN, 0.0);
     endtask
 
     // Core, APB, both
@@ -1244,6 +1557,7 @@
     endfunction
 
     static task automatic run_reset_both();
+      outcome_t outcome;
       int arm_cycles;
       int abort_cycles;
       int start;
@@ -1292,6 +1606,18 @@
       // Every cycle of an abort
       for (int k = 0; k < abort_cycles + 14; k++)
         reset_in_command(k % 2, CONTROL_ABORT, k, k % 3);
+
+      // Both resets clear the flag, and the first read after them sees
+      // either the core still in reset or the cleared status
+      scenario = "saturated flag cleared by both resets";
+      load(1, "sat_hb_in");
+      run_one(1);
+      pulse_reset(1, 1, RESET_NS, 1);
+      reg_read(path_reg(1, REG_STATUS), EXPECT_ANY, status_scratch, outcome, 1);
+      if (outcome == DONE_ERROR ? status_scratch !== 32'h8 : status_scratch !== 32'h0)
+        fail($sformatf("STATUS in the first cycle after both resets is %08h", status_scratch));
+      expect_idle(1, IDLE_CLEARED);
+      run_one(1);
     endtask
 
     // A command raced with a reset that falls the given number of core cycles
@@ -1496,9 +1822,10 @@
 
     // Watchdog in simulated time
     case (test)
-      "saturation": limit_us = 120.0;
+      "saturation": limit_us = 200.0;
       "reset_apb":  limit_us = 800.0;
       "reset_both": limit_us = 600.0;
+      "abort":      limit_us = 400.0;
       default:      limit_us = 100.0;
     endcase
     fork
diff -ruN a/tb/psa_tb_digitizer.sv b/tb/psa_tb_digitizer.sv
--- a/tb/psa_tb_digitizer.sv
+++ b/tb/psa_tb_digitizer.sv
@@ -29,6 +29,7 @@
   int      line             [PATHS];
   int      arm_cycle        [PATHS];
   realtime rise_time        [PATHS];
+  int      rise_cycle       [PATHS];
   bit      enable           [PATHS];
   int      fall_cycle       [PATHS];
   int      window_end       [PATHS];
@@ -42,6 +43,7 @@
   bit      hold_trigger     [PATHS];
   bit      add_missed       [PATHS];
   int      noise_cycles     [PATHS];
+  bit      blind            [PATHS];
 
   bit     checking      = 0;
   int     noise_trigger = 4;
@@ -58,6 +60,7 @@
       line[p]             = 0;
       arm_cycle[p]        = 0;
       rise_time[p]        = 0.0;
+      rise_cycle[p]       = 0;
       enable[p]           = 0;
       fall_cycle[p]       = 0;
       window_end[p]       = 0;
@@ -71,6 +74,7 @@
       hold_trigger[p]     = 0;
       add_missed[p]       = 0;
       noise_cycles[p]     = 0;
+      blind[p]            = 0;
       finished_o[p]       = 0;
     end
   end
@@ -167,6 +171,7 @@
             state[p]      = PLAYING;
             line[p]       = FILL;
             rise_time[p]  = $realtime;
+            rise_cycle[p] = cycle_i;
             enable[p]     = 1;
             if (cycle_i - arm_cycle[p] < fill_latency_min)
               fill_latency_min = cycle_i - arm_cycle[p];
@@ -188,6 +193,10 @@
       if (cycle_i >= fall_cycle[p])
         enable[p] = 0;
 
+      // The case plays on while its enable may fall at any time
+      if (blind[p])
+        enable_known[c] = 0;
+
       // Play one line and judge its trigger as the path must
       if (state[p] == PLAYING) begin
         logic [39:0] word;
diff -ruN a/tb/psa_tb_pkg.sv b/tb/psa_tb_pkg.sv
--- a/tb/psa_tb_pkg.sv
+++ b/tb/psa_tb_pkg.sv
@@ -17,8 +17,9 @@
   // The path enable is 0 from this many cycles after the trigger of burst N
   localparam int ENABLE_FALL = 4;
 
-  // Register map
-  localparam logic [31:0] ID_VALUE     = 32'h5053_4100 | PATHS;
+  // Register map, revision 1
+  localparam int          REVISION     = 1;
+  localparam logic [31:0] ID_VALUE     = 32'h5053_4100 | (REVISION << 4) | PATHS;
   localparam logic [11:0] ADDR_ID      = 12'h000;
   localparam logic [11:0] PATH_BASE    = 12'h100;
   localparam logic [11:0] PATH_STRIDE  = 12'h040;
@@ -37,6 +38,16 @@
   localparam int STATUS_REF_DONE = 1;
   localparam int STATUS_DONE     = 2;
   localparam int STATUS_IN_RESET = 3;
+  localparam int STATUS_SATURATED = 4;
+
+  // Bits of STATUS that read as 0
+  localparam logic [31:0] STATUS_UNUSED = 32'hF000_FFE0;
+
+  // A saturation of point k of a burst triggered in port cycle t is in every
+  // snapshot from core cycle t + k + FLAG_CYCLES on, and the status copy is at
+  // most COPY_AGE_NS old when a read starts.
+  localparam int  FLAG_CYCLES = 54;
+  localparam real COPY_AGE_NS = 160.0;
 
   localparam logic [15:0] HEADER_MARKER = 16'hFFFF;
 
@@ -59,6 +70,10 @@
   typedef enum int {DONE_OK, DONE_ERROR, ABANDONED} outcome_t;
   typedef enum int {EXPECT_OK, EXPECT_ERROR, EXPECT_ANY} expect_t;
 
+  // Saturation flag that a STATUS read must show: fixed, either, or tracked
+  // from the case of a running measurement
+  typedef enum int {FLAG_ZERO, FLAG_ONE, FLAG_OPEN, FLAG_TRACK} flag_t;
+
   // Patterns of res_tready_i
   typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTY, READY_HOLD, READY_HOLD_LAST} ready_t;
 
@@ -82,7 +97,12 @@
   // One slot per path: the case that the path runs now. Triggers that the
   // bench adds inside open windows are counted as missed on top of the
   // case's own.
+  // The flag of a case, line t + k of its first saturating point, and the
+  // earliest line whose samples reach a saturation (-1 for none)
   case_t       slot_case  [PATHS];
+  bit          slot_flag       [PATHS];
+  int          slot_flag_point [PATHS];
+  int          slot_flag_early [PATHS];
   logic [39:0] slot_stim  [PATHS][STIM_DEPTH];
   logic [63:0] slot_beat  [PATHS][PACKET_DEPTH];
   int          slot_added [PATHS];
@@ -123,10 +143,13 @@
   localparam logic [39:0] STIM_UNSET   = 40'hFF_FFFF_FFFF;
   localparam logic [63:0] PACKET_UNSET = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam logic [31:0] CFG_UNSET    = 32'hFFFF_FFFF;
+  localparam logic [31:0] FLAG_UNSET   = 32'hEEEE_EEEE;
+  localparam logic [31:0] NO_LINE      = 32'hFFFF_FFFF;
 
   logic [39:0] stim_buffer   [STIM_DEPTH];
   logic [63:0] packet_buffer [PACKET_DEPTH];
   logic [31:0] cfg_buffer    [8];
+  logic [31:0] flag_buffer   [4];
 
   function automatic bit file_exists(string path);
     int fd;
@@ -137,13 +160,19 @@
     return 1;
   endfunction
 
+  // A patched copy of the project keeps its cases in a folder of its own,
+  // which +cases names
   function automatic bit load_case(int slot, string name);
     string dir;
+    string cases;
     case_t loaded;
-    dir = {"tests/cases/", name, "/"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    dir = {cases, "/", name, "/"};
     foreach (cfg_buffer[i])
       cfg_buffer[i] = CFG_UNSET;
-    if (!file_exists({dir, "cfg.hex"}) || !file_exists({dir, "stim.hex"}) || !file_exists({dir, "packet.hex"})) begin
+    if (!file_exists({dir, "cfg.hex"}) || !file_exists({dir, "stim.hex"}) || !file_exists({dir, "packet.hex"})
+        || !file_exists({dir, "flag.hex"})) begin
       fail($sformatf("case %s: files missing in %s", name, dir));
       return 0;
     end
@@ -181,12 +210,24 @@
       return 0;
     end
 
+    foreach (flag_buffer[i])
+      flag_buffer[i] = FLAG_UNSET;
+    $readmemh({dir, "flag.hex"}, flag_buffer);
+    if (flag_buffer[2] == FLAG_UNSET || flag_buffer[0] > 1
+        || (flag_buffer[0] == 1) != (flag_buffer[1] != NO_LINE && flag_buffer[2] != NO_LINE)) begin
+      fail($sformatf("case %s: flag.hex malformed", name));
+      return 0;
+    end
+
     for (int i = 0; i < loaded.lines; i++)
       slot_stim[slot][i] = stim_buffer[i];
     for (int i = 0; i < loaded.beats; i++)
       slot_beat[slot][i] = packet_buffer[i];
     slot_case[slot] = loaded;
     slot_added[slot] = 0;
+    slot_flag[slot] = flag_buffer[0][0];
+    slot_flag_point[slot] = slot_flag[slot] ? int'(flag_buffer[1]) : -1;
+    slot_flag_early[slot] = slot_flag[slot] ? int'(flag_buffer[2]) : -1;
     return 1;
   endfunction
 
