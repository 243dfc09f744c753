diff -ruN a/rtl/pomelo_psa.sv b/rtl/pomelo_psa.sv
--- a/rtl/pomelo_psa.sv
+++ b/rtl/pomelo_psa.sv
@@ -100,6 +100,7 @@
   logic [PATHS-1:0]        status_done;
   logic [PATHS-1:0][11:0]  status_bursts;
   logic [PATHS-1:0][15:0]  status_missed;
+  logic [PATHS-1:0]        status_saturated;
 
   psa_apb_regs #(
     .PATHS (PATHS)
@@ -131,7 +132,8 @@
     .status_ref_done_i (status_ref_done),
     .status_done_i     (status_done),
     .status_bursts_i   (status_bursts),
-    .status_missed_i   (status_missed)
+    .status_missed_i    (status_missed),
+    .status_saturated_i (status_saturated)
   );
 
   // ------------------------------------------------------------------------------
@@ -181,7 +183,8 @@
       .ref_done_o     (status_ref_done[p]),
       .done_o         (status_done[p]),
       .bursts_done_o  (status_bursts[p]),
-      .missed_o       (status_missed[p])
+      .missed_o       (status_missed[p]),
+      .saturated_o    (status_saturated[p])
     );
   end
 
diff -ruN a/rtl/psa_apb_regs.sv b/rtl/psa_apb_regs.sv
--- a/rtl/psa_apb_regs.sv
+++ b/rtl/psa_apb_regs.sv
@@ -35,9 +35,11 @@
   input  logic [PATHS-1:0]        status_ref_done_i,
   input  logic [PATHS-1:0]        status_done_i,
   input  logic [PATHS-1:0][11:0]  status_bursts_i,
-  input  logic [PATHS-1:0][15:0]  status_missed_i
+  input  logic [PATHS-1:0][15:0]  status_missed_i,
+  input  logic [PATHS-1:0]        status_saturated_i
 );
 
+  // Revision 0 value. Revision 1 sets bit 4 through rdata_bit4_q.
   localparam logic [31:0] ID_VALUE = 32'h5053_4100 | 32'(PATHS);
 
   localparam logic [3:0] REG_CONTROL = 4'd0;
@@ -100,6 +102,7 @@
   logic                         status_ack_q;
   logic                         status_ack_core;
   logic [PATHS-1:0][STATUS_BITS-1:0] status_snapshot_q;
+  logic [PATHS-1:0]                  status_snapshot_saturated_q;
 
   // ------------------------------------------------------------------------------
   // APB decode
@@ -186,6 +189,7 @@
   logic [PATHS-1:0][11:0] copy_bursts_q;
   logic [PATHS-1:0][15:0] copy_missed_q;
   logic [PATHS-1:0]       copy_skip_q;
+  logic [PATHS-1:0]       copy_saturated_q;
 
   logic       status_capture;
   cmd_state_e cmd_state_q;
@@ -227,6 +231,17 @@
         copy_missed_q[p]   <= status_snapshot_q[p][30:15];
       end
     end
+
+    // Revision 1 flag, set and kept as MISSED is
+    always_ff @(posedge apb_clk_i) begin
+      if (apb_endpoint_rst) begin
+        copy_saturated_q[p] <= 1'b0;
+      end else if (command_done & ~cmd_abort_q) begin
+        copy_saturated_q[p] <= 1'b0;
+      end else if (status_capture & ~copy_skip_q[p] & ~command_done) begin
+        copy_saturated_q[p] <= status_snapshot_saturated_q[p];
+      end
+    end
   end
 
   // The copy comes out of an APB reset empty, so STATUS and MISSED reads wait
@@ -362,7 +377,28 @@
     end
   end
 
