Release 1.1 test changes: the model predicts every STATUS field after a
cancel, run clear_at_swap clears UPDATE_EN at each edge from S - 3 to S + 3,
run cancel cancels in every phase of an update and a load, and every
resolved swap is checked against the engine length of the specification.

diff --git a/model/brc_model.sv b/model/brc_model.sv
index 35ae842..738fd90 100644
--- a/model/brc_model.sv
+++ b/model/brc_model.sv
@@ -9,6 +9,19 @@ package brc_model;
   localparam int BINS = 16;
   localparam longint P_MAX = (64'sd1 <<< 28) - 1;
 
+  // Engine steps in core edges after the snapshot end, with no host access to a macro during the update
+  localparam int CORRELATOR_DONE = 4222;
+  localparam int WEIGHT_FIRST_WRITE = 4250;
+  localparam int WEIGHT_WRITE_STEP = 26;
+  localparam int WEIGHTS_VALID_SET = 5059;
+
+  // From the start of the synthesizer to the swap set pending: a fixed part and one per unique coefficient
+  localparam int SYNTH_FIXED = 12;
+  localparam int SYNTH_PER_COEF = 64;
+
+  // A clear that acts at edge E lets engine writes up to edge E + 2 reach the memories
+  localparam int CANCEL_REACH = 2;
+
   typedef int coef_set_t [BANDS][MAX_COEFS];
   typedef logic [39:0] history_t [BANDS][3];
   typedef logic [39:0] buffer_t [BANDS][64];
@@ -37,6 +50,16 @@ package brc_model;
   bit work_restart;
   bit weights_valid_before;
 
+  // Timing: the edge at which the snapshot ended or the load acted, the edge of the model's last change, an
+  // edge that is a frame boundary (-1 while unknown), and whether a host access to a macro delayed the engine
+  longint access_edge;
+  longint start_edge;
+  longint event_edge;
+  longint frame_edge;
+  bit engine_delayed;
+  int update_cycles;
+  bit update_cycles_known;
+
   // Memories; where the contents can be one of two values, the second is in *_alt
   logic [31:0] basis [256];
   bit basis_known [256];
@@ -46,6 +69,7 @@ package brc_model;
   bit noise_known_before [64];
   int weight_mem [32];
   int weight_alt [32];
+  int weight_before [32];
   bit weight_known [32];
   bit weight_known_before [32];
   buffer_t snap;
@@ -243,6 +267,11 @@ package brc_model;
     loading = 0;
     run_length = 0;
     work_restart = 0;
+    update_cycles = 0;
+    update_cycles_known = 1;
+    frame_edge = -1;
+    event_edge = -1;
+    engine_delayed = 0;
   endfunction
 
   // Power-up state: memories unknown
@@ -256,10 +285,11 @@ package brc_model;
     for (int b = 0; b < BANDS; b++)
       for (int k = 0; k < 64; k++)
         snap_known[b][k] = 0;
+    access_edge = -1;
     reset_core();
   endfunction
 
-  // Update stopped early: a word that held no known value before may now hold either
+  // Update stopped at an unknown step: a word that held no known value before may now hold either
   function automatic void abandon_update();
     if (busy && !loading) begin
       for (int k = 0; k < 64; k++)
@@ -269,18 +299,102 @@ package brc_model;
     end
   endfunction
 
-  // Cancel by a write that clears the update enable
-  function automatic void cancel();
-    abandon_update();
-    if (busy && !loading) begin
+  // Edges from the start of an update or load to the edge that sets its swap pending
+  function automatic int pending_offset();
+    return (loading ? 0 : WEIGHTS_VALID_SET) + SYNTH_FIXED + SYNTH_PER_COEF * unique_coefs();
+  endfunction
+
+  function automatic bit timing_known();
+    return frame_edge >= 0 && !engine_delayed;
+  endfunction
+
+  // First frame boundary after the given edge
+  function automatic longint boundary_after(longint at_edge);
+    return at_edge + 1 + ((frame_edge - at_edge - 1) % 256 + 256) % 256;
+  endfunction
+
+  // Swap edge of the running update or load: the first frame boundary after the edge that sets it pending
+  function automatic longint swap_edge();
+    return boundary_after(start_edge + pending_offset());
+  endfunction
+
+  // A host access to a macro stalls the engine, so the engine's edges are no longer known
+  function automatic void macro_access(longint at_edge);
+    if (busy && at_edge > start_edge)
+      engine_delayed = 1;
+  endfunction
+
+  // Cancel by a write that clears the update enable, acting at the given edge
+  function automatic void cancel(longint at_edge);
+    longint offset;
+    if (!busy)
+      return;
+    if (engine_delayed)
+      $fatal(1, "model: clear at edge %0d after a host access to a macro delayed the engine", at_edge);
+    offset = at_edge - start_edge;
+    if (offset >= pending_offset()) begin
+      if (!timing_known())
+        $fatal(1, "model: clear at edge %0d while the frame phase is unknown", at_edge);
+
+      // at the swap edge or later the clear comes too late, and the update or load completes
+      if (at_edge >= swap_edge())
+        return;
+      shadow_alt = shadow;
+    end else if (!loading && offset <= WEIGHTS_VALID_SET)
+      shadow = shadow_alt;
+    event_edge = at_edge;
+    if (!loading) begin
+      if (offset >= CORRELATOR_DONE) begin
+        noise_alt = noise;
+        for (int k = 0; k < 64; k++)
+          noise_known[k] = 1;
+      end else
+        for (int k = 0; k < 64; k++)
+          noise_known[k] = noise_known[k] && noise_known_before[k];
+
+      // bins whose weight write comes later keep their earlier word
+      for (int k = 0; k < 32; k++)
+        if (offset + CANCEL_REACH >= WEIGHT_FIRST_WRITE + k * WEIGHT_WRITE_STEP) begin
+          weight_alt[k] = weight_mem[k];
+          weight_known[k] = 1;
+        end else begin
+          weight_mem[k] = weight_before[k];
+          weight_alt[k] = weight_before[k];
+          weight_known[k] = weight_known_before[k];
+        end
+      if (offset < WEIGHTS_VALID_SET)
+        weights_valid = weights_valid_before;
       if (work_restart)
         restart_req = 1;
-      weights_valid = weights_valid_before;
     end
     busy = 0;
     loading = 0;
   endfunction
 
+  // STATUS as a read that takes its value at the given edge sees it, if the model can tell
+  function automatic logic [31:0] status_at(longint at_edge, output bit known);
+    bit busy_now, pending_now, valid_now;
+    known = at_edge >= 0 && at_edge > event_edge + 2;
+    busy_now = busy;
+    pending_now = 0;
+    valid_now = weights_valid;
+    if (busy) begin
+      if (!loading && at_edge <= start_edge + WEIGHTS_VALID_SET)
+        valid_now = weights_valid_before;
+      if (!loading && engine_delayed && weights_valid != weights_valid_before)
+        known = 0;
+      if (at_edge > start_edge + pending_offset()) begin
+        if (!timing_known())
+          known = 0;
+        else begin
+          pending_now = at_edge <= swap_edge();
+          busy_now = at_edge <= swap_edge() + 1;
+        end
+      end
+    end
+    return {16'd0, seq[7:0], 4'd0, restart_req, valid_now, pending_now, busy_now};
+  endfunction
+
   // Returns 1 when the write starts a load
   function automatic bit write_register(int addr, logic [31:0] data);
     bit start_load;
@@ -289,7 +403,7 @@ package brc_model;
       'h001: begin
         start_load = data[1] && !data[0] && !update_en && !busy;
         if (update_en && !data[0])
-          cancel();
+          cancel(access_edge);
         update_en = data[0];
       end
       'h004: begin
@@ -315,6 +429,9 @@ package brc_model;
     if (start_load) begin
       busy = 1;
       loading = 1;
+      start_edge = access_edge;
+      event_edge = access_edge;
+      engine_delayed = 0;
       synthesize();
     end
     return start_load;
@@ -331,7 +448,11 @@ package brc_model;
     else if (addr == 'h001)
       value = {31'd0, update_en};
     else if (addr == 'h002)
-      value = {16'd0, seq[7:0], 4'd0, restart_req, weights_valid, 1'b0, busy};
+      value = status_at(access_edge, known);
+    else if (addr == 'h003) begin
+      value = update_cycles;
+      known = update_cycles_known;
+    end
     else if (addr == 'h004)
       value = {21'd0, deskew[2][2:0], 1'b0, deskew[1][2:0], 1'b0, deskew[0][2:0]};
     else if (addr == 'h005)
@@ -374,8 +495,6 @@ package brc_model;
       known = snap_known[o >> 7][(o >> 1) & 63];
       value = o[0] ? {24'd0, snap[o >> 7][(o >> 1) & 63][39:32]} : snap[o >> 7][(o >> 1) & 63][31:0];
     end
-    else if (addr == 'h003)
-      known = 0;
     alt = value;
   endfunction
 
@@ -400,12 +519,17 @@ package brc_model;
     return 1;
   endfunction
 
-  // Whole update from the snapshot end; the old memory words stay in *_alt until the update completes
-  function automatic void snapshot_end();
+  // Whole update from the snapshot end at the given edge; the old memory words stay in *_alt until the
+  // update completes
+  function automatic void snapshot_end(longint at_edge);
     int address;
     longint power;
     busy = 1;
     loading = 0;
+    start_edge = at_edge;
+    event_edge = at_edge;
+    engine_delayed = 0;
+    weight_before = weight_mem;
     seq = (seq + 1) & 255;
     noise_known_before = noise_known;
     weight_known_before = weight_known;
@@ -444,8 +568,14 @@ package brc_model;
     synthesize();
   endfunction
 
-  // Update or load complete: the swap has happened
-  function automatic void complete();
+  // Update or load complete: the swap has happened by the given edge
+  function automatic void complete(longint at_edge);
+    if (busy && !loading) begin
+      update_cycles_known = timing_known();
+      if (update_cycles_known)
+        update_cycles = int'(swap_edge() - start_edge - 1);
+    end
+    event_edge = at_edge;
     busy = 0;
     loading = 0;
     active = shadow;
diff --git a/tb/coosa_brc_ordering.svh b/tb/coosa_brc_ordering.svh
index f1d7227..b2e91cb 100644
--- a/tb/coosa_brc_ordering.svh
+++ b/tb/coosa_brc_ordering.svh
@@ -1,16 +1,10 @@
 // Coosa-BRC testbench, access ordering
 
-  // Access timing of the interface guide, in core edges from the register clock edge at which the bridge
-  // takes a request. The crossing has no delay in simulation, so the first core edge after that edge always
-  // catches the request and an access acts at the window's first edge, never at its second.
-  localparam int ACT_EDGE = 5;
-  localparam int READ_DELAY = 4;
   localparam real EDGE_MARGIN = 0.05;
 
   // Target kinds
-  localparam int CLEAR_TARGET = 0;
-  localparam int LOAD_TARGET = 1;
-  localparam int READ_TARGET = 2;
+  localparam int LOAD_TARGET = 0;
+  localparam int READ_TARGET = 1;
 
   // Clock phases, measured by the first ordering test of a run
   real core_edge_zero = 0.0;
@@ -61,9 +55,12 @@
     model_result = 0;
     case (model_kind)
       MODEL_WRITE: begin
+        brc_model::access_edge = act_cycle;
         model_result = brc_model::write_register(model_addr, model_wdata);
         if (model_result)
           start_candidate(0, model_origin);
+        if (candidate_valid && !brc_model::busy)
+          candidate_valid = 0;
       end
       MODEL_EARLY_WRITE: take_early_write();
       MODEL_REPLAY: replay_update();
@@ -303,7 +300,7 @@
     brc_model::weights_valid = brc_model::weights_valid_before;
     brc_model::restart_req = brc_model::work_restart;
     brc_model::shadow = brc_model::shadow_alt;
-    brc_model::snapshot_end();
+    brc_model::snapshot_end(snapshot_cycle);
     start_candidate(1, snapshot_cycle);
   endfunction
 
@@ -407,90 +404,222 @@
 
   // Cases
 
-  // Clearing the update enable one edge before, at and one after the swap edge of an update
+  // Edges from the start of a load or from a snapshot end to the edge that sets the swap pending, from the
+  // specification
+  function automatic int load_pending_offset();
+    return brc_model::SYNTH_FIXED + brc_model::SYNTH_PER_COEF * brc_model::unique_coefs();
+  endfunction
+
+  function automatic int update_pending_offset();
+    return brc_model::WEIGHTS_VALID_SET + load_pending_offset();
+  endfunction
+
+  // STATUS and UPDATE_CYCLES after a clear against the model. Every field that differs is reported before the run
+  // stops.
+  task automatic check_clear_flags(string clear);
+    logic [31:0] status, wanted, cycles;
+    bit known;
+    int failures_before;
+    failures_before = failures;
+    host_read(A_STATUS, status);
+    wanted = brc_model::status_at(act_cycle + READ_DELAY, known);
+    if (!known)
+      fail("bench: the model cannot tell STATUS after the clear");
+    if (status !== wanted)
+      record_failure($sformatf("STATUS reads %08h after UPDATE_EN cleared %s, expected %08h:%s", status, clear, wanted,
+                               status_difference(status, wanted)));
+    host_read(A_UPDATE_CYCLES, cycles);
+    if (!brc_model::update_cycles_known)
+      fail("bench: the model cannot tell UPDATE_CYCLES after the clear");
+    if (cycles !== 32'(brc_model::update_cycles))
+      record_failure($sformatf("UPDATE_CYCLES is %0d after UPDATE_EN cleared %s, expected %0d", cycles, clear,
+                               brc_model::update_cycles));
+    if (failures != failures_before)
+      fail($sformatf("UPDATE_EN cleared %s gives another outcome than the specification", clear));
+    $display("  WEIGHTS_VALID %0d, RESTART_REQ %0d, SEQ %0d, UPDATE_CYCLES %0d", status[2], status[3], status[15:8],
+             cycles);
+    for (int band = 0; band < 3; band++) begin
+      check_read(A_ACTIVE + 4 * band);
+      check_read(A_SHADOW + 4 * band);
+    end
+  endtask
+
+  // Outcome of a clear that acted at the given offset from the swap edge
+  task automatic check_clear_outcome(longint swap, int offset, int seen_before);
+    wait_core(swap + 16 - cycle);
+    if (offset < 0 && transitions != seen_before)
+      fail($sformatf("the swap took place with UPDATE_EN cleared %s", offset_name(offset)));
+    if (offset >= 0 && transitions != seen_before + 1)
+      fail($sformatf("no swap at edge %0d, where the engine's length puts it, with UPDATE_EN cleared %s", swap,
+                     offset_name(offset)));
+    if (offset >= 0 && (!transition_exact || last_swap_edge() != swap))
+      fail($sformatf("the swap is not at edge %0d with UPDATE_EN cleared %s", swap, offset_name(offset)));
+    check_clear_flags(offset_name(offset));
+  endtask
+
+  // Clearing the update enable at each edge from S - 3 to S + 3 of an update. The snapshot end is placed from the
+  // engine's length in the specification, so the swap edge is known before the update starts. The update cleared at
+  // S sets its swap pending one edge before a frame boundary, and the one cleared at S + 1 sets it pending at a
+  // boundary, so an engine one edge longer or shorter moves one of these swaps by a frame. These two come first.
+  // The other updates read STATUS at the edge that sets the swap pending or at the edge after it.
   task automatic test_clear_at_swap();
-    longint low, high, swap, first, snapshot;
-    int index, taken_before, seen_before;
-    real request;
-    logic [31:0] cycles_before, cycles_after, unused;
+    int offsets [7] = '{0, 1, -3, -2, -1, 2, 3};
+    longint snapshot, swap, first, read_edge;
+    int offset, lead, seen_before, taken_before, engine;
+    real clear_request, read_request;
+    logic [31:0] unused;
+    invalid_rate = 300;
+    set_traffic(80, 50, 70, 110);
+    bring_up(0, 4);
     measure_clocks();
-    if (!frame_known || !candidate_update || !transition_exact)
-      fail("bench: no resolved update to plan from");
-    high = last_swap_edge() - snapshot_cycle;
-    low = high - 256;
-    target_count = 0;
-    add_target(CLEAR_TARGET, -1);
-    add_target(CLEAR_TARGET, 0);
-    add_target(CLEAR_TARGET, 1);
-    for (int attempt = 0; attempt < 5 && targets_left(); attempt++) begin
+    if (brc_model::frame_edge < 0)
+      fail("bench: no frame phase to plan from");
+    engine = update_pending_offset();
+    foreach (offsets[index]) begin
+      offset = offsets[index];
       // a bin change gives the update a restart to take over
       host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
-      host_read(A_UPDATE_CYCLES, cycles_before);
+      if (!brc_model::update_en)
+        host_write(A_CONTROL, 1);
       change_noise();
 
-      // once the engine time is known, place the snapshot so that the pending flag rises 110 to 250 cycles
-      // before a swap edge that a target can meet
-      first = cycle + 20;
-      if (high - low <= 140) begin
-        swap = plan_swap(first + 63 + high + 110, $realtime);
-        first = swap - 110 - high - 63;
+      // first frame from which the clear and the STATUS read can be met
+      read_edge = -1;
+      read_request = -1.0;
+      swap = brc_model::boundary_after(cycle + 80 + engine);
+      forever begin
+        clear_request = request_edge(swap + offset, $realtime + 2.5);
+        lead = -1;
+        if (clear_request >= 0.0) begin
+          if (offset == 0)
+            lead = 1;
+          else if (offset == 1)
+            lead = 256;
+          else
+            for (int trial = 130; trial <= 250 && lead < 0; trial++) begin
+              read_edge = swap - trial + (offset % 2 == 0 ? 0 : 1);
+              read_request = request_edge(read_edge - READ_DELAY, $realtime + 2.5);
+              if (read_request >= 0.0)
+                lead = trial;
+            end
+        end
+        if (lead > 0 && swap - lead - engine - 63 >= cycle + 10)
+          break;
+        swap += 256;
       end
+      snapshot = swap - lead - engine;
+      first = snapshot - 63;
+
+      $display("  UPDATE_EN cleared %s (%0d), swap pending %0d edges before it", offset_name(offset), swap, lead);
       taken_before = snapshots;
+      seen_before = transitions;
       quiet_window(first, 64);
-      wait_core(first + 68 - cycle);
-      if (snapshots != taken_before + 1)
-        fail("bench: the dead time gave no snapshot in the model");
-      snapshot = snapshot_cycle;
-      wait_core(snapshot + low - 40 - cycle);
-      wait_pending(snapshot, low, high, swap);
-      if (swap < 0) begin
-        $display("  swap done before the pending flag was seen");
-        wait_idle();
-        continue;
+      if (read_edge >= 0) begin
+        access_at(CHECK, A_STATUS, 0, read_request, unused);
+        if (act_cycle + READ_DELAY != read_edge)
+          fail("bench: the STATUS read did not take its value at its target edge");
+        $display("  STATUS read at edge %0d, %0d edges after the snapshot end: SWAP_PENDING %0d", read_edge,
+                 read_edge - snapshot, unused[1]);
       end
-      index = pick_target(swap, $realtime + 2.5, request);
-      if (index < 0) begin
-        $display("  no target edge in reach of swap edge %0d", swap);
-        wait_idle();
-        continue;
+      access_at(RAW_WRITE, A_CONTROL, 0, clear_request, unused);
+      if (snapshots != taken_before + 1 || snapshot_cycle != snapshot)
+        fail("bench: the dead time gave no snapshot at the planned edge");
+      if (act_cycle != swap + offset)
+        fail("bench: the clear did not act at its target edge");
+      model_step(MODEL_WRITE, A_CONTROL, 0);
+      check_clear_outcome(swap, offset, seen_before);
+    end
+  endtask
+
+  // Update cleared at the given offset from its snapshot end, where the snapshot end is placed so that the clear can
+  // act there. The memories, the flags and the coefficient sets are then checked against the model.
+  task automatic clear_in_update(int offset, string phase, int first_bin, int last_bin);
+    longint first;
+    int taken_before, seen_before;
+    real request;
+    logic [31:0] unused;
+    host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
+    if (!brc_model::update_en)
+      host_write(A_CONTROL, 1);
+    change_noise();
+    first = cycle + 20;
+    do begin
+      first++;
+      request = request_edge(first + 63 + offset, $realtime + 2.5);
+    end while (request < 0.0);
+
+    $display("  UPDATE_EN cleared %0d edges after the snapshot end, %s", offset, phase);
+    taken_before = snapshots;
+    seen_before = transitions;
+    quiet_window(first, 64);
+    access_at(RAW_WRITE, A_CONTROL, 0, request, unused);
+    if (snapshots != taken_before + 1 || snapshot_cycle != first + 63)
+      fail("bench: the dead time gave no snapshot at the planned edge");
+    if (act_cycle != snapshot_cycle + offset)
+      fail("bench: the clear did not act at its target edge");
+    model_step(MODEL_WRITE, A_CONTROL, 0);
+    if (brc_model::busy)
+      fail("bench: the model did not take the cancel");
+    wait_core(16);
+    if (transitions != seen_before)
+      fail("a swap took place after the update was cancelled");
+    check_clear_flags($sformatf("%0d edges after the snapshot end", offset));
+    for (int bin = first_bin; bin <= last_bin; bin++)
+      check_read(A_WEIGHT + bin);
+    for (int k = offset % 9; k < 64; k += 9)
+      check_read(A_NOISE + k);
+  endtask
+
+  // Clearing the update enable during a load: while the synthesizer writes the shadow set, one edge before the
+  // swap edge and at it. Setting the enable during the load comes first, since a load is taken only while it is
+  // clear.
+  task automatic test_clear_in_load();
+    int targets [3] = '{-1000, -1, 0};
+    longint load_edge, swap, clear_edge;
+    int seen_before;
+    real load_request, clear_request;
+    logic [31:0] unused;
+    measure_clocks();
+    if (brc_model::frame_edge < 0)
+      fail("bench: no frame phase to plan from");
+    foreach (targets[index]) begin
+      if (brc_model::update_en)
+        host_write(A_CONTROL, 0);
+      host_write(A_BASE, 32'(brc_model::base[0][0] >= 0 ? brc_model::base[0][0] - 500 : brc_model::base[0][0] + 500));
+
+      // load whose swap edge the clear can meet, after the write that sets the enable
+      load_request = next_request($realtime + 2.5);
+      forever begin
+        load_edge = act_edge(load_request);
+        swap = brc_model::boundary_after(load_edge + load_pending_offset());
+        if (targets[index] < -256)
+          clear_request = next_request(load_request + 190.0);
+        else
+          clear_request = request_edge(swap + targets[index], load_request + 190.0);
+        if (load_edge > 0 && clear_request >= 0.0)
+          break;
+        load_request = next_request(load_request + reg_step);
       end
+      clear_edge = act_edge(clear_request);
+      if (targets[index] < -256 && clear_edge >= swap - 40)
+        fail("bench: the clear planned during the shadow writes comes after them");
+      if (targets[index] < -256)
+        $display("  UPDATE_EN cleared %0d edges after the load, which sets its swap pending %0d edges after it",
+                 clear_edge - load_edge, load_pending_offset());
+      else
+        $display("  UPDATE_EN cleared %s of a load (%0d)", offset_name(targets[index]), swap);
 
-      $display("  UPDATE_EN cleared %s (%0d)", offset_name(target_offset[index]), swap);
       seen_before = transitions;
-      access_at(RAW_WRITE, A_CONTROL, 0, request, unused);
-      if (last_act_edge() != swap + target_offset[index])
+      access_at(WRITE, A_CONTROL, 2, load_request, unused);
+      if (!brc_model::busy || brc_model::start_edge != load_edge)
+        fail("bench: the load did not start at its planned edge");
+      host_write(A_CONTROL, 1);
+      access_at(RAW_WRITE, A_CONTROL, 0, clear_request, unused);
+      if (act_cycle != clear_edge)
         fail("bench: the clear did not act at its target edge");
       model_step(MODEL_WRITE, A_CONTROL, 0);
-      if (target_offset[index] < 0) begin
-        if (transitions != seen_before)
-          fail("a clear before the swap edge did not cancel the swap");
-        // every weight is written, only the swap is withdrawn
-        brc_model::weights_valid = 1;
-        brc_model::shadow_alt = brc_model::shadow;
-        brc_model::noise_alt = brc_model::noise;
-        brc_model::weight_alt = brc_model::weight_mem;
-        candidate_valid = 0;
-      end else begin
-        if (transitions != seen_before + 1 || !transition_exact || last_swap_edge() != swap)
-          fail("a clear at or after the swap edge changed the swap");
-        // the update still ends as cancelled and gives back the restart it took over
-        if (!brc_model::work_restart)
-          fail("bench: the update took over no restart");
-        brc_model::restart_req = 1;
-      end
-      check_status_idle();
-      host_read(A_UPDATE_CYCLES, cycles_after);
-      if (cycles_after != cycles_before)
-        fail($sformatf("UPDATE_CYCLES is %0d after the clear, %0d before", cycles_after, cycles_before));
-      for (int band = 0; band < 3; band++) begin
-        check_read(A_ACTIVE + 4 * band);
-        check_read(A_SHADOW + 4 * band);
-      end
-      target_done[index] = 1;
-      host_write(A_CONTROL, 1);
+      check_clear_outcome(swap, int'(clear_edge - swap), seen_before);
     end
-    if (targets_left())
-      fail("bench: not every clear met its target edge");
   endtask
 
   // LOAD written around the swap of a load, and ACTIVE read around it
diff --git a/tb/coosa_brc_tb.sv b/tb/coosa_brc_tb.sv
index 6e455c1..1c3dcbf 100644
--- a/tb/coosa_brc_tb.sv
+++ b/tb/coosa_brc_tb.sv
@@ -203,6 +203,7 @@ module coosa_brc_tb;
   longint snapshot_cycle;
   int snapshots;
   int transitions;
+  int swaps_timed;
   longint last_update_measure;
   longint max_update_measure;
   bit workload_figures;
@@ -225,14 +226,25 @@ module coosa_brc_tb;
 
   // Swap seen on out_data
   function automatic void take_transition(longint c);
+    longint expected;
     transitions++;
     transition_exact = last_old_only == c - 1;
     if (transition_exact) begin
       if (frame_known && ((c - last_exact_transition) % 256) != 0)
         fail($sformatf("swaps at output cycles %0d and %0d are not a multiple of 256 apart", last_exact_transition, c));
+
+      // with no host access to a macro, the engine's length in the specification gives the swap edge
+      if (brc_model::busy && brc_model::timing_known()) begin
+        expected = brc_model::swap_edge();
+        if (c - 6 != expected)
+          fail($sformatf("swap at edge %0d, where the engine's length puts it at edge %0d (%s at edge %0d)", c - 6,
+                         expected, candidate_update ? "snapshot end" : "load", brc_model::start_edge));
+        swaps_timed++;
+      end
       last_exact_transition = c;
       frame_reference = c - 5;
       frame_known = 1;
+      brc_model::frame_edge = c - 6;
       if (candidate_update) begin
         last_update_measure = c - 5 - snapshot_cycle;
         if (last_update_measure > UPDATE_LIMIT)
@@ -246,7 +258,7 @@ module coosa_brc_tb;
     else
       $display("  swap seen on out_data in cycle %0d, boundary not resolved", c);
     candidate_valid = 0;
-    brc_model::complete();
+    brc_model::complete(c);
   endfunction
 
   function automatic void check_output(longint c, logic [55:0] seen);
@@ -296,7 +308,7 @@ module coosa_brc_tb;
   endfunction
 
   function automatic void snapshot_taken(longint c);
-    brc_model::snapshot_end();
+    brc_model::snapshot_end(c);
     snapshot_cycle = c;
     snapshots++;
     start_candidate(1, c);
@@ -437,6 +449,24 @@ module coosa_brc_tb;
   longint ack_cycle;
   int accesses;
 
+  // Access timing of the interface guide, in core edges from the register clock edge at which the bridge
+  // takes a request. The crossing has no delay in simulation, so the first core edge after that edge always
+  // catches the request and an access acts at the window's first edge, never at its second. At the 0.889 ns
+  // core period every core edge lies an odd multiple of 0.5 ps from every register clock edge, so the two
+  // never meet and the count below is exact.
+  localparam int ACT_EDGE = 5;
+  localparam int READ_DELAY = 4;
+
+  // Core edge at which the current access acts
+  longint act_cycle;
+  int request_edges;
+
+  always @(posedge reg_clk) begin
+    request_edges = host_req ? request_edges + 1 : 0;
+    if (request_edges == 2)
+      act_cycle = cycle + ACT_EDGE - 1;
+  end
+
   // One process runs every access and its model step, because the simulator copies a task's body
   // into every place that calls it.
   localparam int READ = 0;
@@ -505,10 +535,13 @@ module coosa_brc_tb;
       accesses++;
 
       // model step
+      if (command_addr >= A_BASIS)
+        brc_model::macro_access(act_cycle);
       if (command_kind == WRITE) begin
+        brc_model::access_edge = act_cycle;
         if (brc_model::write_register(command_addr, command_wdata))
           start_candidate(0, request_cycle);
-        if (candidate_valid && candidate_update && !brc_model::busy)
+        if (candidate_valid && !brc_model::busy)
           candidate_valid = 0;
         if (command_addr == A_DESKEW) begin
           skip_until = cycle + 24;
@@ -516,7 +549,11 @@ module coosa_brc_tb;
         end
       end
       if (command_kind == CHECK) begin
+        brc_model::access_edge = act_cycle + READ_DELAY;
         brc_model::read_register(command_addr, value, alt, known);
+        if (known && command_addr == A_STATUS && command_rdata !== value)
+          fail($sformatf("STATUS read at edge %0d gives %08h, expected %08h:%s", act_cycle + READ_DELAY, command_rdata,
+                         value, status_difference(command_rdata, value)));
         if (known && command_rdata !== value && command_rdata !== alt)
           fail($sformatf("read of 0x%03h gives %08h, expected %08h%s", command_addr, command_rdata, value,
                          alt !== value ? $sformatf(" or %08h", alt) : ""));
@@ -525,6 +562,18 @@ module coosa_brc_tb;
     end
   end
 
+  function automatic string status_difference(logic [31:0] seen, logic [31:0] wanted);
+    string names [4] = '{"BUSY", "SWAP_PENDING", "WEIGHTS_VALID", "RESTART_REQ"};
+    string text;
+    text = "";
+    for (int bit_index = 0; bit_index < 4; bit_index++)
+      if (seen[bit_index] !== wanted[bit_index])
+        text = {text, $sformatf(" %s %0d, expected %0d", names[bit_index], seen[bit_index], wanted[bit_index])};
+    if (seen[15:8] !== wanted[15:8])
+      text = {text, $sformatf(" SEQ %0d, expected %0d", seen[15:8], wanted[15:8])};
+    return text;
+  endfunction
+
   task automatic host_command(int kind, int addr, logic [31:0] wdata, output logic [31:0] rdata);
     command_kind = kind;
     command_addr = addr;
@@ -599,11 +648,11 @@ module coosa_brc_tb;
         fail("BUSY fell but out_data never took the new coefficient set");
       $display("  swap not visible on out_data");
       candidate_valid = 0;
-      brc_model::complete();
+      brc_model::complete(cycle);
     end
     check_status_idle();
     if (check_cycles && candidate_update && transition_exact) begin
-      host_read(A_UPDATE_CYCLES, cycles_read);
+      host_command(CHECK, A_UPDATE_CYCLES, 0, cycles_read);
       if (cycles_read > UPDATE_LIMIT)
         fail($sformatf("UPDATE_CYCLES is %0d", cycles_read));
       if (longint'(cycles_read) - last_update_measure > 4 || last_update_measure - longint'(cycles_read) > 4)
@@ -771,11 +820,14 @@ module coosa_brc_tb;
     frame_known = 0;
     snapshots = 0;
     transitions = 0;
+    swaps_timed = 0;
     last_update_measure = -1;
     max_update_measure = -1;
     workload_figures = 0;
     ack_before = 0;
     transfer_acks = 0;
+    request_edges = 0;
+    act_cycle = -1;
     accesses = 0;
     core_fall_time = 0.0;
     reg_fall_time = 0.0;
@@ -806,7 +858,8 @@ module coosa_brc_tb;
       "alignment": test_alignment();
       "weights": test_weights();
       "restart": test_restart();
-      "cancel": begin test_cancel(); test_clear_at_swap(); end
+      "cancel": test_cancel();
+      "clear_at_swap": test_clear_at_swap();
       "load": begin test_load(); test_load_at_swap(); end
       "macros": test_macros();
       "reset_traffic": test_reset_traffic();
@@ -817,6 +870,7 @@ module coosa_brc_tb;
     wait_core(16);
     $display("  %0d output words compared (%0d not zero), %0d skipped, %0d register accesses, %0d snapshots, %0d swaps seen",
              checked_words, nonzero_words, skipped_words, accesses, snapshots, transitions);
+    $display("  %0d swaps checked against the engine's length", swaps_timed);
     if (checked_words == 0)
       record_failure("no output word was compared");
 
diff --git a/tb/coosa_brc_tests.svh b/tb/coosa_brc_tests.svh
index 5d6de9d..63a1b88 100644
--- a/tb/coosa_brc_tests.svh
+++ b/tb/coosa_brc_tests.svh
@@ -320,89 +320,39 @@
     check_read(A_REGION1);
   endtask
 
-  // Clearing the update enable cancels an update and a pending swap
+  // Clearing the update enable in every step of an update and of a load. The flag and the weight memory start
+  // unwritten after reset, so the first cancels show the flag kept clear and the weight words that a cancel
+  // leaves.
   task automatic test_cancel();
-    logic [31:0] status, value, alt;
-    bit known, caught;
-    longint boundary, engine_estimate, target;
-    int taken_before;
+    int bin_13, bin_20;
     invalid_rate = 300;
     set_traffic(60, 90, 40, 100);
     bring_up(0, 4);
-
-    $display("  cancel early in an update that took over the restart");
-    dead_time(64);
-    wait_core(1500);
-    if (!brc_model::busy)
-      fail("bench: no update running");
     host_write(A_CONTROL, 0);
-    host_read(A_STATUS, status);
-    brc_model::read_register(A_STATUS, value, alt, known);
-    if ((status & ~32'h4) !== (value & ~32'h4))
-      fail($sformatf("STATUS after the cancel is %08h, expected %08h", status, value));
-    brc_model::weights_valid = status[2];
-    check_coefficients();
-    for (int k = 0; k < 64; k += 5)
-      check_read(A_NOISE + k);
-    wait_core(6000);
-    check_status_idle();
+    measure_clocks();
+    bin_13 = brc_model::WEIGHT_FIRST_WRITE + 13 * brc_model::WEIGHT_WRITE_STEP - brc_model::CANCEL_REACH;
+    bin_20 = brc_model::WEIGHT_FIRST_WRITE + 20 * brc_model::WEIGHT_WRITE_STEP - brc_model::CANCEL_REACH;
+
+    clear_in_update(1500, "in the correlator, before the first weight write", 0, -1);
+    clear_in_update(brc_model::WEIGHTS_VALID_SET - 1, "after the last weight write, one edge before the flag", 0, 31);
+
+    $display("  load with the flag clear");
+    program_base(-600, 900);
+    load_filter();
     check_coefficients();
 
-    $display("  update after the cancel restarts every bin");
-    host_write(A_CONTROL, 1);
-    change_noise();
-    full_update(64, 3);
-    if (!frame_known)
-      fail("bench: frame phase not resolved");
+    clear_in_update(bin_13, "in the weight writes, with bin 13 the last written", 11, 16);
+    clear_in_update(brc_model::WEIGHTS_VALID_SET, "at the edge that sets the flag", 29, 31);
+    clear_in_update(bin_20 - 1, "in the weight writes, with bin 19 the last written", 17, 22);
 
-    $display("  cancel a pending swap");
-    engine_estimate = last_update_measure - 128;
-    caught = 0;
-    for (int attempt = 0; attempt < 4 && !caught; attempt++) begin
-      change_noise();
-      // start the dead time so that the engine ends about 40 cycles after a boundary
-      target = cycle + 300;
-      target += ((frame_reference + 40 - (target + 2 + 63 + engine_estimate)) % 256 + 256) % 256;
-      wait_core(target - cycle);
-      taken_before = snapshots;
-      dead_time(64);
-      if (snapshots != taken_before + 1)
-        fail("bench: no snapshot");
-      do
-        host_read(A_STATUS, status);
-      while (status[0] && !status[1]);
-      if (!status[0]) begin
-        $display("  swap done before the pending flag was seen");
-        wait_idle();
-        continue;
-      end
-      engine_estimate = ack_cycle - snapshot_cycle - 40;
-      boundary = frame_reference + ((cycle - frame_reference) / 256 + 1) * 256;
-      if (boundary - cycle < 90 || !candidate_valid) begin
-        $display("  pending flag seen %0d cycles before the boundary, too late", boundary - cycle);
-        wait_idle();
-        continue;
-      end
-      $display("  pending flag seen %0d cycles before the boundary", boundary - cycle);
-      host_write(A_CONTROL, 0);
-      if (candidate_valid || brc_model::busy)
-        fail("bench: cancel not taken by the model");
-      caught = 1;
-    end
-    if (!caught)
-      fail("no attempt met a pending swap");
-
-    // the whole update was done, only the swap is withdrawn
-    brc_model::shadow_alt = brc_model::shadow;
-    brc_model::noise_alt = brc_model::noise;
-    brc_model::weight_alt = brc_model::weight_mem;
-    brc_model::weights_valid = 1;
-    wait_core(600);
-    check_status_idle();
+    $display("  load with the weights that the cancels left");
+    program_base(-600, 900);
+    load_filter();
     check_coefficients();
-    check_range(A_WEIGHT, 32);
 
-    $display("  update after the cancelled swap");
+    test_clear_in_load();
+
+    $display("  update after the cancels restarts every bin");
     host_write(A_CONTROL, 1);
     change_noise();
     full_update(64, 3);
diff --git a/tb/unit/brc_engine_tb.sv b/tb/unit/brc_engine_tb.sv
index 2629c5d..3962ea1 100644
--- a/tb/unit/brc_engine_tb.sv
+++ b/tb/unit/brc_engine_tb.sv
@@ -119,6 +119,7 @@ module brc_engine_tb;
   logic        syn_weight_en;
   logic [5:0]  syn_weight_addr;
   logic        swap_pending;
+  logic        swap_due;
   logic        swap_done;
 
   // clock gates, enables as the top forms them
@@ -260,6 +261,7 @@ module brc_engine_tb;
     .corr_busy       (corr_busy),
     .wgt_busy        (wgt_busy),
     .syn_busy        (syn_busy),
+    .swap_due        (swap_due),
     .swap_done       (swap_done),
     .armed           (armed),
     .work_start0     (work_start0),
@@ -325,9 +327,11 @@ module brc_engine_tb;
     end
   end
 
-  // stub coefficient bank: frame counter, pending swap, swap_done
+  // stub coefficient bank: frame counter, pending swap, swap_due, swap_done
   logic [7:0] frame_count = 8'd0;
 
+  assign swap_due = swap_pending & (frame_count == 8'd255);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       frame_count <= 8'd0;
@@ -538,7 +542,7 @@ module brc_engine_tb;
         snap_end_cycle = longint'(cycle);
       end else if (bins_written) begin
         model_restart <= 1'b1;
-      end else if (update_en_clear && busy && u_update_seq.is_update && update_taken) begin
+      end else if (update_en_clear && busy && u_update_seq.is_update && update_taken && !swap_due && !swap_done) begin
         model_restart <= 1'b1;
       end
 
@@ -893,6 +897,55 @@ module brc_engine_tb;
     check_weights_valid();
   endtask
 
+  // Clear the enable so that the sequencer sees it in the cycle at the given offset from the swap_due cycle. At
+  // offset 0 or later the swap has taken place and the update completes.
+  task automatic run_update_clear_at_swap(int offset);
+    int waited = 0;
+    int cycles_before;
+    logic [15:0] update_cycles_before;
+    while (!busy) begin
+      idle_cycles(1, 0);
+      waited++;
+      if (waited > 100) begin
+        fail("update did not start");
+        return;
+      end
+    end
+    cycles_before = cycles_seen.size();
+    update_cycles_before = update_cycles;
+    while (!(swap_pending && frame_count == 8'(254 + offset))) begin
+      idle_cycles(1, 0);
+      if (!busy) begin
+        fail("update ended before the swap was due");
+        return;
+      end
+    end
+    cancels++;
+    set_update_en(1'b0);
+    idle_cycles(8, 0);
+    checks++;
+    if (busy || corr_busy || wgt_busy || syn_busy || swap_pending) begin
+      fail($sformatf("engine still busy after the clear at swap offset %0d", offset));
+    end
+    if (offset >= 0) begin
+      if (cycles_seen.size() != cycles_before + 1) begin
+        fail($sformatf("no swap with the clear at swap offset %0d", offset));
+      end else if (update_cycles != 16'(cycles_seen[$])) begin
+        fail($sformatf("UPDATE_CYCLES %0d after the clear at swap offset %0d, expected %0d", update_cycles, offset,
+                       cycles_seen[$]));
+      end
+    end else begin
+      if (cycles_seen.size() != cycles_before) begin
+        fail($sformatf("swap with the clear at swap offset %0d", offset));
+      end
+      if (update_cycles != update_cycles_before) begin
+        fail($sformatf("UPDATE_CYCLES changed by the clear at swap offset %0d", offset));
+      end
+    end
+    check_weights_valid();
+    set_update_en(1'b1);
+  endtask
+
   initial begin
     int scenario;
     logic [2:0] no_valid;
@@ -997,6 +1050,16 @@ module brc_engine_tb;
       end
     end
 
+    // clears one cycle before the swap is due, with it due and with it done
+    for (int offset = -1; offset <= 1; offset++) begin
+      $display("update with the enable cleared at swap offset %0d", offset);
+      choose_signals(offset + 2);
+      write_bins();
+      quiet_window(64, -1, 3'b111);
+      run_update_clear_at_swap(offset);
+      compare_memories(1'b1);
+    end
+
     // load: ignored while enabled, runs the synthesizer and swap when clear
     $display("load command");
     @(negedge clk);
