// Coosa-BRC testbench sequences

  task automatic check_snapshot_word(int band, int word);
    check_read(A_SNAPSHOT + band * 128 + word * 2);
    check_read(A_SNAPSHOT + band * 128 + word * 2 + 1);
  endtask

  task automatic check_coefficients();
    for (int band = 0; band < 3; band++)
      for (int j = 0; j < 4; j++) begin
        check_read(A_ACTIVE + 4 * band + j);
        check_read(A_SHADOW + 4 * band + j);
      end
  endtask

  // Registers after a core reset
  task automatic check_reset_values();
    logic [31:0] data;
    check_status_idle();
    host_read(A_UPDATE_CYCLES, data);
    if (data != 0)
      fail($sformatf("UPDATE_CYCLES is %0d after the core reset", data));
    check_read(A_CONTROL);
    check_read(A_DESKEW);
    check_read(A_AVG_SHIFT);
    check_read(A_REGION0);
    check_read(A_REGION1);
    for (int band = 0; band < 3; band++)
      check_read(A_BASE + 4 * band);
    check_coefficients();
  endtask

  task automatic change_noise();
    for (int band = 0; band < 3; band++)
      noise_amp[band] = test_range(8, 120);
  endtask

  // Sustained workload with the figures
  task automatic test_workload();
    longint latency;
    real samples_per_cycle;
    workload_figures = 1;
    invalid_rate = 400;
    set_traffic(40, 60, 30, 120);
    bring_up(32'h0201, 3, 320);
    measure_on = 1;

    // short dead times give no snapshot
    dead_time(30);
    wait_core(200);
    dead_time(63);
    wait_core(200);

    for (int update = 0; update < 5; update++) begin
      change_noise();
      wait_core(test_range(150, 500));
      dead_time(update == 3 ? 200 : test_range(64, 120));
      if (snapshots != update + 1)
        fail("bench: dead time gave no snapshot");

      // a dead time while the update runs is ignored
      wait_core(test_range(300, 900));
      dead_time(test_range(40, 160));
      wait_idle();
      check_results(8);

      // the failure case's DESKEW write, of the value already set
      if (window_deskew_write && update == 0)
        host_write(A_DESKEW, 32'h0201);
    end
    measure_on = 0;

    // marker impulse at zero deskew
    host_write(A_DESKEW, 0);
    wait_core(30);
    impulse(0, 100, latency);

    // Only words that matched the model count, because a mismatch ends the
    // run, and a skipped word counts as none. Every cycle must give four.
    samples_per_cycle = real'(measure_samples) / real'(measure_cycles);
    $display("  measured window: %0d cycles, %0d samples matched", measure_cycles, measure_samples);
    $display("FIGURE out_samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE update_cycles %0d", max_update_measure);
    if (measure_samples != 4 * measure_cycles)
      record_failure($sformatf("out_samples_per_cycle is %0.3f, below 4", samples_per_cycle));
    if (latency != 8)
      record_failure($sformatf("latency is %0d cycles", latency));
    if (max_update_measure < 0)
      record_failure("no update was resolved on out_data");
  endtask

  // Latency and deskew, every value on every band
  task automatic test_deskew();
    longint latency;
    int setting [3];
    invalid_rate = 40;
    set_traffic(90, 90, 90, 150);
    host_write(A_AVG_SHIFT, 4);
    program_base(200, 900);
    program_basis(320);
    load_filter();
    for (int step = 0; step < 8; step++) begin
      setting = '{step, (step + 3) % 8, (step + 6) % 8};
      $display("  deskew %0d %0d %0d", setting[0], setting[1], setting[2]);
      host_write(A_DESKEW, setting[0] | setting[1] << 4 | setting[2] << 8);
      check_read(A_DESKEW);
      wait_core(120);
      for (int band = 0; band < 3; band++) begin
        impulse(band, band == 1 ? -200 : 150, latency);
        if (latency != 8 + setting[band])
          fail($sformatf("band %0d at deskew %0d has latency %0d", band, setting[band], latency));
      end
    end
  endtask

  // Dead times around the 64-cycle threshold
  task automatic test_quiet();
    int taken_before;
    invalid_rate = 200;
    set_traffic(50, 70, 90, 0);
    bring_up(0, 4);

    $display("  dead time of 63 cycles");
    dead_time(63);
    if (snapshots != 0)
      fail("bench: model took a snapshot from 63 cycles");
    wait_core(100);
    check_status_idle();
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 0);
      check_snapshot_word(band, 31);
      check_snapshot_word(band, 62);
    end

    $display("  dead time of 64 cycles");
    full_update(64, 7);
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 0);
      check_snapshot_word(band, 63);
    end

    $display("  dead time of 100 cycles");
    change_noise();
    full_update(100, 7);
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 1);
      check_snapshot_word(band, 63);
    end

    $display("  quiet falls in cycle 63");
    taken_before = snapshots;
    dead_time(104, 63, -1);
    wait_core(100);
    if (snapshots != taken_before)
      fail("bench: model took a snapshot");
    check_status_idle();
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 39);
      check_snapshot_word(band, 40);
      check_snapshot_word(band, 62);
    end

    $display("  valid falls in cycle 63");
    dead_time(100, 63, 2);
    wait_core(100);
    if (snapshots != taken_before)
      fail("bench: model took a snapshot");
    check_status_idle();
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 35);
      check_snapshot_word(band, 36);
      check_snapshot_word(band, 62);
    end

    $display("  valid falls in cycle 62 of 128");
    change_noise();
    dead_time(128, 62, 1);
    if (snapshots != taken_before + 1)
      fail("bench: model took no snapshot");
    wait_idle();
    check_results(7);
    for (int band = 0; band < 3; band++) begin
      check_snapshot_word(band, 0);
      check_snapshot_word(band, 63);
    end
  endtask

  // Snapshot words line up with the port at deskew 7, and in a run of one cycle
  task automatic test_alignment();
    logic [39:0] previous;
    invalid_rate = 100;
    set_traffic(100, 100, 100, 60);
    bring_up(32'h0070, 4);
    full_update(64, 4);
    for (int word = 0; word < 64; word++)
      check_snapshot_word(1, word);
    for (int band = 0; band < 3; band += 2) begin
      check_snapshot_word(band, 0);
      check_snapshot_word(band, 1);
      check_snapshot_word(band, 62);
      check_snapshot_word(band, 63);
    end

    // A run broken at cycle 40 keeps its partial words, and band 1's last
    // eight are still in flight behind its deskew when the run breaks
    $display("  run broken at cycle 40 with band 1 at deskew 7");
    dead_time(40);
    wait_core(32);
    for (int word = 30; word < 40; word++)
      check_snapshot_word(1, word);

    // In a run of one cycle only one delay stage is set at a time, so while
    // stage 2 launches the write of band 0 at deskew 1, that stage alone
    // holds the analyzer gate open.
    $display("  run of one cycle with band 0 at deskew 1");
    host_write(A_CONTROL, 0);
    host_write(A_DESKEW, 32'h0071);
    host_write(A_CONTROL, 1);
    wait_core(40);
    previous = brc_model::snap[0][0];
    dead_time(1);
    $display("  quiet high in cycle %0d alone", quiet_start);
    if (brc_model::snap[0][0] == previous)
      fail("bench: the run of one cycle left word 0 of band 0 as it was");
    wait_core(32);
    for (int band = 0; band < 3; band++)
      check_snapshot_word(band, 0);
  endtask

  // Weight extremes and the average shift at both ends
  task automatic test_weights();
    int frequency, high, low, changed;
    longint earlier [64];
    invalid_rate = 0;
    set_traffic(0, 0, 0, 0);
    bring_up(0, 0, 2400);
    frequency = test_range(20, 100);
    host_write(A_REGION0, {16'd0, 8'd3, 8'(frequency - 20)});
    host_write(A_REGION1, {16'd0, 8'd2, 8'(frequency - 14)});
    tone_in_quiet = 1;
    tone_freq = '{frequency, frequency, frequency};

    $display("  band 1 alone: Na = 0 in region 0, Nb = 0 in region 1");
    tone_amp = '{0, 300, 0};
    full_update(64, 1);
    high = 0;
    low = 0;
    for (int i = 0; i < 16; i++) begin
      high += (brc_model::weight_mem[i] & 'hFFFF) == 'hFFFF;
      low += (brc_model::weight_mem[16 + i] & 'hFFFF) == 0;
    end
    if (high < 8 || low < 8)
      fail("bench: extremes not reached");

    $display("  all bands zero: Na = Nb = 0");
    tone_amp = '{0, 0, 0};
    full_update(64, 1);
    for (int k = 0; k < 32; k++)
      if ((brc_model::weight_mem[k] & 'hFFFF) != 'h8000)
        fail("bench: zero bands gave a weight other than 0x8000");

    $display("  full-scale tones: Na = Nb = 2^28 - 1");
    host_write(A_REGION0, {16'd0, 8'd0, 8'(frequency)});
    host_write(A_REGION1, {16'd0, 8'd0, 8'(frequency)});
    tone_amp = '{511, 511, 511};
    full_update(64, 1);
    for (int k = 0; k < 64; k++)
      if (brc_model::noise[k] != brc_model::P_MAX)
        fail("bench: power not saturated");

    $display("  average shift 8 with low noise");
    tone_amp = '{0, 0, 0};
    tone_in_quiet = 0;
    noise_amp = '{2, 2, 2};
    host_write(A_AVG_SHIFT, 8);
    host_write(A_REGION0, {16'd0, 8'd5, 8'(test_range(0, 255))});
    host_write(A_REGION1, {16'd0, 8'd7, 8'(test_range(0, 255))});
    full_update(64, 1);
    earlier = brc_model::noise;
    noise_amp = '{3, 3, 2};
    full_update(64, 1);
    changed = 0;
    for (int k = 0; k < 64; k++)
      changed += brc_model::noise[k] != earlier[k];
    if (changed < 32)
      fail("bench: the average did not move");
    $display("  %0d of 64 averages moved at shift 8", changed);
  endtask

  // Settings written during an update take effect at the next snapshot
  task automatic test_restart();
    invalid_rate = 300;
    set_traffic(60, 40, 80, 100);
    bring_up(0, 4);

    $display("  update after reset, shift changed during it");
    dead_time(64);
    wait_core(1000);
    host_write(A_AVG_SHIFT, 2);
    check_read(A_AVG_SHIFT);
    wait_idle();
    check_results(1);

    $display("  update with the new shift, bins changed during it");
    change_noise();
    dead_time(64);
    wait_core(1000);
    host_write(A_REGION0, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    host_write(A_REGION1, {16'd0, 8'(test_range(1, 15)), 8'(test_range(0, 255))});
    wait_idle();
    check_results(1);

    $display("  update with the new bins restarts every bin");
    change_noise();
    dead_time(64);
    wait_idle();
    check_results(1);
    check_read(A_REGION0);
    check_read(A_REGION1);
  endtask

  // Clearing the update enable in every step of an update and of a load. The flag and the weight memory start
  // unwritten after reset, so the first cancels show the flag kept clear and the weight words that a cancel
  // leaves.
  task automatic test_cancel();
    int bin_13, bin_20;
    invalid_rate = 300;
    set_traffic(60, 90, 40, 100);
    bring_up(0, 4);
    host_write(A_CONTROL, 0);
    measure_clocks();
    bin_13 = brc_model::WEIGHT_FIRST_WRITE + 13 * brc_model::WEIGHT_WRITE_STEP - brc_model::CANCEL_REACH;
    bin_20 = brc_model::WEIGHT_FIRST_WRITE + 20 * brc_model::WEIGHT_WRITE_STEP - brc_model::CANCEL_REACH;

    clear_in_update(1500, "in the correlator, before the first weight write", 0, -1);
    clear_in_update(brc_model::WEIGHTS_VALID_SET - 1, "after the last weight write, one edge before the flag", 0, 31);

    $display("  load with the flag clear");
    program_base(-600, 900);
    load_filter();
    check_coefficients();

    clear_in_update(bin_13, "in the weight writes, with bin 13 the last written", 11, 16);
    clear_in_update(brc_model::WEIGHTS_VALID_SET, "at the edge that sets the flag", 29, 31);
    clear_in_update(bin_20 - 1, "in the weight writes, with bin 19 the last written", 17, 22);

    $display("  load with the weights that the cancels left");
    program_base(-600, 900);
    load_filter();
    check_coefficients();

    test_clear_in_load();

    $display("  update after the cancels restarts every bin");
    host_write(A_CONTROL, 1);
    change_noise();
    full_update(64, 3);
  endtask

  // Entry that brings a band's entry sum to 16 mod 32
  function automatic int tie_entry(int rest);
    return ((16 - rest) % 32 + 32) % 32 + 32 * test_range(-8, 8);
  endfunction

  // With equal weights a band's sum is 2^15 times its entry sum, so a sum of 16 mod 32 puts every
  // coefficient on a rounding tie.
  task automatic make_ties();
    int sum_a0, sum_b0, sum_a1, sum_b1, ea0, eb0, ea1, eb1;
    for (int j = 0; j < brc_model::unique_coefs(); j++) begin
      sum_a0 = 0;
      sum_b0 = 0;
      sum_a1 = 0;
      sum_b1 = 0;
      for (int i = 1; i < 16; i++) begin
        sum_a0 += brc_model::entry_a(0, j, i);
        sum_b0 += brc_model::entry_b(0, j, i);
        sum_a1 += brc_model::entry_a(1, j, i);
        sum_b1 += brc_model::entry_b(1, j, i);
      end
      ea1 = brc_model::entry_a(1, j, 0);
      ea0 = tie_entry(sum_a0);
      eb0 = tie_entry(sum_b0 + sum_a1 + ea1);
      eb1 = tie_entry(sum_b1);
      host_write(A_BASIS + j * 16, {16'(eb0), 16'(ea0)});
      host_write(A_BASIS + 128 + j * 16, {16'(eb1), 16'(ea1)});
    end
  endtask

  // Load command
  task automatic test_load();
    logic [31:0] status;
    longint target;
    invalid_rate = 300;
    set_traffic(70, 50, 60, 120);

    $display("  load after reset with equal weights");
    host_write(A_AVG_SHIFT, 4);
    host_write(A_REGION0, {16'd0, 8'd4, 8'd10});
    host_write(A_REGION1, {16'd0, 8'd6, 8'd90});
    program_base(-600, 900);
    program_basis(400);
    load_filter();
    check_coefficients();
    if (!frame_known)
      fail("bench: frame phase not resolved");

    $display("  load ignored with the enable set");
    program_base(-600, 900);
    host_write(A_CONTROL, 3);
    check_status_idle();
    wait_core(700);
    check_status_idle();
    host_write(A_CONTROL, 2);
    check_status_idle();
    wait_core(700);
    check_status_idle();
    check_coefficients();

    $display("  load ignored while a load runs");
    target = cycle + 300;
    target += ((frame_reference + 8 - target) % 256 + 256) % 256;
    wait_core(target - cycle);
    host_write(A_CONTROL, 2);
    if (!brc_model::busy)
      fail("bench: load not started");
    host_write(A_CONTROL, 2);
    host_read(A_STATUS, status);
    if (!status[0])
      fail("bench: the first load ended before the second was written");
    wait_idle(0);
    for (int poll = 0; poll < 12; poll++)
      check_status_idle();
    check_coefficients();

    $display("  load with the weights of the last update");
    host_write(A_CONTROL, 1);
    full_update(64, 4);
    host_write(A_CONTROL, 0);
    program_base(-600, 900);
    load_filter();
    check_coefficients();

    $display("  load after a core reset ignores the stored weights");
    wait_core(50);
    pulse_reset(1, 0);
    check_reset_values();
    program_base(-600, 900);
    load_filter();
    check_coefficients();

    $display("  load with every coefficient on a rounding tie");
    make_ties();
    load_filter();
    check_coefficients();
    wait_core(300);
  endtask

  // Host reads of every macro, idle and during an update
  task automatic test_macros();
    invalid_rate = 300;
    set_traffic(80, 60, 100, 50);
    host_write(A_AVG_SHIFT, 3);
    host_write(A_REGION0, {16'd0, 8'd9, 8'd3});
    host_write(A_REGION1, {16'd0, 8'd11, 8'd200});
    program_base(-600, 900);

    $display("  basis table, every word");
    program_basis(3000, 1);
    wait_core(400);
    check_range(A_BASIS, 256);
    load_filter();
    host_write(A_CONTROL, 1);

    $display("  update, then every memory read idle");
    full_update(64, 1);
    wait_core(500);
    for (int word = 0; word < 64; word++)
      check_snapshot_word(0, word);
    for (int word = 0; word < 64; word += 9) begin
      check_snapshot_word(1, word);
      check_snapshot_word(2, 63 - word);
    end
    check_range(A_BASIS, 16, 16);

    $display("  memories read while the engine runs");
    change_noise();
    dead_time(64);
    check_range(A_NOISE, 64);
    check_range(A_WEIGHT, 32);
    check_range(A_BASIS + 3, 24, 7);
    for (int word = 0; word < 64; word += 5)
      check_snapshot_word(2, word);
    if (!brc_model::busy)
      $display("  note: the update ended during the reads");
    wait_idle();
    check_results(1);
  endtask

  // Resets alone and together, in mid-traffic and mid-update
  task automatic test_reset_traffic();
    invalid_rate = 300;
    set_traffic(60, 80, 50, 120);
    bring_up(0, 4);
    full_update(64, 6);

    $display("  register reset alone in mid-traffic");
    wait_core(test_range(50, 200));
    #0.31;
    pulse_reset(0, 1);
    check_read(A_ID);
    check_read(A_CONTROL);
    check_read(A_AVG_SHIFT);
    check_read(A_REGION1);
    wait_core(300);

    $display("  register reset alone in mid-update");
    change_noise();
    dead_time(64);
    wait_core(1000);
    #0.17;
    pulse_reset(0, 1);
    check_read(A_STATUS);
    wait_idle();
    check_results(6);

    $display("  core reset alone in mid-traffic");
    wait_core(test_range(50, 200));
    #0.23;
    pulse_reset(1, 0);
    check_read(A_ID);
    check_reset_values();

    $display("  load after the reset with the stored basis table");
    host_write(A_REGION0, {16'd0, 8'd3, 8'd17});
    host_write(A_REGION1, {16'd0, 8'd5, 8'd141});
    program_base(-600, 900);
    load_filter();
    check_coefficients();
    host_write(A_CONTROL, 1);

    $display("  core reset alone in mid-update");
    change_noise();
    dead_time(64);
    wait_core(2000);
    #0.41;
    pulse_reset(1, 0);
    check_read(A_STATUS);
    check_reset_values();
    wait_core(7000);
    check_status_idle();

    $display("  full update after the reset");
    host_write(A_REGION0, {16'd0, 8'd6, 8'd40});
    host_write(A_REGION1, {16'd0, 8'd2, 8'd77});
    program_base(-600, 900);
    load_filter();
    host_write(A_CONTROL, 1);
    change_noise();
    full_update(64, 1);

    $display("  both resets together in mid-traffic");
    wait_core(test_range(50, 200));
    #0.07;
    pulse_reset(1, 1);
    check_read(A_ID);
    check_reset_values();
    program_base(-600, 900);
    load_filter();
    check_coefficients();
    wait_core(300);

    $display("  both resets together in mid-update");
    host_write(A_CONTROL, 1);
    change_noise();
    dead_time(64);
    wait_core(test_range(500, 3000));
    #0.29;
    pulse_reset(1, 1);
    check_read(A_STATUS);
    check_reset_values();
    program_base(-600, 900);
    load_filter();
    check_coefficients();
    wait_core(300);
  endtask

  `include "coosa_brc_ordering.svh"