-  assign apb_prdata_o  = rdata_q;
+  // Bit 4 of revision 1 (the ID's revision and STATUS saturated) has a
+  // register of its own beside the read data, so that the other bits keep
+  // their revision 0 logic.
+  logic rdata_bit4;
+  logic rdata_bit4_q;
+
+  always_comb begin
+    rdata_bit4 = id_hit;
+    for (int p = 0; p < PATHS; p++) begin
+      if (block_hit & (path_index == 2'(p)) & (reg_index == REG_STATUS) & ~core_rst_seen) begin
+        rdata_bit4 = copy_saturated_q[p];
+      end
+    end
+  end
+
+  always_ff @(posedge apb_clk_i) begin
+    if (transfer_start | status_answer) begin
+      rdata_bit4_q <= ~apb_pwrite_i & rdata_bit4;
+    end
+  end
+
+  assign apb_prdata_o  = rdata_q | {27'd0, rdata_bit4_q, 4'd0};
   assign apb_pready_o  = ready_q;
   assign apb_pslverr_o = error_q;
 
@@ -537,6 +573,7 @@
     always_ff @(posedge clk_i) begin
       if (status_launch) begin
         status_snapshot_q[p] <= {status_missed_i[p], status_bursts_i[p], status_done_i[p], status_ref_done_i[p], status_busy_i[p]};
+        status_snapshot_saturated_q[p] <= status_saturated_i[p];
       end
     end
   end
diff -ruN a/rtl/psa_compare.sv b/rtl/psa_compare.sv
--- a/rtl/psa_compare.sv
+++ b/rtl/psa_compare.sv
@@ -16,7 +16,8 @@
   output logic                  valid_o,
   output logic [TAG_WIDTH-1:0]  tag_o,
   output logic signed [15:0]    amp_dev_o,
-  output logic signed [15:0]    ph_dev_o
+  output logic signed [15:0]    ph_dev_o,
+  output logic                  saturated_o
 );
 
   // Tag fields: burst in 11:0, point in 21:12, reference flag in 23
@@ -181,6 +182,15 @@
     end
   end
 
+  // Saturation of a measured point, beside its deviation
+  always_ff @(posedge clk_i) begin
+    if (rst_i) begin
+      saturated_o <= 1'b0;
+    end else begin
+      saturated_o <= pipe_valid_q[LATENCY-1] & ((amp_difference > 17'sd32767) | (amp_difference < -17'sd32768));
+    end
+  end
+
   always_ff @(posedge clk_i) begin
     tag_o     <= pipe_tag_q[LATENCY-1];
     amp_dev_o <= amp_dev;
diff -ruN a/rtl/psa_farrow.sv b/rtl/psa_farrow.sv
--- a/rtl/psa_farrow.sv
+++ b/rtl/psa_farrow.sv
@@ -18,7 +18,9 @@
   output logic                  valid_o,
   output logic [TAG_WIDTH-1:0]  tag_o,
   output logic signed [15:0]    real_o,
-  output logic signed [15:0]    imag_o
+  output logic signed [15:0]    imag_o,
+  input  logic                  saturated_i,
+  output logic                  saturated_o
 );
 
   // A point enters with y[c] and is computed from y[c+4] to y[c+7], so it
@@ -69,6 +71,7 @@
 
   logic signed [15:0] component_in [2];
   logic signed [15:0] result_q     [2];
+  logic               overflow     [2];
 
   assign component_in[0] = real_i;
   assign component_in[1] = imag_i;
@@ -224,6 +227,8 @@
       scaled_q <= scale_sum[29:8];
     end
 
