Release 1.0's RTL from the RTL of record: takes back release 1.1's update cancel fix.

--- a/rtl/brc_coef_bank.sv
+++ b/rtl/brc_coef_bank.sv
@@ -13,13 +13,14 @@
   input  logic              swap_request,
   input  logic              swap_cancel,
   output logic              swap_pending,
-  output logic              swap_due,
   output logic              swap_done,
   output logic [7:0]        frame_count,
   output logic [3*J*12-1:0] active_flat,
   output logic [3*J*12-1:0] shadow_flat
 );
 
+  logic swap_due;
+
   // frame counter and swap control
   assign swap_due = swap_pending & (&frame_count);
 
--- a/rtl/brc_update_seq.sv
+++ b/rtl/brc_update_seq.sv
@@ -17,7 +17,6 @@
   input  logic        corr_busy,
   input  logic        wgt_busy,
   input  logic        syn_busy,
-  input  logic        swap_due,
   input  logic        swap_done,
   output logic        armed,
   output logic [7:0]  work_start0,
@@ -71,9 +70,7 @@
   // A snapshot end in the cycle of the clearing write starts nothing.
   assign begin_update = (state == IDLE) & snap_end & update_en & ~update_en_clear;
   assign begin_load = (state == IDLE) & load_cmd & ~update_en;
-  // A clearing write at the swap edge or the one after it comes too late to
-  // cancel: the new set is active, so the update completes.
-  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2) & ~swap_due & ~swap_done;
+  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2);
 
   // step through the units; every wait is on a busy level falling
   always_ff @(posedge clk) begin
@@ -202,7 +199,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       weights_valid <= 1'b0;
-    end else if ((state == WGT_RUN) & ~wgt_busy) begin
+    end else if ((state == WGT_RUN) & ~wgt_busy & ~abort) begin
       weights_valid <= 1'b1;
     end
   end
--- a/rtl/coosa_brc.sv
+++ b/rtl/coosa_brc.sv
@@ -66,7 +66,6 @@
 
   // coefficient bank
   logic              swap_pending;
-  logic              swap_due;
   logic              swap_done;
   logic              swap_request;
   logic              swap_cancel;
@@ -314,7 +313,6 @@
     .swap_request (swap_request),
     .swap_cancel  (swap_cancel),
     .swap_pending (swap_pending),
-    .swap_due     (swap_due),
     .swap_done    (swap_done),
     .frame_count  (),
     .active_flat  (active_flat),
@@ -535,7 +533,6 @@
     .corr_busy       (corr_busy),
     .wgt_busy        (wgt_busy),
     .syn_busy        (syn_busy),
-    .swap_due        (swap_due),
     .swap_done       (swap_done),
     .armed           (armed),
     .work_start0     (work_start0),
