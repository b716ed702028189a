// Filter datapath unit testbench

module brc_fir_band_tb;

  parameter int TAPS = 6;
  parameter int CYCLES = 40000;

  localparam int J = (TAPS + 1) / 2;
  localparam int PW = 22 + $clog2(J + 1);
  localparam int LATENCY = 8;
  localparam int FIRST_CHECK = 24;
  localparam int SEGMENT = 600;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus
  logic              rst;
  logic [2:0]        band_valid;
  logic [39:0]       band_data [3];
  logic [2:0]        band_deskew [3];
  logic              shadow_we;
  logic [1:0]        shadow_band;
  logic [2:0]        shadow_index;
  logic [11:0]       shadow_data;
  logic              swap_request;
  logic              swap_cancel;

  // device outputs
  logic [2:0]        in_valid;
  logic [39:0]       in_word [3];
  logic [39:0]       dsk_word [3];
  logic [4*PW-1:0]   phase_sum [3];
  logic [55:0]       out_data;
  logic              swap_pending;
  logic              swap_done;
  logic [7:0]        frame_count;
  logic [3*J*12-1:0] active_flat;
  logic [3*J*12-1:0] shadow_flat;

  // device chain
  for (genvar b = 0; b < 3; b++) begin : band
    brc_band_input u_input (
      .clk(clk),
      .valid(band_valid[b]),
      .data(band_data[b]),
      .deskew(band_deskew[b]),
      .in_valid(in_valid[b]),
      .in_word(in_word[b]),
      .dsk_word(dsk_word[b])
    );

    brc_fir_band #(.TAPS(TAPS)) u_fir (
      .clk(clk),
      .dsk_word(dsk_word[b]),
      .coef(active_flat[b*J*12 +: J*12]),
      .phase_sum(phase_sum[b])
    );
  end

  brc_band_sum #(.TAPS(TAPS)) u_band_sum (
    .clk(clk),
    .phase_sum0(phase_sum[0]),
    .phase_sum1(phase_sum[1]),
    .phase_sum2(phase_sum[2]),
    .out_data(out_data)
  );

  brc_coef_bank #(.TAPS(TAPS)) u_coef_bank (
    .clk(clk),
    .rst(rst),
    .shadow_we(shadow_we),
    .shadow_band(shadow_band),
    .shadow_index(shadow_index),
    .shadow_data(shadow_data),
    .swap_request(swap_request),
    .swap_cancel(swap_cancel),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .frame_count(frame_count),
    .active_flat(active_flat),
    .shadow_flat(shadow_flat)
  );

  // history of what the ports saw, per cycle
  logic [39:0] port_word [3][CYCLES];
  int          deskew_at [3][CYCLES];
  int          coef_at [CYCLES][3][J];

  // bank model
  int   model_frame;
  bit   model_pending;
  bit   model_done;
  int   model_active [3][J];
  int   model_shadow [3][J];

  // coefficient writer
  int   writes_left;
  int   write_order [3*J];
  int   set_mode;
  int   cancel_plan;

  // sample stimulus
  int   sample_mode;
  int   valid_percent;

  // figures
  int   errors;
  longint compared;
  int   ties_positive;
  int   ties_negative;
  int   saturated_high;
  int   saturated_low;
  int   in_range;
  int   swaps;
  int   cancels_early;
  int   cancels_at_boundary;
  int   mixed_checks;

  function automatic int signed10(input logic [9:0] v);
    return int'($signed(v));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // sample n of the deskewed stream of band b
  function automatic int stream_sample(input int b, input int n);
    int t;
    int i;
    int source;
    if (n < 0)
      return 0;
    t = n / 4;
    i = n % 4;
    source = t - deskew_at[b][t + 1];
    if (source < 0)
      return 0;
    return signed10(port_word[b][source][i*10 +: 10]);
  endfunction

  // exact three-band sum of output sample n with the set active in cycle set_cycle
  function automatic longint band_total(input int n, input int set_cycle);
    longint total;
    int h;
    total = 0;
    for (int b = 0; b < 3; b++)
      for (int k = 0; k < TAPS; k++) begin
        h = (k < J) ? coef_at[set_cycle][b][k] : coef_at[set_cycle][b][TAPS - 1 - k];
        total += longint'(h) * longint'(stream_sample(b, n - k));
      end
    return total;
  endfunction

  function automatic int round_saturate(input longint total);
    longint r;
    if (total >= 0)
      r = (total + 64) >>> 7;
    else
      r = -((-total + 64) >>> 7);
    if (r > 8191)
      r = 8191;
    if (r < -8192)
      r = -8192;
    return int'(r);
  endfunction

  function automatic logic [11:0] random_coef(input int mode);
    case (mode)
      0: return 12'($urandom);
      1: return 12'(random_range(-64, 63));
      2: return ($urandom_range(1) != 0) ? 12'h7FF : 12'h800;
      3: return ($urandom_range(3) == 0) ? 12'(random_range(-2048, 2047)) : 12'(random_range(-4, 4));
      default: return 12'(random_range(-300, 300));
    endcase
  endfunction

  function automatic logic [9:0] random_sample(input int mode);
    case (mode)
      0: return 10'($urandom);
      1: return 10'(random_range(-5, 5));
      2: return ($urandom_range(1) != 0) ? 10'h1FF : 10'h200;
      default: return 10'(random_range(-60, 60));
    endcase
  endfunction

  // compare one output word
  task automatic check_output(input int c);
    int t;
    int expected;
    int other;
    longint total;
    logic [13:0] seen;
    bit differs;
    t = c - LATENCY;
    differs = 1'b0;
    for (int i = 0; i < 4; i++) begin
      total = band_total(4 * t + i, t + 3);
      expected = round_saturate(total);
      seen = out_data[i*14 +: 14];
      if (seen !== 14'(expected)) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH cycle %0d word %0d sample %0d: got %0d expected %0d (sum %0d)",
                   c, t, i, $signed(seen), expected, total);
      end
      compared++;
      if (total % 128 == 64)
        ties_positive++;
      if (total % 128 == -64)
        ties_negative++;
      if (total >= 0 && ((total + 64) >>> 7) > 8191)
        saturated_high++;
      else if (total < 0 && -((-total + 64) >>> 7) < -8192)
        saturated_low++;
      else
        in_range++;
      // the neighbouring sets would give another word
      other = round_saturate(band_total(4 * t + i, t + 2));
      if (other != expected)
        differs = 1'b1;
      other = round_saturate(band_total(4 * t + i, t + 4));
      if (other != expected)
        differs = 1'b1;
    end
    if (differs)
      mixed_checks++;
  endtask

  // compare the bank with its model
  task automatic check_bank(input int c);
    bit bad;
    bad = 1'b0;
    if (frame_count !== 8'(model_frame))
      bad = 1'b1;
    if (swap_pending !== model_pending)
      bad = 1'b1;
    if (swap_done !== model_done)
      bad = 1'b1;
    for (int b = 0; b < 3; b++)
      for (int j = 0; j < J; j++) begin
        if (active_flat[(b*J + j)*12 +: 12] !== 12'(model_active[b][j]))
          bad = 1'b1;
        if (shadow_flat[(b*J + j)*12 +: 12] !== 12'(model_shadow[b][j]))
          bad = 1'b1;
      end
    if (bad) begin
      errors++;
      if (errors <= 10)
        $display("BANK MISMATCH cycle %0d: frame %0d/%0d pending %0b/%0b done %0b/%0b",
                 c, frame_count, model_frame, swap_pending, model_pending, swap_done, model_done);
    end
  endtask

  // drive the coefficient writer for this cycle
  task automatic drive_writer(input int c);
    int pick;
    shadow_we = 1'b0;
    shadow_band = '0;
    shadow_index = '0;
    shadow_data = '0;
    swap_request = 1'b0;
    swap_cancel = 1'b0;
    if (c < 4)
      return;

    // start a new set
    if (!model_pending && writes_left == 0 && $urandom_range(99) < 2) begin
      writes_left = 3 * J;
      for (int w = 0; w < 3 * J; w++)
        write_order[w] = w;
      write_order.shuffle();
      set_mode = random_range(0, 4);
    end

    // write shadow, with an ignored index now and then
    if (writes_left > 0 && $urandom_range(3) == 0) begin
      if (J < 4 && $urandom_range(9) == 0) begin
        shadow_we = 1'b1;
        shadow_band = 2'(random_range(0, 2));
        shadow_index = 3'(random_range(J, 7));
        shadow_data = 12'($urandom);
      end else begin
        pick = write_order[writes_left - 1];
        shadow_we = 1'b1;
        shadow_band = 2'(pick / J);
        shadow_index = 3'(pick % J);
        shadow_data = random_coef(set_mode);
        writes_left--;
        if (writes_left == 0) begin
          cancel_plan = random_range(0, 9);
        end
      end
      return;
    end

    // request after the last write
    if (writes_left == 0 && cancel_plan >= 0 && !model_pending && !shadow_we) begin
      swap_request = 1'b1;
      if (cancel_plan > 1)
        cancel_plan = -1;
      return;
    end

    // cancel early, or exactly at the boundary (the swap still happens)
    if (model_pending && cancel_plan == 0 && $urandom_range(63) == 0) begin
      swap_cancel = 1'b1;
      cancels_early++;
      cancel_plan = -1;
    end else if (model_pending && cancel_plan == 1 && model_frame == 255) begin
      swap_cancel = 1'b1;
      cancels_at_boundary++;
      cancel_plan = -1;
    end
  endtask

  // advance the bank model by one edge
  task automatic step_model();
    bit due;
    if (rst) begin
      model_frame = 0;
      model_pending = 1'b0;
      model_done = 1'b0;
      for (int b = 0; b < 3; b++)
        for (int j = 0; j < J; j++) begin
          model_active[b][j] = 0;
          model_shadow[b][j] = 0;
        end
      return;
    end
    due = model_pending && model_frame == 255;
    if (due) begin
      for (int b = 0; b < 3; b++)
        for (int j = 0; j < J; j++)
          model_active[b][j] = model_shadow[b][j];
      swaps++;
    end
    model_done = due;
    if (swap_cancel)
      model_pending = 1'b0;
    else if (swap_request)
      model_pending = 1'b1;
    else if (due)
      model_pending = 1'b0;
    if (shadow_we && shadow_band < 3 && int'(shadow_index) < J)
      model_shadow[int'(shadow_band)][int'(shadow_index)] = int'($signed(shadow_data));
    model_frame = (model_frame + 1) % 256;
  endtask

  initial begin
    errors = 0;
    compared = 0;
    writes_left = 0;
    cancel_plan = -1;
    sample_mode = 0;
    valid_percent = 100;
    rst = 1'b1;
    band_valid = '0;
    for (int b = 0; b < 3; b++) begin
      band_data[b] = '0;
      band_deskew[b] = '0;
    end
    $display("testbench: TAPS %0d, %0d cycles", TAPS, CYCLES);

    for (int c = 0; c < CYCLES - 1; c++) begin
      @(negedge clk);

      // outputs of cycle c
      if (c >= 4)
        check_bank(c);
      for (int b = 0; b < 3; b++)
        for (int j = 0; j < J; j++)
          coef_at[c][b][j] = model_active[b][j];
      if (c >= FIRST_CHECK)
        check_output(c);

      // inputs of cycle c
      rst = (c < 4);
      if (c % SEGMENT == 0 && c >= FIRST_CHECK) begin
        sample_mode = random_range(0, 3);
        valid_percent = ($urandom_range(2) == 0) ? 60 : 100;
        for (int b = 0; b < 3; b++)
          band_deskew[b] = 3'($urandom);
        $display("cycle %0d: samples mode %0d, valid %0d%%, deskew %0d %0d %0d, %0d errors so far",
                 c, sample_mode, valid_percent, band_deskew[0], band_deskew[1], band_deskew[2], errors);
      end
      for (int b = 0; b < 3; b++) begin
        band_valid[b] = (c >= 16) && ($urandom_range(99) < valid_percent);
        for (int i = 0; i < 4; i++)
          band_data[b][i*10 +: 10] = random_sample(sample_mode);
        port_word[b][c] = band_valid[b] ? band_data[b] : '0;
        deskew_at[b][c] = int'(band_deskew[b]);
      end
      drive_writer(c);
      step_model();
    end

    $display("compared %0d samples: %0d ties above zero, %0d ties below, %0d saturated high, %0d low, %0d in range",
             compared, ties_positive, ties_negative, saturated_high, saturated_low, in_range);
    $display("swaps %0d, cancels early %0d, cancels at the boundary %0d, words that differ between neighbouring sets %0d",
             swaps, cancels_early, cancels_at_boundary, mixed_checks);
    if (ties_positive == 0 || ties_negative == 0 || saturated_high == 0 || saturated_low == 0 || in_range == 0)
      $error("coverage: rounding ties or saturation not reached");
    if (swaps < 5 || cancels_early == 0 || cancels_at_boundary == 0 || mixed_checks == 0)
      $error("coverage: swaps or cancels not reached");
    if (errors != 0)
      $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS");
    $finish;
  end

endmodule