+    assign overflow[comp] = (scaled_q > 22'sd32767) | (scaled_q < -22'sd32768);
+
     always_ff @(posedge clk_i) begin
       if (scaled_q > 22'sd32767) begin
         result_q[comp] <= 16'h7fff;
@@ -263,4 +268,34 @@
   assign valid_o = valid_q[LATENCY-1];
   assign tag_o   = tag_q[LATENCY-1];
 
+  // ------------------------------------------------------------------------------
+  // Saturation
+  // ------------------------------------------------------------------------------
+
+  // A point reads y[c+4] to y[c+7], which stand at the input and in the
+  // history when its valid bit leaves the look-ahead delay. Its own rescale
+  // saturates one stage ahead of the output. The flag registers keep out of
+  // the _q names that the slice script places.
+  logic input_saturated_history [1:3];
+
+  always_ff @(posedge clk_i) begin
+    input_saturated_history[1] <= saturated_i;
+    input_saturated_history[2] <= input_saturated_history[1];
+    input_saturated_history[3] <= input_saturated_history[2];
+  end
+
+  logic input_saturated;
+  logic output_saturated;
+
+  assign input_saturated  = saturated_i | input_saturated_history[1] | input_saturated_history[2] | input_saturated_history[3];
+  assign output_saturated = overflow[0] | overflow[1];
+
+  always_ff @(posedge clk_i) begin
+    if (rst_i) begin
+      saturated_o <= 1'b0;
+    end else begin
+      saturated_o <= (valid_q[LOOKAHEAD-1] & input_saturated) | (valid_q[LATENCY-2] & output_saturated);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/psa_halfband.sv b/rtl/psa_halfband.sv
--- a/rtl/psa_halfband.sv
+++ b/rtl/psa_halfband.sv
@@ -18,7 +18,8 @@
   output logic                  valid_o,
   output logic [TAG_WIDTH-1:0]  tag_o,
   output logic signed [15:0]    real_o,
-  output logic signed [15:0]    imag_o
+  output logic signed [15:0]    imag_o,
+  output logic                  saturated_o
 );
 
   localparam int LATENCY = 5;
@@ -63,6 +64,7 @@
   logic signed [15:0] even_in  [2];
   logic signed [15:0] odd_in   [2];
   logic signed [15:0] result_q [2];
+  logic               overflow [2];
 
   assign even_in[0] = real0_i;
   assign even_in[1] = imag0_i;
@@ -169,6 +171,8 @@
     assign rounded_full = accumulator_q + 34'sd65535 + 34'(!accumulator_q[33]);
     assign rounded      = rounded_full[33:17];
 
+    assign overflow[comp] = (rounded > 17'sd32767) | (rounded < -17'sd32768);
+
     always_ff @(posedge clk_i) begin
       if (rounded > 17'sd32767) begin
         result_q[comp] <= 16'sh7fff;
@@ -184,6 +188,13 @@
   assign real_o = result_q[0];
   assign imag_o = result_q[1];
 
+  // Either component saturated, beside the output. It holds for the output
+  // and not for a point, so it is not qualified by a valid bit. The flag
+  // registers keep out of the _q names that the slice script places.
+  always_ff @(posedge clk_i) begin
+    saturated_o <= overflow[0] | overflow[1];
+  end
+
   // ------------------------------------------------------------------------------
   // Tag and valid alignment
   // ------------------------------------------------------------------------------
diff -ruN a/rtl/psa_path.sv b/rtl/psa_path.sv
--- a/rtl/psa_path.sv
+++ b/rtl/psa_path.sv
@@ -41,7 +41,8 @@
   output logic          ref_done_o,
   output logic          done_o,
   output logic [11:0]   bursts_done_o,
-  output logic [15:0]   missed_o
+  output logic [15:0]   missed_o,
+  output logic          saturated_o
 );
 
   // Tag: reference in 23, last point of the burst in 22, point in 21:12,
@@ -85,6 +86,12 @@
   logic [11:0]          burst_start_index;
   logic                 last_done;
   logic                 pipeline_idle;
+  logic                 hb_saturated;
+  logic                 far_saturated;
+  logic                 dev_saturated;
+  logic                 point_saturated;
+
+  assign point_saturated = far_saturated | dev_saturated;
 
   // A trigger at port cycle t reaches the window in t + 2, and the enable that
   // the port shows in t left the window in t - 1. The NCO restart marks port
@@ -121,6 +128,7 @@
     .burst_start_index_o (burst_start_index),
     .last_done_i         (last_done),
     .pipeline_idle_i     (pipeline_idle),
+    .saturated_i         (point_saturated),
     .stream_req_o        (stream_req_o),
     .stream_send_o       (stream_send_o),
     .stream_grant_i      (stream_grant_i),
@@ -129,7 +137,8 @@
     .ref_done_o          (ref_done_o),
     .done_o              (done_o),
     .bursts_done_o       (bursts_done_o),
-    .missed_o            (missed_o)
+    .missed_o            (missed_o),
+    .saturated_o         (saturated_o)
   );
 
   for (genvar c = 0; c < 4; c++) begin : g_trig_en
