// Coosa-BRC top-level testbench

`timescale 1ns / 100fs

module coosa_brc_tb;

  localparam int HISTORY = 4096;
  localparam int UPDATE_LIMIT = 20000;
  localparam int ACK_LIMIT = 300;
  localparam real RESET_NS = 40.0;

  localparam int A_ID = 'h000;
  localparam int A_CONTROL = 'h001;
  localparam int A_STATUS = 'h002;
  localparam int A_UPDATE_CYCLES = 'h003;
  localparam int A_DESKEW = 'h004;
  localparam int A_AVG_SHIFT = 'h005;
  localparam int A_REGION0 = 'h006;
  localparam int A_REGION1 = 'h007;
  localparam int A_BASE = 'h010;
  localparam int A_ACTIVE = 'h020;
  localparam int A_SHADOW = 'h030;
  localparam int A_BASIS = 'h100;
  localparam int A_NOISE = 'h200;
  localparam int A_WEIGHT = 'h240;
  localparam int A_SNAPSHOT = 'h400;

  // Ports
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic band0_valid;
  logic [39:0] band0_data;
  logic band1_valid;
  logic [39:0] band1_data;
  logic band2_valid;
  logic [39:0] band2_data;
  logic quiet;
  logic [55:0] out_data;
  logic host_req;
  logic host_we;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic host_ack;
  logic [31:0] host_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  coosa_brc dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .band0_valid (band0_valid),
    .band0_data  (band0_data),
    .band1_valid (band1_valid),
    .band1_data  (band1_data),
    .band2_valid (band2_valid),
    .band2_data  (band2_data),
    .quiet       (quiet),
    .out_data    (out_data),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real core_period;
  real reg_offset;
  bit clocks_set;
  longint watchdog_cycles;

  // Core cycle count; the monitor logs cycle N at the rising edge that ends it
  longint cycle;

  // Random streams, own generator so that a simulator reseed changes nothing
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction
  endclass

  // The generator state stays in class objects. Held in module variables and updated
  // through a function argument, it was turned into a temporary of each generated
  // function by the simulator's split build, so every draw restarted from zero.
  random_stream test_random;
  random_stream traffic_random;

  function automatic int unsigned next_random(random_stream stream);
    if (stream.state == 0)
      fail("bench: random stream stuck at zero");
    return stream.next();
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(next_random(test_random) % (high - low + 1));
  endfunction

  function automatic int traffic_range(int low, int high);
    return low + int'(next_random(traffic_random) % (high - low + 1));
  endfunction

  // A failure ends the run with exit status 1. The checks at the end of a run
  // only record theirs, so that every one of them reports.
  int failures;

  function automatic void record_failure(string message);
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, cycle, $realtime);
    failures++;
  endfunction

  function automatic void fail(string message);
    record_failure(message);
    $fatal(1, "bench stopped");
  endfunction

  // Start both clocks once the sequence has read the period and the seed
  initial begin
    core_clk = 0;
    wait (clocks_set);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      #(core_period - core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    reg_clk = 0;
    wait (clocks_set);
    #(reg_offset);
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // Traffic settings, written by the test sequence
  int noise_amp [3];
  int tone_amp [3];
  int tone_freq [3];
  int tone_phase [3];
  bit tone_in_quiet;
  int invalid_rate;
  bit zero_bands;
  bit hold_bands_zero;
  bit window_deskew_write;
  longint quiet_start;
  longint quiet_end;
  longint drop_cycle;
  int drop_band;
  bit impulse_request;
  int impulse_band;
  int impulse_value;
  longint impulse_cycle;
  longint impulse_out_cycle;
  int cosine [256];

  // Port history, invalid words zeroed
  logic [39:0] port_word [3][HISTORY];

  // Output checking state
  bit core_in_reset;
  longint reset_cycle;
  longint skip_until;
  bit deskew_in_flight;
  longint checked_words;
  longint nonzero_words;
  longint skipped_words;
  bit measure_on;
  longint measure_cycles;
  longint measure_samples;

  // Expected swap: candidate set and how the transition was seen
  brc_model::coef_set_t candidate;
  bit candidate_valid;
  bit candidate_update;
  longint last_old_only;
  bit transition_exact;
  longint last_exact_transition;
  longint frame_reference;
  bit frame_known;
  longint snapshot_cycle;
  int snapshots;
  int transitions;
  int swaps_timed;
  longint last_update_measure;
  longint max_update_measure;
  bit workload_figures;

  function automatic logic [39:0] history_word(int band, longint t);
    if (t < 0)
      return '0;
    return port_word[band][t % HISTORY];
  endfunction

  function automatic void start_candidate(bit update, longint origin);
    if (!brc_model::basis_ready())
      fail("bench: the synthesizer reads basis words that were never written");
    candidate = brc_model::shadow;
    candidate_valid = 1;
    candidate_update = update;
    last_old_only = origin;
    transition_exact = 0;
  endfunction

  // Swap seen on out_data
  function automatic void take_transition(longint c);
    longint expected;
    transitions++;
    transition_exact = last_old_only == c - 1;
    if (transition_exact) begin
      if (frame_known && ((c - last_exact_transition) % 256) != 0)
        fail($sformatf("swaps at output cycles %0d and %0d are not a multiple of 256 apart", last_exact_transition, c));

      // with no host access to a macro, the engine's length in the specification gives the swap edge
      if (brc_model::busy && brc_model::timing_known()) begin
        expected = brc_model::swap_edge();
        if (c - 6 != expected)
          fail($sformatf("swap at edge %0d, where the engine's length puts it at edge %0d (%s at edge %0d)", c - 6,
                         expected, candidate_update ? "snapshot end" : "load", brc_model::start_edge));
        swaps_timed++;
      end
      last_exact_transition = c;
      frame_reference = c - 5;
      frame_known = 1;
      brc_model::frame_edge = c - 6;
      if (candidate_update) begin
        last_update_measure = c - 5 - snapshot_cycle;
        if (last_update_measure > UPDATE_LIMIT)
          fail($sformatf("update took %0d cycles", last_update_measure));
        if (workload_figures && last_update_measure > max_update_measure)
          max_update_measure = last_update_measure;
      end
    end
    if (transition_exact)
      $display("  swap seen on out_data in cycle %0d", c);
    else
      $display("  swap seen on out_data in cycle %0d, boundary not resolved", c);
    candidate_valid = 0;
    brc_model::complete(c);
  endfunction

  function automatic void check_output(longint c, logic [55:0] seen);
    brc_model::history_t z;
    logic [55:0] old_word, new_word;
    bit old_match, new_match;
    longint t;
    if (c < reset_cycle + 12 || c < skip_until || deskew_in_flight) begin
      skipped_words++;
      return;
    end
    t = c - 8;
    for (int band = 0; band < 3; band++)
      for (int k = 0; k < 3; k++)
        z[band][k] = history_word(band, t - k - brc_model::deskew[band]);
    old_word = brc_model::output_word(z, brc_model::active);
    old_match = seen == old_word;
    new_match = 0;
    if (candidate_valid) begin
      new_word = brc_model::output_word(z, candidate);
      new_match = seen == new_word;
    end
    if (!old_match && !new_match)
      fail($sformatf("out_data in cycle %0d is %014h, expected %014h%s", c, seen, old_word,
                     candidate_valid ? $sformatf(" or %014h after the swap", new_word) : ""));
    checked_words++;
    if (seen != 0)
      nonzero_words++;
    if (measure_on)
      measure_samples += 4;
    if (candidate_valid) begin
      if (old_match && !new_match)
        last_old_only = c;
      else if (new_match && !old_match)
        take_transition(c);
    end
  endfunction

  function automatic void on_core_reset(longint c);
    core_in_reset = 1;
    reset_cycle = c;
    brc_model::reset_core();
    candidate_valid = 0;
    frame_known = 0;
    skip_until = 0;
    $display("  core reset falls in cycle %0d", c);
  endfunction

  function automatic void snapshot_taken(longint c);
    brc_model::snapshot_end(c);
    snapshot_cycle = c;
    snapshots++;
    start_candidate(1, c);
    $display("  snapshot end in cycle %0d, update %0d", c, brc_model::seq);
  endfunction

  function automatic logic [39:0] traffic_word(int band, bit in_quiet);
    logic [39:0] word;
    longint n;
    int value;
    word = '0;
    if (zero_bands)
      return word;
    for (int i = 0; i < 4; i++) begin
      n = 4 * cycle + i;
      value = 0;
      if (tone_amp[band] != 0 && (!in_quiet || tone_in_quiet))
        value += (tone_amp[band] * cosine[int'((longint'(tone_freq[band]) * n + tone_phase[band]) % 256)]) / 16384;
      if (noise_amp[band] != 0)
        value += traffic_range(-noise_amp[band], noise_amp[band]);
      if (value > 511)
        value = 511;
      if (value < -512)
        value = -512;
      word[10*i +: 10] = value[9:0];
    end
    return word;
  endfunction

  // Core monitor and traffic
  always @(posedge core_clk) begin
    logic [39:0] data [3];
    logic [2:0] valid;
    logic [39:0] word [3];
    logic [2:0] next_valid;
    bit next_quiet;

    // log the cycle that ends here
    valid = {band2_valid, band1_valid, band0_valid};
    data[0] = band0_data;
    data[1] = band1_data;
    data[2] = band2_data;
    for (int band = 0; band < 3; band++)
      port_word[band][cycle % HISTORY] = valid[band] ? data[band] : '0;
    if (!core_rst_n) begin
      if (!core_in_reset)
        on_core_reset(cycle);
    end else
      core_in_reset = 0;
    if (core_rst_n && brc_model::capture_cycle(quiet, valid, data))
      snapshot_taken(cycle);
    check_output(cycle, out_data);
    if (impulse_cycle >= 0 && impulse_out_cycle < 0 && cycle > impulse_cycle && out_data != 0)
      impulse_out_cycle = cycle;
    if (measure_on)
      measure_cycles++;
    if (cycle > watchdog_cycles)
      fail("watchdog");

    // drive the next cycle
    cycle++;
    next_quiet = cycle >= quiet_start && cycle < quiet_end;
    for (int band = 0; band < 3; band++) begin
      word[band] = traffic_word(band, next_quiet);
      next_valid[band] = next_quiet || zero_bands || invalid_rate == 0 || traffic_range(1, invalid_rate) != 1;
    end
    if (cycle == drop_cycle) begin
      if (drop_band < 0)
        next_quiet = 0;
      else
        next_valid[drop_band] = 0;
    end
    if (impulse_request) begin
      word[impulse_band][9:0] = impulse_value[9:0];
      impulse_cycle = cycle;
      impulse_out_cycle = -1;
      impulse_request = 0;
    end
    if (hold_bands_zero)
      word = '{default: '0};
    band0_valid <= next_valid[0];
    band1_valid <= next_valid[1];
    band2_valid <= next_valid[2];
    band0_data <= word[0];
    band1_data <= word[1];
    band2_data <= word[2];
    quiet <= next_quiet;
  end

  // Register port monitor
  bit ack_before;
  int transfer_acks;
  real core_fall_time;
  real reg_fall_time;
  real reset_activity_time;

  // Sampled 0.4 ns after the edge, before the host drives at 0.5 ns
  always @(posedge reg_clk) begin
    #0.4;
    // a reset reaches the bridge through its synchronizer, so the acknowledge of an access that the reset
    // abandoned may still rise in the first 25 ns
    if (host_ack && !ack_before) begin
      if (host_req)
        transfer_acks++;
      else if (!(!reg_rst_n && $realtime - reg_fall_time <= 25.0) && !(!core_rst_n && $realtime - core_fall_time <= 25.0))
        fail("host_ack rose with no request");
    end
    if (ack_before && !host_ack && host_req && $realtime - reset_activity_time > 30.0)
      fail("host_ack fell while host_req was high");
    if (host_ack && !reg_rst_n && $realtime - reg_fall_time > 25.0)
      fail("host_ack high during the register reset");
    // an acknowledge given before the core reset stays high until host_req falls
    if (host_ack && !ack_before && !core_rst_n && $realtime - core_fall_time > 25.0)
      fail("host_ack rose during the core reset");
    ack_before = host_ack;
  end

  task automatic pulse_reset(bit core, bit register, real width = RESET_NS);
    if (core) begin
      core_rst_n = 0;
      core_fall_time = $realtime;
    end
    if (register) begin
      reg_rst_n = 0;
      reg_fall_time = $realtime;
    end
    reset_activity_time = $realtime;
    #(width);
    if (core)
      core_rst_n = 1;
    if (register)
      reg_rst_n = 1;
    reset_activity_time = $realtime;
  endtask

  // Host access
  longint request_cycle;
  longint ack_cycle;
  int accesses;

  // Access timing of the interface guide, in core edges from the register clock edge at which the bridge
  // takes a request. The crossing has no delay in simulation, so the first core edge after that edge always
  // catches the request and an access acts at the window's first edge, never at its second. At the 0.889 ns
  // core period every core edge lies an odd multiple of 0.5 ps from every register clock edge, so the two
  // never meet and the count below is exact.
  localparam int ACT_EDGE = 5;
  localparam int READ_DELAY = 4;

  // Core edge at which the current access acts
  longint act_cycle;
  int request_edges;

  always @(posedge reg_clk) begin
    request_edges = host_req ? request_edges + 1 : 0;
    if (request_edges == 2)
      act_cycle = cycle + ACT_EDGE - 1;
  end

  // One process runs every access and its model step, because the simulator copies a task's body
  // into every place that calls it.
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int CHECK = 2;

  // A raw write leaves its model step to the test, which knows the edge at which it acts
  localparam int RAW_WRITE = 3;

  bit command_go;
  int command_kind;
  int command_addr;
  logic [31:0] command_wdata;
  logic [31:0] command_rdata;

  // The host drives and samples 0.5 ns after the register clock edge
  initial begin
    int waited;
    logic [31:0] value, alt;
    bit known;
    command_go = 0;
    forever begin
      wait (command_go);
      // Comparisons stop while a deskew write is in flight because the words already in the filter keep
      // their old alignment.
      if (command_kind == WRITE && command_addr == A_DESKEW)
        deskew_in_flight = 1;
      @(posedge reg_clk);
      #0.5;
      if (host_ack)
        fail("request raised before host_ack fell");
      host_req = 1;
      host_we = command_kind == WRITE || command_kind == RAW_WRITE;
      host_addr = command_addr[11:0];
      host_wdata = command_wdata;
      transfer_acks = 0;
      request_cycle = cycle;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #0.5;
        waited++;
        if (waited > ACK_LIMIT)
          fail($sformatf("no acknowledge for the access to 0x%03h", command_addr));
      end while (!host_ack);
      command_rdata = host_rdata;
      ack_cycle = cycle;

      // Hold the request up to three cycles past the acknowledge, as the
      // handshake allows; host_ack must stay high until it falls
      repeat (accesses % 4) begin
        @(posedge reg_clk);
        #0.5;
      end
      host_req = 0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        #0.5;
        waited++;
        if (waited > ACK_LIMIT)
          fail($sformatf("host_ack stays high after the access to 0x%03h", command_addr));
      end while (host_ack);
      if (transfer_acks != 1)
        fail($sformatf("%0d acknowledges for one access to 0x%03h", transfer_acks, command_addr));
      accesses++;

      // model step
      if (command_addr >= A_BASIS)
        brc_model::macro_access(act_cycle);
      if (command_kind == WRITE) begin
        brc_model::access_edge = act_cycle;
        if (brc_model::write_register(command_addr, command_wdata))
          start_candidate(0, request_cycle);
        if (candidate_valid && !brc_model::busy)
          candidate_valid = 0;
        if (command_addr == A_DESKEW) begin
          skip_until = cycle + 24;
          deskew_in_flight = 0;
        end
      end
      if (command_kind == CHECK) begin
        brc_model::access_edge = act_cycle + READ_DELAY;
        brc_model::read_register(command_addr, value, alt, known);
        if (known && command_addr == A_STATUS && command_rdata !== value)
          fail($sformatf("STATUS read at edge %0d gives %08h, expected %08h:%s", act_cycle + READ_DELAY, command_rdata,
                         value, status_difference(command_rdata, value)));
        if (known && command_rdata !== value && command_rdata !== alt)
          fail($sformatf("read of 0x%03h gives %08h, expected %08h%s", command_addr, command_rdata, value,
                         alt !== value ? $sformatf(" or %08h", alt) : ""));
      end
      command_go = 0;
    end
  end

  function automatic string status_difference(logic [31:0] seen, logic [31:0] wanted);
    string names [4] = '{"BUSY", "SWAP_PENDING", "WEIGHTS_VALID", "RESTART_REQ"};
    string text;
    text = "";
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (seen[bit_index] !== wanted[bit_index])
        text = {text, $sformatf(" %s %0d, expected %0d", names[bit_index], seen[bit_index], wanted[bit_index])};
    if (seen[15:8] !== wanted[15:8])
      text = {text, $sformatf(" SEQ %0d, expected %0d", seen[15:8], wanted[15:8])};
    return text;
  endfunction

  task automatic host_command(int kind, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    command_kind = kind;
    command_addr = addr;
    command_wdata = wdata;
    command_go = 1;
    wait (!command_go);
    rdata = command_rdata;
  endtask

  task automatic host_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    host_command(WRITE, addr, data, unused);
  endtask

  task automatic host_read(int addr, output logic [31:0] data);
    host_command(READ, addr, 0, data);
  endtask

  task automatic check_read(int addr);
    logic [31:0] unused;
    host_command(CHECK, addr, 0, unused);
  endtask

  task automatic check_range(int first, int count, int stride = 1);
    for (int k = 0; k < count; k++)
      check_read(first + k * stride);
  endtask

  task automatic wait_core(longint n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_reg(int n);
    repeat (n) @(posedge reg_clk);
  endtask

  // Dead time of the given length; a drop removes quiet (band -1) or one valid in one cycle of it
  task automatic dead_time(int length, int drop_at = -1, int band = -1, bit wait_end = 1);
    quiet_start = cycle + 2;
    quiet_end = quiet_start + length;
    drop_cycle = drop_at >= 0 ? quiet_start + drop_at : -1;
    drop_band = band;
    if (wait_end)
      wait_core(length + 4);
  endtask

  // Status while idle: exact
  task automatic check_status_idle();
    check_read(A_STATUS);
  endtask

  // Poll STATUS until BUSY falls, then settle the model
  task automatic wait_idle(bit check_cycles = 1);
    logic [31:0] status, cycles_read;
    longint start, poll_cycle;
    start = cycle;
    do begin
      host_read(A_STATUS, status);
      if (status[15:8] != brc_model::seq[7:0])
        fail($sformatf("STATUS.SEQ is %0d, expected %0d", status[15:8], brc_model::seq));
      if (status[3] != brc_model::restart_req)
        fail($sformatf("STATUS.RESTART_REQ is %0d, expected %0d", status[3], brc_model::restart_req));
      if (cycle - start > UPDATE_LIMIT + 2000)
        fail("BUSY stays high beyond the update limit");
    end while (status[0]);
    poll_cycle = request_cycle;
    wait_core(24);

    // a swap that no output word could show (equal sets or zero input) is taken from BUSY
    if (brc_model::busy) begin
      if (!candidate_valid || last_old_only > poll_cycle + 8)
        fail("BUSY fell but out_data never took the new coefficient set");
      $display("  swap not visible on out_data");
      candidate_valid = 0;
      brc_model::complete(cycle);
    end
    check_status_idle();
    if (check_cycles && candidate_update && transition_exact) begin
      host_command(CHECK, A_UPDATE_CYCLES, 0, cycles_read);
      if (cycles_read > UPDATE_LIMIT)
        fail($sformatf("UPDATE_CYCLES is %0d", cycles_read));
      if (longint'(cycles_read) - last_update_measure > 4 || last_update_measure - longint'(cycles_read) > 4)
        fail($sformatf("UPDATE_CYCLES is %0d, the output shows %0d", cycles_read, last_update_measure));
      $display("  update took %0d cycles (UPDATE_CYCLES %0d)", last_update_measure, cycles_read);
    end
  endtask

  // Model results after an update: coefficient sets and a sample of the memories
  task automatic check_results(int bins_step = 5);
    int j_count;
    j_count = brc_model::unique_coefs();
    for (int band = 0; band < 3; band++)
      for (int j = 0; j < j_count; j++) begin
        check_read(A_ACTIVE + 4 * band + j);
        check_read(A_SHADOW + 4 * band + j);
      end
    for (int k = test_range(0, bins_step - 1); k < 64; k += bins_step)
      check_read(A_NOISE + k);
    for (int k = test_range(0, bins_step - 1); k < 32; k += bins_step)
      check_read(A_WEIGHT + k);
  endtask

  // Filter programming with the update enable clear
  task automatic program_base(int low, int high);
    for (int band = 0; band < 3; band++)
      for (int j = 0; j < brc_model::unique_coefs(); j++)
        host_write(A_BASE + 4 * band + j, test_range(low, high));
  endtask

  task automatic program_basis(int amplitude, bit all_words = 0);
    logic [15:0] entry_a, entry_b;
    for (int address = 0; address < 256; address++)
      if (all_words || ((address >> 4) & 7) < brc_model::unique_coefs()) begin
        entry_a = 16'(test_range(-amplitude, amplitude));
        entry_b = 16'(test_range(-amplitude, amplitude));
        host_write(A_BASIS + address, {entry_b, entry_a});
      end
  endtask

  task automatic load_filter();
    host_write(A_CONTROL, 2);
    if (!brc_model::busy)
      fail("model refused the load");
    wait_idle(0);
  endtask

  task automatic set_traffic(int noise0, int noise1, int noise2, int tone);
    noise_amp = '{noise0, noise1, noise2};
    for (int band = 0; band < 3; band++) begin
      tone_amp[band] = tone;
      tone_freq[band] = test_range(1, 127);
      tone_phase[band] = test_range(0, 255);
    end
  endtask

  // Marker impulse on one band with the others zero; returns the latency seen on out_data, or -1
  task automatic impulse(int band, int value, output longint latency);
    zero_bands = 1;
    wait_core(24);
    impulse_band = band;
    impulse_value = value;
    impulse_request = 1;
    wait_core(24);
    latency = impulse_out_cycle < 0 ? -1 : impulse_out_cycle - impulse_cycle;
    impulse_cycle = -1;
    zero_bands = 0;
  endtask

  // Standard start: settings, filter, load and enable
  task automatic bring_up(int deskew_word = 0, int shift = 4, int basis_amplitude = 320);
    host_write(A_DESKEW, deskew_word);
    host_write(A_AVG_SHIFT, shift);
    host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    host_write(A_REGION1, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    program_base(-600, 900);
    program_basis(basis_amplitude);
    load_filter();
    host_write(A_CONTROL, 1);
  endtask

  // One full update from a dead time, with its checks
  task automatic full_update(int length = 64, int bins_step = 5);
    int taken_before;
    taken_before = snapshots;
    dead_time(length);
    if (snapshots != taken_before + 1)
      fail("the dead time gave no snapshot in the model");
    wait_idle();
    check_results(bins_step);
  endtask

  `include "coosa_brc_tests.svh"
  `include "coosa_brc_resets.svh"

  // Sequence
  initial begin
    logic [31:0] id;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.889;

    // Bad inputs for the failure cases of the end-of-run checks, never in a
    // passing run: +hold_bands_zero holds every band input at zero, and
    // +window_deskew_write adds a DESKEW write inside the workload's measured
    // window, whose words the bench then cannot compare
    hold_bands_zero = $test$plusargs("hold_bands_zero");
    window_deskew_write = $test$plusargs("window_deskew_write");
    reg_offset = 0.113 + 0.731 * real'(seed % 6);
    clocks_set = 1;
    test_random = new(64'h9E3779B97F4A7C15 ^ longint'(seed));
    traffic_random = new(64'hD1B54A32D192ED03 ^ (longint'(seed) << 20));
    watchdog_cycles = 100000;
    for (int p = 0; p < 256; p++)
      cosine[p] = brc_model::cos_q14(p);

    // quiet port and host at rest
    core_rst_n = 0;
    reg_rst_n = 0;
    quiet = 0;
    band0_valid = 0;
    band1_valid = 0;
    band2_valid = 0;
    band0_data = 0;
    band1_data = 0;
    band2_data = 0;
    host_req = 0;
    host_we = 0;
    host_addr = 0;
    host_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    cycle = 0;
    quiet_start = -1;
    quiet_end = -1;
    drop_cycle = -1;
    drop_band = -1;
    impulse_request = 0;
    impulse_cycle = -1;
    impulse_out_cycle = -1;
    zero_bands = 0;
    failures = 0;
    tone_in_quiet = 0;
    invalid_rate = 0;
    noise_amp = '{0, 0, 0};
    tone_amp = '{0, 0, 0};
    tone_freq = '{1, 1, 1};
    tone_phase = '{0, 0, 0};
    core_in_reset = 0;
    reset_cycle = 0;
    skip_until = 0;
    deskew_in_flight = 0;
    checked_words = 0;
    nonzero_words = 0;
    skipped_words = 0;
    measure_on = 0;
    measure_cycles = 0;
    measure_samples = 0;
    candidate_valid = 0;
    candidate_update = 0;
    transition_exact = 0;
    frame_known = 0;
    snapshots = 0;
    transitions = 0;
    swaps_timed = 0;
    last_update_measure = -1;
    max_update_measure = -1;
    workload_figures = 0;
    ack_before = 0;
    transfer_acks = 0;
    request_edges = 0;
    act_cycle = -1;
    accesses = 0;
    core_fall_time = 0.0;
    reg_fall_time = 0.0;
    reset_activity_time = 0.0;
    brc_model::power_up();
    $display("coosa_brc_tb: test %s, seed %0d, core period %0.3f ns, register clock offset %0.3f ns",
             test_name, seed, core_period, reg_offset);

    // power-up reset at the minimum length with both clocks running
    #(reg_offset);
    reset_activity_time = $realtime;
    #(RESET_NS);
    core_rst_n = 1;
    reg_rst_n = 1;
    reset_activity_time = $realtime;
    wait_reg(2);

    host_read(A_ID, id);
    if (id[31:8] != 24'hC0BA01 || id[7:0] < 4 || id[7:0] > 8)
      fail($sformatf("ID reads %08h", id));
    brc_model::taps = int'(id[7:0]);
    $display("  %0d taps", brc_model::taps);

    case (test_name)
      "workload": test_workload();
      "deskew": begin test_deskew(); test_deskew_at_capture(); end
      "quiet": begin test_quiet(); test_quiet_across_update(); end
      "alignment": test_alignment();
      "weights": test_weights();
      "restart": test_restart();
      "cancel": test_cancel();
      "clear_at_swap": test_clear_at_swap();
      "load": begin test_load(); test_load_at_swap(); end
      "macros": test_macros();
      "reset_traffic": test_reset_traffic();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(16);
    $display("  %0d output words compared (%0d not zero), %0d skipped, %0d register accesses, %0d snapshots, %0d swaps seen",
             checked_words, nonzero_words, skipped_words, accesses, snapshots, transitions);
    $display("  %0d swaps checked against the engine's length", swaps_timed);
    if (checked_words == 0)
      record_failure("no output word was compared");

    // A run whose output never leaves zero has tested no filtering
    if (nonzero_words == 0)
      record_failure("every compared output word is zero");
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0)
      $fatal(1, "%0d end-of-run checks failed", failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
