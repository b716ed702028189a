// Coosa-BRC testbench, access ordering

  localparam real EDGE_MARGIN = 0.05;

  // Target kinds
  localparam int LOAD_TARGET = 0;
  localparam int READ_TARGET = 1;

  // Clock phases, measured by the first ordering test of a run
  real core_edge_zero = 0.0;
  real core_step = 1.0;
  real reg_edge_zero = 0.0;
  real reg_step = 5.0;

  // Register clock edge that first saw the last request
  real request_seen_time = 0.0;
  bit request_before = 0;

  // Port history of quiet and valid, for a run replayed into the model
  bit quiet_history [HISTORY];
  logic [2:0] valid_history [HISTORY];

  // Deskew change at a known edge; out_data is compared here while the main check skips it
  bit deskew_timed = 0;
  longint deskew_edge = 0;
  int deskew_before [3];
  int deskew_after [3];
  longint mixed_words = 0;

  // Run armed again by quiet held across the end of an update
  bit rearm_watch = 0;
  int rearm_transitions = 0;

  // Targets of one case: the edge that matters, as an offset from the swap edge
  int target_kind [8];
  int target_offset [8];
  bit target_done [8];
  int target_count = 0;

  // One process runs the model steps of these cases, as one runs every access, so that the model's
  // functions are built once
  localparam int MODEL_WRITE = 0;
  localparam int MODEL_EARLY_WRITE = 1;

  bit model_go = 0;
  int model_kind;
  int model_addr;
  logic [31:0] model_wdata;
  longint model_origin = 0;
  bit model_result;

  initial forever begin
    wait (model_go);
    model_result = 0;
    case (model_kind)
      MODEL_WRITE: begin
        brc_model::access_edge = act_cycle;
        model_result = brc_model::write_register(model_addr, model_wdata);
        if (model_result)
          start_candidate(0, model_origin);
        if (candidate_valid && !brc_model::busy)
          candidate_valid = 0;
      end
      MODEL_EARLY_WRITE: take_early_write();
      default: fail("bench: unknown model step");
    endcase
    model_go = 0;
  end

  task automatic model_step(int kind, int addr, logic [31:0] wdata);
    model_kind = kind;
    model_addr = addr;
    model_wdata = wdata;
    model_go = 1;
    wait (!model_go);
  endtask

  always @(posedge reg_clk) begin
    if (host_req && !request_before)
      request_seen_time = $realtime;
    request_before = host_req;
  end

  always @(posedge core_clk) begin
    logic [55:0] seen;
    bit quiet_now;
    logic [2:0] valid_now;
    seen = out_data;
    quiet_now = quiet;
    valid_now = {band2_valid, band1_valid, band0_valid};

    // after the monitor has logged this cycle
    #0.05;
    quiet_history[(cycle - 1) % HISTORY] = quiet_now;
    valid_history[(cycle - 1) % HISTORY] = valid_now;
    if (deskew_timed)
      check_mixed_output(cycle - 1, seen);
    if (rearm_watch && transitions != rearm_transitions) begin
      replay_rearmed_run(cycle - 1);
      rearm_watch = 0;
    end
  end

  // Clock edges

  task automatic measure_clocks();
    real first_time;
    longint first_edge;
    @(posedge core_clk);
    #0.01;
    first_time = $realtime - 0.01;
    first_edge = cycle - 1;
    repeat (256) @(posedge core_clk);
    #0.01;
    core_step = ($realtime - 0.01 - first_time) / real'(cycle - 1 - first_edge);
    core_edge_zero = first_time - real'(first_edge) * core_step;
    @(posedge reg_clk);
    first_time = $realtime;
    repeat (8) @(posedge reg_clk);
    reg_step = ($realtime - first_time) / 8.0;
    reg_edge_zero = first_time;
    $display("  core clock edges every %0.4f ns, register clock edges every %0.4f ns", core_step, reg_step);
  endtask

  function automatic real core_edge_time(longint number);
    return core_edge_zero + real'(number) * core_step;
  endfunction

  // First core edge after time t; -1 when an edge lies within the margin of t
  function automatic longint core_edge_after(real t, real margin);
    longint next_edge;
    next_edge = longint'($floor((t - core_edge_zero) / core_step)) + 1;
    if (core_edge_time(next_edge) - t < margin || t - core_edge_time(next_edge - 1) < margin)
      return -1;
    return next_edge;
  endfunction

  // Edge at which an access acts when its request is raised just after the register clock edge at time r
  function automatic longint act_edge(real r, real margin = EDGE_MARGIN);
    longint first;
    first = core_edge_after(r + 2.0 * reg_step, margin);
    return first < 0 ? -1 : first + ACT_EDGE - 1;
  endfunction

  function automatic longint last_act_edge();
    return act_edge(request_seen_time - reg_step, 0.0);
  endfunction

  // First register clock edge from time earliest on whose request has a clear act edge
  function automatic real next_request(real earliest);
    real r;
    r = reg_edge_zero + $ceil((earliest - reg_edge_zero) / reg_step) * reg_step;
    while (act_edge(r) < 0)
      r += reg_step;
    return r;
  endfunction

  // Register clock edge from time earliest on whose request acts at the target edge; -1.0 if none
  function automatic real request_edge(longint target, real earliest);
    real r;
    longint m;
    m = longint'($floor((core_edge_time(target - ACT_EDGE - 2) - 2.0 * reg_step - reg_edge_zero) / reg_step));
    for (int k = 0; k < 4; k++) begin
      r = reg_edge_zero + real'(m + k) * reg_step;
      if (r >= earliest && act_edge(r) == target)
        return r;
    end
    return -1.0;
  endfunction

  // Access raised just after the register clock edge at time r
  task automatic access_at(int kind, int addr, logic [31:0] wdata, real r, output logic [31:0] rdata);
    if (r - 2.0 < $realtime)
      fail("bench: timed access planned too late");
    #(r - 2.0 - $realtime);
    host_command(kind, addr, wdata, rdata);
    if (request_seen_time < r + reg_step - 0.01 || request_seen_time > r + reg_step + 0.01)
      fail($sformatf("bench: request planned after the edge at %0.3f ns first seen at %0.3f ns", r, request_seen_time));
  endtask

  // Frames and targets

  // Swap edge of the last swap resolved on out_data, the edge before frame_reference
  function automatic longint last_swap_edge();
    return frame_reference - 1;
  endfunction

  function automatic longint swap_edge_from(longint from_edge);
    return last_swap_edge() + ((from_edge - last_swap_edge() + 255) / 256) * 256;
  endfunction

  function automatic void add_target(int kind, int offset);
    target_kind[target_count] = kind;
    target_offset[target_count] = offset;
    target_done[target_count] = 0;
    target_count++;
  endfunction

  function automatic bit targets_left();
    for (int i = 0; i < target_count; i++)
      if (!target_done[i])
        return 1;
    return 0;
  endfunction

  // First remaining target that a request from time earliest on can meet at the swap edge
  function automatic int pick_target(longint swap, real earliest, output real request);
    request = -1.0;
    for (int i = 0; i < target_count; i++)
      if (!target_done[i]) begin
        request = request_edge(swap + target_offset[i] - (target_kind[i] == READ_TARGET ? READ_DELAY : 0), earliest);
        if (request >= 0.0)
          return i;
      end
    return -1;
  endfunction

  // First swap edge from the given one on at which some remaining target can be met
  function automatic longint plan_swap(longint from, real earliest);
    longint swap;
    real request;
    swap = swap_edge_from(from);
    for (int k = 0; k < 100; k++) begin
      if (pick_target(swap, earliest, request) >= 0)
        return swap;
      swap += 256;
    end
    fail("bench: no frame in reach of the targets");
    return -1;
  endfunction

  // Poll STATUS until SWAP_PENDING and return the swap edge it is due at, or -1 when BUSY falls first.
  // Each read narrows the bounds (low, high] on the edges from origin to the first with the flag set.
  task automatic wait_pending(longint origin, inout longint low, inout longint high, output longint swap);
    logic [31:0] status;
    longint sample, start;
    start = cycle;
    forever begin
      host_read(A_STATUS, status);
      sample = last_act_edge() + READ_DELAY;
      if (!status[0]) begin
        swap = -1;
        return;
      end
      if (status[1]) begin
        if (sample - origin < high)
          high = sample - origin;
        swap = swap_edge_from(sample);
        return;
      end
      if (sample - origin > low)
        low = sample - origin;
      if (cycle - start > UPDATE_LIMIT)
        fail("no SWAP_PENDING within the update limit");
    end
  endtask

  function automatic string offset_name(int offset);
    if (offset == 0)
      return "at the swap edge S";
    return $sformatf("at S %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // Dead time from a given port cycle
  task automatic quiet_window(longint first, int length);
    if (first < cycle + 2)
      fail("bench: dead time planned too late");
    drop_cycle = -1;
    quiet_start = first;
    quiet_end = first + length;
  endtask

  // Model steps

  // The synthesizer reads base and basis words last, so a write that acts before it starts is taken by the
  // running update
  function automatic void take_early_write();
    brc_model::coef_set_t previous;
    if (!(brc_model::busy && candidate_valid && candidate_update))
      return;
    previous = brc_model::shadow_alt;
    brc_model::synthesize();
    brc_model::shadow_alt = previous;
    candidate = brc_model::shadow;
  endfunction

  // Port cycles from the one after the swap edge to the cycle just logged, which the model spent busy
  function automatic void replay_rearmed_run(longint last);
    logic [39:0] data [3];
    longint swap;
    if (!transition_exact)
      fail("bench: the swap that ends the update was not resolved");
    swap = last_swap_edge();
    for (longint p = swap + 1; p <= last; p++) begin
      for (int band = 0; band < 3; band++)
        data[band] = history_word(band, p);
      if (brc_model::capture_cycle(quiet_history[p % HISTORY], valid_history[p % HISTORY], data))
        fail("bench: the replayed run ended a snapshot");
    end
    $display("  run armed again from port cycle %0d, after the swap edge %0d", swap + 1, swap);
  endfunction

  // Output word with each deskewed word taken at the setting of the cycle before it was formed
  function automatic void check_mixed_output(longint c, logic [55:0] seen);
    brc_model::history_t z;
    logic [55:0] wanted, other;
    int setting;
    if (c < reset_cycle + 12)
      return;
    for (int band = 0; band < 3; band++)
      for (int k = 0; k < 3; k++) begin
        setting = c - 7 - k > deskew_edge ? deskew_after[band] : deskew_before[band];
        z[band][k] = history_word(band, c - 8 - k - setting);
      end
    wanted = brc_model::output_word(z, brc_model::active);
    other = candidate_valid ? brc_model::output_word(z, candidate) : wanted;
    if (seen != wanted && seen != other)
      fail($sformatf("out_data in cycle %0d is %014h, expected %014h across the deskew change at edge %0d",
                     c, seen, wanted, deskew_edge));
    mixed_words++;
  endfunction

  function automatic logic [31:0] deskew_word(int setting [3]);
    return {21'd0, 3'(setting[2]), 1'b0, 3'(setting[1]), 1'b0, 3'(setting[0])};
  endfunction

  // Deskew write at a known edge, with out_data compared through the change
  task automatic timed_deskew(real request, int setting [3]);
    logic [31:0] unused;
    longint compared;
    deskew_edge = act_edge(request);
    deskew_before = brc_model::deskew;
    deskew_after = setting;
    compared = mixed_words;
    deskew_in_flight = 1;
    deskew_timed = 1;
    access_at(RAW_WRITE, A_DESKEW, deskew_word(setting), request, unused);
    wait_core(deskew_edge + 14 - cycle);
    model_step(MODEL_WRITE, A_DESKEW, deskew_word(setting));
    deskew_timed = 0;
    deskew_in_flight = 0;
    $display("  deskew %0d %0d %0d acted at edge %0d, %0d output words compared across it", setting[0], setting[1],
             setting[2], deskew_edge, mixed_words - compared);
  endtask

  task automatic check_capture_words(longint change_edge, longint first, int length, int old_setting [3],
                                     int new_setting [3]);
    longint low_port, high_port;
    for (int band = 0; band < 3; band++) begin
      low_port = change_edge - 2 - (old_setting[band] > new_setting[band] ? old_setting[band] : new_setting[band]);
      high_port = change_edge - (old_setting[band] < new_setting[band] ? old_setting[band] : new_setting[band]);
      for (longint p = low_port; p <= high_port; p++)
        if (p >= first && p < first + length)
          check_snapshot_word(band, int'(p - first));
    end
  endtask

  // Cases

  // Edges from the start of a load or from a snapshot end to the edge that sets the swap pending, from the
  // specification
  function automatic int load_pending_offset();
    return brc_model::SYNTH_FIXED + brc_model::SYNTH_PER_COEF * brc_model::unique_coefs();
  endfunction

  function automatic int update_pending_offset();
    return brc_model::WEIGHTS_VALID_SET + load_pending_offset();
  endfunction

  // STATUS and UPDATE_CYCLES after a clear against the model. Every field that differs is reported before the run
  // stops.
  task automatic check_clear_flags(string clear);
    logic [31:0] status, wanted, cycles;
    bit known;
    int failures_before;
    failures_before = failures;
    host_read(A_STATUS, status);
    wanted = brc_model::status_at(act_cycle + READ_DELAY, known);
    if (!known)
      fail("bench: the model cannot tell STATUS after the clear");
    if (status !== wanted)
      record_failure($sformatf("STATUS reads %08h after UPDATE_EN cleared %s, expected %08h:%s", status, clear, wanted,
                               status_difference(status, wanted)));
    host_read(A_UPDATE_CYCLES, cycles);
    if (!brc_model::update_cycles_known)
      fail("bench: the model cannot tell UPDATE_CYCLES after the clear");
    if (cycles !== 32'(brc_model::update_cycles))
      record_failure($sformatf("UPDATE_CYCLES is %0d after UPDATE_EN cleared %s, expected %0d", cycles, clear,
                               brc_model::update_cycles));
    if (failures != failures_before)
      fail($sformatf("UPDATE_EN cleared %s gives another outcome than the specification", clear));
    $display("  WEIGHTS_VALID %0d, RESTART_REQ %0d, SEQ %0d, UPDATE_CYCLES %0d", status[2], status[3], status[15:8],
             cycles);
    for (int band = 0; band < 3; band++) begin
      check_read(A_ACTIVE + 4 * band);
      check_read(A_SHADOW + 4 * band);
    end
  endtask

  // Outcome of a clear that acted at the given offset from the swap edge
  task automatic check_clear_outcome(longint swap, int offset, int seen_before);
    wait_core(swap + 16 - cycle);
    if (offset < 0 && transitions != seen_before)
      fail($sformatf("the swap took place with UPDATE_EN cleared %s", offset_name(offset)));
    if (offset >= 0 && transitions != seen_before + 1)
      fail($sformatf("no swap at edge %0d, where the engine's length puts it, with UPDATE_EN cleared %s", swap,
                     offset_name(offset)));
    if (offset >= 0 && (!transition_exact || last_swap_edge() != swap))
      fail($sformatf("the swap is not at edge %0d with UPDATE_EN cleared %s", swap, offset_name(offset)));
    check_clear_flags(offset_name(offset));
  endtask

  // Clearing the update enable at each edge from S - 3 to S + 3 of an update. The snapshot end is placed from the
  // engine's length in the specification, so the swap edge is known before the update starts. The update cleared at
  // S sets its swap pending one edge before a frame boundary, and the one cleared at S + 1 sets it pending at a
  // boundary, so an engine one edge longer or shorter moves one of these swaps by a frame. These two come first.
  // The other updates read STATUS at the edge that sets the swap pending or at the edge after it.
  task automatic test_clear_at_swap();
    int offsets [7] = '{0, 1, -3, -2, -1, 2, 3};
    longint snapshot, swap, first, read_edge;
    int offset, lead, seen_before, taken_before, engine;
    real clear_request, read_request;
    logic [31:0] unused;
    invalid_rate = 300;
    set_traffic(80, 50, 70, 110);
    bring_up(0, 4);
    measure_clocks();
    if (brc_model::frame_edge < 0)
      fail("bench: no frame phase to plan from");
    engine = update_pending_offset();
    foreach (offsets[index]) begin
      offset = offsets[index];
      // a bin change gives the update a restart to take over
      host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
      if (!brc_model::update_en)
        host_write(A_CONTROL, 1);
      change_noise();

      // first frame from which the clear and the STATUS read can be met
      read_edge = -1;
      read_request = -1.0;
      swap = brc_model::boundary_after(cycle + 80 + engine);
      forever begin
        clear_request = request_edge(swap + offset, $realtime + 2.5);
        lead = -1;
        if (clear_request >= 0.0) begin
          if (offset == 0)
            lead = 1;
          else if (offset == 1)
            lead = 256;
          else
            for (int trial = 130; trial <= 250 && lead < 0; trial++) begin
              read_edge = swap - trial + (offset % 2 == 0 ? 0 : 1);
              read_request = request_edge(read_edge - READ_DELAY, $realtime + 2.5);
              if (read_request >= 0.0)
                lead = trial;
            end
        end
        if (lead > 0 && swap - lead - engine - 63 >= cycle + 10)
          break;
        swap += 256;
      end
      snapshot = swap - lead - engine;
      first = snapshot - 63;

      $display("  UPDATE_EN cleared %s (%0d), swap pending %0d edges before it", offset_name(offset), swap, lead);
      taken_before = snapshots;
      seen_before = transitions;
      quiet_window(first, 64);
      if (read_edge >= 0) begin
        access_at(CHECK, A_STATUS, 0, read_request, unused);
        if (act_cycle + READ_DELAY != read_edge)
          fail("bench: the STATUS read did not take its value at its target edge");
        $display("  STATUS read at edge %0d, %0d edges after the snapshot end: SWAP_PENDING %0d", read_edge,
                 read_edge - snapshot, unused[1]);
      end
      access_at(RAW_WRITE, A_CONTROL, 0, clear_request, unused);
      if (snapshots != taken_before + 1 || snapshot_cycle != snapshot)
        fail("bench: the dead time gave no snapshot at the planned edge");
      if (act_cycle != swap + offset)
        fail("bench: the clear did not act at its target edge");
      model_step(MODEL_WRITE, A_CONTROL, 0);
      check_clear_outcome(swap, offset, seen_before);
    end
  endtask

  // Update cleared at the given offset from its snapshot end, where the snapshot end is placed so that the clear can
  // act there. The memories, the flags and the coefficient sets are then checked against the model.
  task automatic clear_in_update(int offset, string phase, int first_bin, int last_bin);
    longint first;
    int taken_before, seen_before;
    real request;
    logic [31:0] unused;
    host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    if (!brc_model::update_en)
      host_write(A_CONTROL, 1);
    change_noise();
    first = cycle + 20;
    do begin
      first++;
      request = request_edge(first + 63 + offset, $realtime + 2.5);
    end while (request < 0.0);

    $display("  UPDATE_EN cleared %0d edges after the snapshot end, %s", offset, phase);
    taken_before = snapshots;
    seen_before = transitions;
    quiet_window(first, 64);
    access_at(RAW_WRITE, A_CONTROL, 0, request, unused);
    if (snapshots != taken_before + 1 || snapshot_cycle != first + 63)
      fail("bench: the dead time gave no snapshot at the planned edge");
    if (act_cycle != snapshot_cycle + offset)
      fail("bench: the clear did not act at its target edge");
    model_step(MODEL_WRITE, A_CONTROL, 0);
    if (brc_model::busy)
      fail("bench: the model did not take the cancel");
    wait_core(16);
    if (transitions != seen_before)
      fail("a swap took place after the update was cancelled");
    check_clear_flags($sformatf("%0d edges after the snapshot end", offset));
    for (int bin = first_bin; bin <= last_bin; bin++)
      check_read(A_WEIGHT + bin);
    for (int k = offset % 9; k < 64; k += 9)
      check_read(A_NOISE + k);
  endtask

  // Clearing the update enable during a load: while the synthesizer writes the shadow set, one edge before the
  // swap edge and at it. Setting the enable during the load comes first, since a load is taken only while it is
  // clear.
  task automatic test_clear_in_load();
    int targets [3] = '{-1000, -1, 0};
    longint load_edge, swap, clear_edge;
    int seen_before;
    real load_request, clear_request;
    logic [31:0] unused;
    measure_clocks();
    if (brc_model::frame_edge < 0)
      fail("bench: no frame phase to plan from");
    foreach (targets[index]) begin
      if (brc_model::update_en)
        host_write(A_CONTROL, 0);
      host_write(A_BASE, 32'(brc_model::base[0][0] >= 0 ? brc_model::base[0][0] - 500 : brc_model::base[0][0] + 500));

      // load whose swap edge the clear can meet, after the write that sets the enable
      load_request = next_request($realtime + 2.5);
      forever begin
        load_edge = act_edge(load_request);
        swap = brc_model::boundary_after(load_edge + load_pending_offset());
        if (targets[index] < -256)
          clear_request = next_request(load_request + 190.0);
        else
          clear_request = request_edge(swap + targets[index], load_request + 190.0);
        if (load_edge > 0 && clear_request >= 0.0)
          break;
        load_request = next_request(load_request + reg_step);
      end
      clear_edge = act_edge(clear_request);
      if (targets[index] < -256 && clear_edge >= swap - 40)
        fail("bench: the clear planned during the shadow writes comes after them");
      if (targets[index] < -256)
        $display("  UPDATE_EN cleared %0d edges after the load, which sets its swap pending %0d edges after it",
                 clear_edge - load_edge, load_pending_offset());
      else
        $display("  UPDATE_EN cleared %s of a load (%0d)", offset_name(targets[index]), swap);

      seen_before = transitions;
      access_at(WRITE, A_CONTROL, 2, load_request, unused);
      if (!brc_model::busy || brc_model::start_edge != load_edge)
        fail("bench: the load did not start at its planned edge");
      host_write(A_CONTROL, 1);
      access_at(RAW_WRITE, A_CONTROL, 0, clear_request, unused);
      if (act_cycle != clear_edge)
        fail("bench: the clear did not act at its target edge");
      model_step(MODEL_WRITE, A_CONTROL, 0);
      check_clear_outcome(swap, int'(clear_edge - swap), seen_before);
    end
  endtask

  // LOAD written around the swap of a load, and ACTIVE read around it
  task automatic test_load_at_swap();
    longint low, high, swap, load_edge;
    int index, seen_before, old_coefficient, new_coefficient, wanted, base;
    real request;
    logic [31:0] value, unused;
    measure_clocks();
    if (!frame_known || brc_model::busy || brc_model::update_en)
      fail("bench: no idle block with a resolved frame to plan from");
    low = 0;
    high = 1000;
    target_count = 0;
    for (int offset = -1; offset <= 2; offset++)
      add_target(LOAD_TARGET, offset);
    for (int offset = -1; offset <= 1; offset++)
      add_target(READ_TARGET, offset);
    for (int attempt = 0; attempt < 14 && targets_left(); attempt++) begin
      // a new base coefficient 0 of band 0 makes the swap show on out_data and in ACTIVE
      base = brc_model::base[0][0];
      base += base >= 0 ? -test_range(300, 700) : test_range(300, 700);
      host_write(A_BASE, 32'(base));
      old_coefficient = brc_model::active[0][0];

      // once the synthesizer time is known, start the load so that the pending flag rises 110 to 250 cycles
      // before a swap edge that a target can meet
      request = next_request($realtime + 2.5);
      if (high - low <= 140) begin
        swap = plan_swap(cycle + 60 + high + 110, $realtime);
        while (act_edge(request) < swap - 250 - low)
          request = next_request(request + reg_step);
      end
      seen_before = transitions;
      access_at(WRITE, A_CONTROL, 2, request, unused);
      if (!brc_model::busy)
        fail("bench: model refused the load");
      load_edge = last_act_edge();
      wait_pending(load_edge, low, high, swap);
      if (swap < 0) begin
        $display("  load done before the pending flag was seen");
        wait_idle(0);
        continue;
      end
      index = pick_target(swap, $realtime + 2.5, request);
      if (index < 0) begin
        $display("  no target edge in reach of swap edge %0d", swap);
        wait_idle(0);
        continue;
      end
      new_coefficient = candidate[0][0];
      if (new_coefficient == old_coefficient)
        fail("bench: the load does not change the coefficient read");

      if (target_kind[index] == LOAD_TARGET) begin
        $display("  LOAD acting %s (%0d)", offset_name(target_offset[index]), swap);
        access_at(RAW_WRITE, A_CONTROL, 2, request, unused);
        if (last_act_edge() != swap + target_offset[index])
          fail("bench: the load did not act at its target edge");
        if (transitions != seen_before + 1 || !transition_exact || last_swap_edge() != swap)
          fail($sformatf("the swap of the first load is not at edge %0d", swap));
        if (target_offset[index] >= 2) begin
          model_origin = last_act_edge();
          model_step(MODEL_WRITE, A_CONTROL, 2);
          if (!model_result)
            fail("bench: model refused the load");
        end
        check_status_idle();
      end else begin
        $display("  ACTIVE read taking its value %s (%0d)", offset_name(target_offset[index]), swap);
        access_at(READ, A_ACTIVE, 0, request, value);
        if (last_act_edge() + READ_DELAY != swap + target_offset[index])
          fail("bench: the read did not take its value at its target edge");
        wanted = target_offset[index] >= 1 ? new_coefficient : old_coefficient;
        if (value != (wanted & 'hFFF))
          fail($sformatf("ACTIVE read %s gives %03h, expected %03h", offset_name(target_offset[index]), value,
                         wanted & 'hFFF));
      end
      target_done[index] = 1;
      if (brc_model::busy)
        wait_idle(0);
    end
    if (targets_left())
      fail("bench: not every access met its target edge");
    check_coefficients();
  endtask

  // DESKEW changed during a capture run, while its writes are in flight after the snapshot end, and later in
  // the update
  task automatic test_deskew_at_capture();
    int old_setting [3], new_setting [3];
    longint change_edge, first;
    int taken_before;
    real request;
    measure_clocks();
    host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    host_write(A_REGION1, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    host_write(A_DESKEW, deskew_word('{2, 7, 3}));
    wait_core(40);
    host_write(A_CONTROL, 1);

    $display("  words 0 to 62 filled by a dead time of 63 cycles");
    dead_time(63);
    wait_core(20);

    $display("  deskew raised on band 0 and lowered on band 1 in run cycle 24 of a broken run");
    request = next_request($realtime + 40.0);
    change_edge = act_edge(request);
    first = change_edge - 24;
    quiet_window(first, 44);
    old_setting = brc_model::deskew;
    new_setting = '{6, 1, 3};
    timed_deskew(request, new_setting);
    wait_core(first + 44 + 12 - cycle);
    check_capture_words(change_edge, first, 44, old_setting, new_setting);

    $display("  deskew changed in the first BUSY cycle, capture writes still in flight");
    change_noise();
    request = next_request($realtime + 80.0);
    change_edge = act_edge(request);
    first = change_edge - 66;
    taken_before = snapshots;
    quiet_window(first, 64);
    old_setting = brc_model::deskew;
    new_setting = '{2, 5, 3};
    timed_deskew(request, new_setting);
    wait_core(first + 64 + 12 - cycle);
    if (snapshots != taken_before + 1)
      fail("bench: the dead time gave no snapshot in the model");

    $display("  deskew changed while the correlator runs");
    wait_core(300);
    timed_deskew(next_request($realtime + 2.5), '{1, 4, 6});
    wait_idle();
    check_results(4);
    check_capture_words(change_edge, first, 64, old_setting, new_setting);
  endtask

  // quiet held high across the end of an update, with BASE and basis written at each step
  task automatic test_quiet_across_update();
    longint first, write_edge, swap, high, low;
    int taken_before, address;
    real request;
    logic [31:0] unused;
    measure_clocks();
    change_noise();
    taken_before = snapshots;

    $display("  basis word written in run cycle 20, quiet held from then on");
    request = next_request($realtime + 40.0);
    write_edge = act_edge(request);
    first = write_edge - 20;
    quiet_window(first, 1000000);
    address = test_range(0, 127) & ~'h40;
    access_at(WRITE, A_BASIS + address, next_random(test_random), request, unused);
    model_step(MODEL_EARLY_WRITE, 0, 0);
    wait_core(first + 68 - cycle);
    if (snapshots != taken_before + 1)
      fail("bench: the dead time gave no snapshot in the model");
    model_step(MODEL_EARLY_WRITE, 0, 0);

    $display("  BASE and basis written early in the update");
    wait_core(300);
    host_write(A_BASE + 4 + 2, 32'(test_range(-2048, 2047)));
    model_step(MODEL_EARLY_WRITE, 0, 0);
    host_write(A_BASIS + 128 + (test_range(0, 127) & ~'h40), next_random(test_random));
    model_step(MODEL_EARLY_WRITE, 0, 0);

    $display("  swap with quiet still high");
    rearm_transitions = transitions;
    rearm_watch = 1;
    wait (rearm_watch == 0);
    swap = last_swap_edge();
    high = swap - snapshot_cycle;
    low = high - 256;

    $display("  BASE written in the run that follows");
    request = next_request($realtime + 2.5);
    if (act_edge(request) > swap + 50)
      fail("bench: no time left for a write in the run");
    access_at(WRITE, A_BASE + 8 + 1, 32'(test_range(-2048, 2047)), request, unused);
    model_step(MODEL_EARLY_WRITE, 0, 0);
    wait_core(swap + 68 - cycle);
    if (snapshots != taken_before + 2 || snapshot_cycle != swap + 64)
      fail("bench: quiet held across the swap gave no snapshot 64 cycles after it");
    model_step(MODEL_EARLY_WRITE, 0, 0);
    quiet_end = cycle + 10;

    $display("  BASE and basis written while SWAP_PENDING is high");
    wait_core(snapshot_cycle + low - 40 - cycle);
    wait_pending(snapshot_cycle, low, high, swap);
    if (swap < 0)
      fail("bench: the update ended before the pending flag was seen");
    host_write(A_BASE + 1, 32'(test_range(-2048, 2047)));
    if (last_act_edge() >= swap)
      fail("bench: the BASE write meant for the pending swap acted after it");
    host_write(A_BASIS + (test_range(0, 127) & ~'h40), next_random(test_random));
    if (last_act_edge() >= swap)
      fail("bench: the basis write meant for the pending swap acted after it");
    wait_idle();
    check_results(4);
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 0);
      check_snapshot_word(band, 63);
    end

    $display("  load with the values written while SWAP_PENDING was high");
    host_write(A_CONTROL, 0);
    load_filter();
    check_coefficients();
  endtask
