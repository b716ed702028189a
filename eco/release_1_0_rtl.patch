Release 1.0's RTL from the RTL of record: takes back release 1.1's update cancel fix and
release 1.7's snapshot capture mend.

--- a/rtl/brc_band_input.sv
+++ b/rtl/brc_band_input.sv
@@ -7,7 +7,6 @@
   input  logic [2:0]  deskew,
   output logic        in_valid,
   output logic [39:0] in_word,
-  output logic [39:0] capture_word,
   output logic [39:0] dsk_word
 );
 
@@ -30,9 +29,6 @@
       delayed[d] <= delayed[d-1];
   end
 
-  // port word one cycle late, for the snapshot
-  assign capture_word = delayed[0];
-
   // deskew select
   assign taps[0] = in_word;
   for (genvar d = 1; d < 8; d++) begin : tap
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
@@ -59,7 +59,6 @@
   // datapath
   logic [2:0]        in_valid;
   logic [39:0]       dsk_word [3];
-  logic [39:0]       capture_word [3];
   logic [4*PW-1:0]   phase_sum [3];
   logic [3*J*12-1:0] active_flat;
   logic [3*J*12-1:0] shadow_flat;
@@ -67,7 +66,6 @@
 
   // coefficient bank
   logic              swap_pending;
-  logic              swap_due;
   logic              swap_done;
   logic              swap_request;
   logic              swap_cancel;
@@ -230,36 +228,33 @@
   // band inputs
 
   brc_band_input u_band0 (
-    .clk          (core_clk),
-    .valid        (band0_valid),
-    .data         (band0_data),
-    .deskew       (deskew[0]),
-    .in_valid     (in_valid[0]),
-    .in_word      (),
-    .capture_word (capture_word[0]),
-    .dsk_word     (dsk_word[0])
+    .clk      (core_clk),
+    .valid    (band0_valid),
+    .data     (band0_data),
+    .deskew   (deskew[0]),
+    .in_valid (in_valid[0]),
+    .in_word  (),
+    .dsk_word (dsk_word[0])
   );
 
   brc_band_input u_band1 (
-    .clk          (core_clk),
-    .valid        (band1_valid),
-    .data         (band1_data),
-    .deskew       (deskew[1]),
-    .in_valid     (in_valid[1]),
-    .in_word      (),
-    .capture_word (capture_word[1]),
-    .dsk_word     (dsk_word[1])
+    .clk      (core_clk),
+    .valid    (band1_valid),
+    .data     (band1_data),
+    .deskew   (deskew[1]),
+    .in_valid (in_valid[1]),
+    .in_word  (),
+    .dsk_word (dsk_word[1])
   );
 
   brc_band_input u_band2 (
-    .clk          (core_clk),
-    .valid        (band2_valid),
-    .data         (band2_data),
-    .deskew       (deskew[2]),
-    .in_valid     (in_valid[2]),
-    .in_word      (),
-    .capture_word (capture_word[2]),
-    .dsk_word     (dsk_word[2])
+    .clk      (core_clk),
+    .valid    (band2_valid),
+    .data     (band2_data),
+    .deskew   (deskew[2]),
+    .in_valid (in_valid[2]),
+    .in_word  (),
+    .dsk_word (dsk_word[2])
   );
 
   /* verilator lint_on PINCONNECTEMPTY */
@@ -318,7 +313,6 @@
     .swap_request (swap_request),
     .swap_cancel  (swap_cancel),
     .swap_pending (swap_pending),
-    .swap_due     (swap_due),
     .swap_done    (swap_done),
     .frame_count  (),
     .active_flat  (active_flat),
@@ -328,20 +322,17 @@
 
   // capture
 
-  // The snapshot takes each port word one cycle after its port register, as
-  // a band at zero deskew, so that a DESKEW write can neither pair a word with
-  // another cycle's address nor skip a run cycle.
   brc_capture u_capture (
     .clk            (core_clk),
     .rst            (rst),
     .quiet          (quiet),
     .in_valid       (in_valid),
-    .dsk_word0      (capture_word[0]),
-    .dsk_word1      (capture_word[1]),
-    .dsk_word2      (capture_word[2]),
-    .deskew0        (3'd0),
-    .deskew1        (3'd0),
-    .deskew2        (3'd0),
+    .dsk_word0      (dsk_word[0]),
+    .dsk_word1      (dsk_word[1]),
+    .dsk_word2      (dsk_word[2]),
+    .deskew0        (deskew[0]),
+    .deskew1        (deskew[1]),
+    .deskew2        (deskew[2]),
     .armed          (armed),
     .snap_end       (snap_end),
     .capture_active (capture_active),
@@ -542,7 +533,6 @@
     .corr_busy       (corr_busy),
     .wgt_busy        (wgt_busy),
     .syn_busy        (syn_busy),
-    .swap_due        (swap_due),
     .swap_done       (swap_done),
     .armed           (armed),
     .work_start0     (work_start0),