@@ -221,18 +230,19 @@
   psa_halfband #(
     .TAG_WIDTH (TAG_WIDTH)
   ) u_halfband (
-    .clk_i   (gclk),
-    .rst_i   (datapath_rst),
-    .valid_i (mix_valid),
-    .tag_i   (mix_tag),
-    .real0_i (mix_real0),
-    .imag0_i (mix_imag0),
-    .real1_i (mix_real1),
-    .imag1_i (mix_imag1),
-    .valid_o (hb_valid),
-    .tag_o   (hb_tag),
-    .real_o  (hb_real),
-    .imag_o  (hb_imag)
+    .clk_i       (gclk),
+    .rst_i       (datapath_rst),
+    .valid_i     (mix_valid),
+    .tag_i       (mix_tag),
+    .real0_i     (mix_real0),
+    .imag0_i     (mix_imag0),
+    .real1_i     (mix_real1),
+    .imag1_i     (mix_imag1),
+    .valid_o     (hb_valid),
+    .tag_o       (hb_tag),
+    .real_o      (hb_real),
+    .imag_o      (hb_imag),
+    .saturated_o (hb_saturated)
   );
 
   // ------------------------------------------------------------------------------
@@ -264,7 +274,9 @@
     .valid_o     (far_valid),
     .tag_o       (far_tag),
     .real_o      (far_real),
-    .imag_o      (far_imag)
+    .imag_o      (far_imag),
+    .saturated_i (hb_saturated),
+    .saturated_o (far_saturated)
   );
 
   logic                 cordic_valid;
@@ -299,16 +311,17 @@
   psa_compare #(
     .TAG_WIDTH (TAG_WIDTH)
   ) u_compare (
-    .clk_i     (gclk),
-    .rst_i     (datapath_rst),
-    .valid_i   (cordic_valid),
-    .tag_i     (cordic_tag),
-    .mag_i     (cordic_mag),
-    .phase_i   (cordic_phase),
-    .valid_o   (dev_valid),
-    .tag_o     (dev_tag),
-    .amp_dev_o (amp_dev),
-    .ph_dev_o  (ph_dev)
+    .clk_i       (gclk),
+    .rst_i       (datapath_rst),
+    .valid_i     (cordic_valid),
+    .tag_i       (cordic_tag),
+    .mag_i       (cordic_mag),
+    .phase_i     (cordic_phase),
+    .valid_o     (dev_valid),
+    .tag_o       (dev_tag),
+    .amp_dev_o   (amp_dev),
+    .ph_dev_o    (ph_dev),
+    .saturated_o (dev_saturated)
   );
 
   logic burst_end;
diff -ruN a/rtl/psa_window.sv b/rtl/psa_window.sv
--- a/rtl/psa_window.sv
+++ b/rtl/psa_window.sv
@@ -39,6 +39,7 @@
 
   input  logic        last_done_i,
   input  logic        pipeline_idle_i,
+  input  logic        saturated_i,
 
   output logic        stream_req_o,
   output logic        stream_send_o,
@@ -49,7 +50,8 @@
   output logic        ref_done_o,
   output logic        done_o,
   output logic [11:0] bursts_done_o,
-  output logic [15:0] missed_o
+  output logic [15:0] missed_o,
+  output logic        saturated_o
 );
 
   typedef enum logic [2:0] {
@@ -347,10 +349,23 @@
     end
   end
 
+  // The gated datapath can still show the last measurement's flags in the
+  // first fill cycle, so they are taken in RUN and DRAIN only.
+  logic saturated_q;
+
+  always_ff @(posedge clk_i) begin
+    if (rst_i | arm) begin
+      saturated_q <= 1'b0;
+    end else if (saturated_i & ((state_q == RUN) | (state_q == DRAIN))) begin
+      saturated_q <= 1'b1;
+    end
+  end
+
   assign busy_o        = state_q != IDLE;
   assign ref_done_o    = ref_done_q;
   assign done_o        = done_q;
   assign bursts_done_o = bursts_done_q;
   assign missed_o      = missed_q;
+  assign saturated_o   = saturated_q;
 
 endmodule
