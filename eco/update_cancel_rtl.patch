Release 1.1 RTL change: a write that clears UPDATE_EN at the swap edge or
later lets the update complete, and the weights-valid flag is set when the
weight unit finishes even if a cancel acts in that cycle.

diff --git a/rtl/brc_coef_bank.sv b/rtl/brc_coef_bank.sv
index d1c41c7..e5ad7b1 100644
--- a/rtl/brc_coef_bank.sv
+++ b/rtl/brc_coef_bank.sv
@@ -13,14 +13,13 @@ module brc_coef_bank #(
   input  logic              swap_request,
   input  logic              swap_cancel,
   output logic              swap_pending,
+  output logic              swap_due,
   output logic              swap_done,
   output logic [7:0]        frame_count,
   output logic [3*J*12-1:0] active_flat,
   output logic [3*J*12-1:0] shadow_flat
 );
 
-  logic swap_due;
-
   // frame counter and swap control
   assign swap_due = swap_pending & (&frame_count);
 
diff --git a/rtl/brc_update_seq.sv b/rtl/brc_update_seq.sv
index d7b0b42..446f1e3 100644
--- a/rtl/brc_update_seq.sv
+++ b/rtl/brc_update_seq.sv
@@ -17,6 +17,7 @@ module brc_update_seq (
   input  logic        corr_busy,
   input  logic        wgt_busy,
   input  logic        syn_busy,
+  input  logic        swap_due,
   input  logic        swap_done,
   output logic        armed,
   output logic [7:0]  work_start0,
@@ -70,7 +71,9 @@ module brc_update_seq (
   // A snapshot end in the cycle of the clearing write starts nothing.
   assign begin_update = (state == IDLE) & snap_end & update_en & ~update_en_clear;
   assign begin_load = (state == IDLE) & load_cmd & ~update_en;
-  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2);
+  // A clearing write at the swap edge or the one after it comes too late to
+  // cancel: the new set is active, so the update completes.
+  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2) & ~swap_due & ~swap_done;
 
   // step through the units; every wait is on a busy level falling
   always_ff @(posedge clk) begin
@@ -199,7 +202,7 @@ module brc_update_seq (
   always_ff @(posedge clk) begin
     if (rst) begin
       weights_valid <= 1'b0;
-    end else if ((state == WGT_RUN) & ~wgt_busy & ~abort) begin
+    end else if ((state == WGT_RUN) & ~wgt_busy) begin
       weights_valid <= 1'b1;
     end
   end
diff --git a/rtl/coosa_brc.sv b/rtl/coosa_brc.sv
index 3375d88..962531b 100644
--- a/rtl/coosa_brc.sv
+++ b/rtl/coosa_brc.sv
@@ -66,6 +66,7 @@ module coosa_brc #(
 
   // coefficient bank
   logic              swap_pending;
+  logic              swap_due;
   logic              swap_done;
   logic              swap_request;
   logic              swap_cancel;
@@ -313,6 +314,7 @@ module coosa_brc #(
     .swap_request (swap_request),
     .swap_cancel  (swap_cancel),
     .swap_pending (swap_pending),
+    .swap_due     (swap_due),
     .swap_done    (swap_done),
     .frame_count  (),
     .active_flat  (active_flat),
@@ -533,6 +535,7 @@ module coosa_brc #(
     .corr_busy       (corr_busy),
     .wgt_busy        (wgt_busy),
     .syn_busy        (syn_busy),
+    .swap_due        (swap_due),
     .swap_done       (swap_done),
     .armed           (armed),
     .work_start0     (work_start0),
