diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -370,6 +370,10 @@
     steady_second = first + steady_window + 16
     steady_step = steady_second - 8
     steady_end = steady_second + steady_window + FLAG_TAIL
+    # Three measured bursts, of which only the last point of the last one
+    # saturates, late in the pipeline and just before the header is due
+    third = second + window + FLAG_GAP
+    fourth = third + window + FLAG_GAP
     return [
         FlagCase("sat_hb_ip", TUNING_I, window, pair, zero,
                  steer(TUNING_I, {first + 4: 1}, plus), {"halfband I"},
@@ -430,6 +434,9 @@
         FlagCase("sat_dev_all", TUNING_I, steady_window, [first, steady_second], zero,
                  {line: [-2048, -2048] for line in range(steady_step, steady_end)}, {"deviation"},
                  "every measured point of a long window saturates its deviation"),
+        FlagCase("sat_dev_last", TUNING_IQ, window, [first, second, third, fourth], [0, 0, 0, 0],
+                 steer(TUNING_IQ, {fourth + 5 + deviation_point: 1}, DEVIATION_DIRECTION), {"deviation"},
+                 "magnitude above 32767 only in the last point of the last burst"),
     ]
 
 
diff -ruN a/model/psa_model.py b/model/psa_model.py
--- a/model/psa_model.py
+++ b/model/psa_model.py
@@ -192,9 +192,9 @@
 # Results packet
 # ------------------------------------------------------------------------------
 
-def header_beat(path, window, bursts, missed):
+def header_beat(path, window, bursts, missed, saturated=0):
     return ((HEADER_MARKER << 48) | ((path & 1) << 47) | ((window & 0x7FF) << 36)
-            | ((bursts & 0xFFF) << 24) | (missed & 0xFFFF))
+            | ((bursts & 0xFFF) << 24) | ((saturated & 1) << 16) | (missed & 0xFFFF))
 
 
 def state_beat(mean, m2):
@@ -305,13 +305,14 @@
             if trace:
                 points.append((burst, k, zi, zq, magnitude, phase, amp_dev, ph_dev))
 
-    beats = [header_beat(path, window, bursts, missed)]
+    saturated = int(bool(saturations))
+    beats = [header_beat(path, window, bursts, missed, saturated)]
     for k in range(window):
         beats.append(state_beat(mean_amp[k], m2_amp[k]))
         beats.append(state_beat(mean_ph[k], m2_ph[k]))
     result["beats"] = beats
     result["saturations"] = saturations
-    result["saturated"] = int(bool(saturations))
+    result["saturated"] = saturated
     result["state"] = list(zip(mean_amp, m2_amp, mean_ph, m2_ph))
     if trace:
         result["points"] = points
diff -ruN a/model/test_psa_model.py b/model/test_psa_model.py
--- a/model/test_psa_model.py
+++ b/model/test_psa_model.py
@@ -342,6 +342,8 @@
 
     def test_header_and_state_layout(self):
         self.assertEqual(model.header_beat(1, 1024, 4095, 0x1234), 0xFFFF_C00F_FF00_1234)
+        self.assertEqual(model.header_beat(1, 1024, 4095, 0x1234, 1), 0xFFFF_C00F_FF01_1234)
+        self.assertEqual(model.header_beat(0, 8, 1, 0, 1), 0xFFFF_0080_0101_0000)
         self.assertEqual(model.state_beat(-1, (1 << 44) - 1), (1 << 64) - 1)
         self.assertEqual(model.state_beat(-16, 3), (3 << 20) | 0xFFFF0)
 
@@ -430,6 +432,22 @@
             self.assertEqual(result["saturated"], int(bool(case.rescales)), case.name)
             self.assertEqual({event[4] for event in result["saturations"]}, case.rescales, case.name)
 
+    def test_header_carries_flag(self):
+        for case in gen_cases.flag_case_list():
+            result = model.run_path(gen_cases.flag_stim(case), case.window, case.bursts, case.tuning, path=1)
+            header = result["beats"][0]
+            self.assertEqual((header >> 16) & 1, result["saturated"], case.name)
+            self.assertEqual((header >> 17) & 0x7F, 0, case.name)
+            self.assertEqual(header & ~(1 << 16), model.header_beat(1, case.window, case.bursts, 0), case.name)
+
+    def test_last_point_of_last_burst(self):
+        cases = {case.name: case for case in gen_cases.flag_case_list()}
+        case = cases["sat_dev_last"]
+        result = model.run_path(gen_cases.flag_stim(case), case.window, case.bursts, case.tuning)
+        self.assertEqual(case.bursts, 3)
+        self.assertEqual({event[:2] for event in result["saturations"]}, {(case.bursts, case.window - 1)})
+        self.assertEqual(result["beats"][0] >> 16 & 1, 1)
+
     def test_flag_lines(self):
         result = flag_window_case(4)
         first = gen_cases.FLAG_FIRST
@@ -507,6 +525,7 @@
             self.assertEqual(result["missed"], missed, name)
             self.assertEqual(result["beats"], packet, name)
             self.assertEqual(packet[0] >> 47, 0x1FFFE, name)
+            self.assertEqual((packet[0] >> 16) & 0xFF, read_hex(os.path.join(directory, "flag.hex"))[0], name)
             point, earliest = model.flag_lines(result)
             expected = [result["saturated"], gen_cases.NO_LINE if point is None else point,
                         gen_cases.NO_LINE if earliest is None else earliest]
@@ -584,6 +603,21 @@
         self.assertTrue(any(flag_i))
         self.assertEqual(model.run_path(gen_cases.flag_stim(case), case.window, 1, case.tuning)["saturated"], 0)
 
+    def test_header_without_flag(self):
+        kept = model.header_beat
+        model.header_beat = lambda path, window, bursts, missed, saturated=0: kept(path, window, bursts, missed)
+        try:
+            differ = []
+            for name in all_case_names():
+                tuning, window, bursts, stim, packet, missed = read_case(os.path.join(gen_cases.CASES_DIR, name))
+                if model.run_path(stim, window, bursts, tuning)["beats"][:1] != packet[:1]:
+                    differ.append(name)
+        finally:
+            model.header_beat = kept
+        self.assertIn("sat_dev_last", differ)
+        self.assertIn("sat_hb_ip", differ)
+        self.assertNotIn("near_far", differ)
+
     def test_welford_with_whole_lsb_m2(self):
         def wrong(mean, m2, dev, n):
             new_mean, new_m2 = model.welford_update(mean, m2, dev, n)
