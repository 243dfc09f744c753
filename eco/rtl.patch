diff -ruN a/rtl/pomelo_psa.sv b/rtl/pomelo_psa.sv
--- a/rtl/pomelo_psa.sv
+++ b/rtl/pomelo_psa.sv
@@ -204,6 +204,7 @@
     .window_i       (path_window),
     .bursts_i       (path_bursts),
     .missed_i       (status_missed),
+    .saturated_i    (status_saturated),
     .read_o         (read_request),
     .read_point_o   (read_point),
     .read_valid_i   (read_valid),
diff -ruN a/rtl/psa_apb_regs.sv b/rtl/psa_apb_regs.sv
--- a/rtl/psa_apb_regs.sv
+++ b/rtl/psa_apb_regs.sv
@@ -39,8 +39,8 @@
   input  logic [PATHS-1:0]        status_saturated_i
 );
 
-  // Revision 0 value. Revision 1 sets bit 4 through rdata_bit4_q.
-  localparam logic [31:0] ID_VALUE = 32'h5053_4100 | 32'(PATHS);
+  // Revision 2
+  localparam logic [31:0] ID_VALUE = 32'h5053_4120 | 32'(PATHS);
 
   localparam logic [3:0] REG_CONTROL = 4'd0;
   localparam logic [3:0] REG_CHANNEL = 4'd1;
@@ -377,14 +377,13 @@
     end
   end
 
-  // Bit 4 of revision 1 (the ID's revision and STATUS saturated) has a
-  // register of its own beside the read data, so that the other bits keep
-  // their revision 0 logic.
+  // STATUS saturated has a register of its own beside the read data, so
+  // that the other bits keep their revision 0 logic.
   logic rdata_bit4;
   logic rdata_bit4_q;
 
   always_comb begin
-    rdata_bit4 = id_hit;
+    rdata_bit4 = 1'b0;
     for (int p = 0; p < PATHS; p++) begin
       if (block_hit & (path_index == 2'(p)) & (reg_index == REG_STATUS) & ~core_rst_seen) begin
         rdata_bit4 = copy_saturated_q[p];
diff -ruN a/rtl/psa_results.sv b/rtl/psa_results.sv
--- a/rtl/psa_results.sv
+++ b/rtl/psa_results.sv
@@ -15,6 +15,7 @@
   input  logic [PATHS-1:0][10:0]  window_i,
   input  logic [PATHS-1:0][11:0]  bursts_i,
   input  logic [PATHS-1:0][15:0]  missed_i,
+  input  logic [PATHS-1:0]        saturated_i,
 
   output logic [PATHS-1:0]        read_o,
   output logic [9:0]              read_point_o,
@@ -123,8 +124,9 @@
   assign stream_grant_o = grant_q;
 
   // Packet fields are copied at the grant. The window keeps them unchanged
-  // from its request until the packet has gone. The word select is a copy
-  // of the owner, to keep its 128 loads off the control logic.
+  // from its request until the packet has gone, and its saturation flag is
+  // set only before it requests. The word select is a copy of the owner, to
+  // keep its 128 loads off the control logic.
   logic [63:0] header_q;
   logic [10:0] window_q;
   logic        word_owner_q;
@@ -133,7 +135,7 @@
     if ((state_q == FREE) & pick_any) begin
       owner_q      <= pick;
       word_owner_q <= pick;
-      header_q     <= {MARKER, pick, window_i[pick], bursts_i[pick], 8'h00, missed_i[pick]};
+      header_q     <= {MARKER, pick, window_i[pick], bursts_i[pick], 7'h00, saturated_i[pick], missed_i[pick]};
       window_q     <= window_i[pick];
     end
   end
