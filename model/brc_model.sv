// Coosa-BRC reference model

`timescale 1ns / 1ps

package brc_model;

  localparam int BANDS = 3;
  localparam int MAX_COEFS = 4;
  localparam int BINS = 16;
  localparam longint P_MAX = (64'sd1 <<< 28) - 1;

  // Engine steps in core edges after the snapshot end, with no host access to a macro during the update
  localparam int CORRELATOR_DONE = 4222;
  localparam int WEIGHT_FIRST_WRITE = 4250;
  localparam int WEIGHT_WRITE_STEP = 26;
  localparam int WEIGHTS_VALID_SET = 5059;

  // From the start of the synthesizer to the swap set pending: a fixed part and one per unique coefficient
  localparam int SYNTH_FIXED = 12;
  localparam int SYNTH_PER_COEF = 64;

  // A clear that acts at edge E lets engine writes up to edge E + 2 reach the memories
  localparam int CANCEL_REACH = 2;

  typedef int coef_set_t [BANDS][MAX_COEFS];
  typedef logic [39:0] history_t [BANDS][3];
  typedef logic [39:0] buffer_t [BANDS][64];

  // Filter size, taken from the ID register by the testbench
  int taps = 6;

  // Host settings
  bit update_en;
  int deskew [BANDS];
  int avg_shift;
  int bin_start [2];
  int bin_step [2];
  int base [BANDS][MAX_COEFS];
  bit restart_req;

  // Engine state
  int seq;
  bit weights_valid;
  bit busy;
  bit loading;
  int run_length;
  int work_start [2];
  int work_step [2];
  int work_shift;
  bit work_restart;
  bit weights_valid_before;

  // Timing: the edge at which the snapshot ended or the load acted, the edge of the model's last change, an
  // edge that is a frame boundary (-1 while unknown), and whether a host access to a macro delayed the engine
  longint access_edge;
  longint start_edge;
  longint event_edge;
  longint frame_edge;
  bit engine_delayed;
  int update_cycles;
  bit update_cycles_known;

  // Memories; where the contents can be one of two values, the second is in *_alt
  logic [31:0] basis [256];
  bit basis_known [256];
  longint noise [64];
  longint noise_alt [64];
  bit noise_known [64];
  bit noise_known_before [64];
  int weight_mem [32];
  int weight_alt [32];
  int weight_before [32];
  bit weight_known [32];
  bit weight_known_before [32];
  buffer_t snap;
  bit snap_known [BANDS][64];

  // Coefficient sets
  coef_set_t active;
  coef_set_t shadow;
  coef_set_t shadow_alt;

  function automatic int unique_coefs();
    return (taps + 1) / 2;
  endfunction

  function automatic int sign_extend(longint value, int bits);
    longint m;
    m = 64'sd1 <<< (bits - 1);
    return int'(((value & ((m <<< 1) - 1)) ^ m) - m);
  endfunction

  function automatic int sample(logic [39:0] word, int i);
    return sign_extend(longint'(word[10*i +: 10]), 10);
  endfunction

  // Cosine table entry, rounded to nearest with ties away from zero
  function automatic int cos_q14(int p);
    real v;
    v = 16384.0 * $cos(2.0 * 3.14159265358979323846 * real'(p & 255) / 256.0);
    if (v >= 0.0)
      return $rtoi($floor(v + 0.5));
    return -$rtoi($floor(-v + 0.5));
  endfunction

  // Datapath

  // Sample m of the deskewed stream relative to word t (m = -8 .. 3)
  function automatic int history_sample(history_t z, int b, int m);
    if (m >= 0)
      return sample(z[b][0], m);
    if (m >= -4)
      return sample(z[b][1], m + 4);
    return sample(z[b][2], m + 8);
  endfunction

  function automatic longint band_output(history_t z, coef_set_t c, int b, int n);
    longint y;
    y = 0;
    for (int j = 0; j < taps / 2; j++)
      y += longint'(c[b][j]) * longint'(history_sample(z, b, n - j) + history_sample(z, b, n - taps + 1 + j));
    if (taps % 2 == 1)
      y += longint'(c[b][(taps - 1) / 2]) * longint'(history_sample(z, b, n - (taps - 1) / 2));
    return y;
  endfunction

  function automatic int round_output(longint s);
    longint r;
    if (s >= 0)
      r = (s + 64) >>> 7;
    else
      r = -((-s + 64) >>> 7);
    if (r > 8191)
      r = 8191;
    if (r < -8192)
      r = -8192;
    return int'(r);
  endfunction

  // Output word t from deskewed words t, t-1 and t-2 of every band
  function automatic logic [55:0] output_word(history_t z, coef_set_t c);
    logic [55:0] word;
    longint s;
    int r;
    for (int n = 0; n < 4; n++) begin
      s = 0;
      for (int b = 0; b < BANDS; b++)
        s += band_output(z, c, b, n);
      r = round_output(s);
      word[14*n +: 14] = r[13:0];
    end
    return word;
  endfunction

  // Correlator

  function automatic longint bin_power(int band, int f);
    int cosine [256];
    longint a, sum_i, sum_q, power_i, power_q, power;
    int p;
    for (int k = 0; k < 256; k++)
      cosine[k] = cos_q14(k);
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < 256; n++) begin
      a = (longint'(sample(snap[band][n / 4], n % 4)) * longint'((16384 - cosine[n]) >>> 1)) >>> 8;
      p = (f * n) % 256;
      sum_i += a * longint'(cosine[p]);
      sum_q += a * longint'(cosine[(p - 64 + 256) % 256]);
    end
    power_i = sum_i >>> 14;
    power_q = sum_q >>> 14;
    power = (power_i * power_i + power_q * power_q) >>> 4;
    return power > P_MAX ? P_MAX : power;
  endfunction

  function automatic longint average(longint previous, longint power, int shift, bit restart);
    if (restart || shift == 0)
      return power;
    return previous + ((power - previous + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic int blend_weight(longint na, longint nb);
    longint q;
    if (na + nb == 0)
      return 'h8000;
    q = (nb <<< 16) / (na + nb);
    return q > 'hFFFF ? 'hFFFF : int'(q);
  endfunction

  // Coefficient synthesizer

  function automatic int entry_a(int r, int j, int i);
    return sign_extend(longint'(basis[r * 128 + j * 16 + i][15:0]), 16);
  endfunction

  function automatic int entry_b(int r, int j, int i);
    return sign_extend(longint'(basis[r * 128 + j * 16 + i][31:16]), 16);
  endfunction

  function automatic int synth_weight(int r, int i);
    return weights_valid ? (weight_mem[r * 16 + i] & 'hFFFF) : 'h8000;
  endfunction

  function automatic int coefficient(int b, int j);
    longint s, q, rem;
    s = longint'(base[b][j]) <<< 20;
    for (int i = 0; i < BINS; i++) begin
      if (b == 0)
        s += longint'(synth_weight(0, i)) * longint'(entry_a(0, j, i));
      if (b == 1) begin
        s += longint'(65536 - synth_weight(0, i)) * longint'(entry_b(0, j, i));
        s += longint'(synth_weight(1, i)) * longint'(entry_a(1, j, i));
      end
      if (b == 2)
        s += longint'(65536 - synth_weight(1, i)) * longint'(entry_b(1, j, i));
    end
    q = s >>> 20;
    rem = s & ((64'sd1 <<< 20) - 1);
    if (rem > (64'sd1 <<< 19) || (rem == (64'sd1 <<< 19) && q[0]))
      q += 1;
    if (q > 2047)
      q = 2047;
    if (q < -2048)
      q = -2048;
    return int'(q);
  endfunction

  // True when every basis word that the synthesizer reads is known
  function automatic bit basis_ready();
    for (int r = 0; r < 2; r++)
      for (int j = 0; j < unique_coefs(); j++)
        for (int i = 0; i < BINS; i++)
          if (!basis_known[r * 128 + j * 16 + i])
            return 0;
    return 1;
  endfunction

  function automatic void synthesize();
    shadow_alt = shadow;
    for (int b = 0; b < BANDS; b++)
      for (int j = 0; j < MAX_COEFS; j++)
        shadow[b][j] = j < unique_coefs() ? coefficient(b, j) : 0;
  endfunction

  // Control

  function automatic void reset_core();
    abandon_update();
    update_en = 0;
    for (int b = 0; b < BANDS; b++) begin
      deskew[b] = 0;
      for (int j = 0; j < MAX_COEFS; j++) begin
        base[b][j] = 0;
        active[b][j] = 0;
        shadow[b][j] = 0;
      end
    end
    shadow_alt = shadow;
    avg_shift = 4;
    bin_start = '{0, 0};
    bin_step = '{0, 0};
    restart_req = 1;
    seq = 0;
    weights_valid = 0;
    busy = 0;
    loading = 0;
    run_length = 0;
    work_restart = 0;
    update_cycles = 0;
    update_cycles_known = 1;
    frame_edge = -1;
    event_edge = -1;
    engine_delayed = 0;
  endfunction

  // Power-up state: memories unknown
  function automatic void power_up();
    for (int k = 0; k < 256; k++)
      basis_known[k] = 0;
    for (int k = 0; k < 64; k++)
      noise_known[k] = 0;
    for (int k = 0; k < 32; k++)
      weight_known[k] = 0;
    for (int b = 0; b < BANDS; b++)
      for (int k = 0; k < 64; k++)
        snap_known[b][k] = 0;
    access_edge = -1;
    reset_core();
  endfunction

  // Update stopped at an unknown step: a word that held no known value before may now hold either
  function automatic void abandon_update();
    if (busy && !loading) begin
      for (int k = 0; k < 64; k++)
        noise_known[k] = noise_known[k] && noise_known_before[k];
      for (int k = 0; k < 32; k++)
        weight_known[k] = weight_known[k] && weight_known_before[k];
    end
  endfunction

  // Edges from the start of an update or load to the edge that sets its swap pending
  function automatic int pending_offset();
    return (loading ? 0 : WEIGHTS_VALID_SET) + SYNTH_FIXED + SYNTH_PER_COEF * unique_coefs();
  endfunction

  function automatic bit timing_known();
    return frame_edge >= 0 && !engine_delayed;
  endfunction

  // First frame boundary after the given edge
  function automatic longint boundary_after(longint at_edge);
    return at_edge + 1 + ((frame_edge - at_edge - 1) % 256 + 256) % 256;
  endfunction

  // Swap edge of the running update or load: the first frame boundary after the edge that sets it pending
  function automatic longint swap_edge();
    return boundary_after(start_edge + pending_offset());
  endfunction

  // A host access to a macro stalls the engine, so the engine's edges are no longer known
  function automatic void macro_access(longint at_edge);
    if (busy && at_edge > start_edge)
      engine_delayed = 1;
  endfunction

  // Cancel by a write that clears the update enable, acting at the given edge
  function automatic void cancel(longint at_edge);
    longint offset;
    if (!busy)
      return;
    if (engine_delayed)
      $fatal(1, "model: clear at edge %0d after a host access to a macro delayed the engine", at_edge);
    offset = at_edge - start_edge;
    if (offset >= pending_offset()) begin
      if (!timing_known())
        $fatal(1, "model: clear at edge %0d while the frame phase is unknown", at_edge);

      // at the swap edge or later the clear comes too late, and the update or load completes
      if (at_edge >= swap_edge())
        return;
      shadow_alt = shadow;
    end else if (!loading && offset <= WEIGHTS_VALID_SET)
      shadow = shadow_alt;
    event_edge = at_edge;
    if (!loading) begin
      if (offset >= CORRELATOR_DONE) begin
        noise_alt = noise;
        for (int k = 0; k < 64; k++)
          noise_known[k] = 1;
      end else
        for (int k = 0; k < 64; k++)
          noise_known[k] = noise_known[k] && noise_known_before[k];

      // bins whose weight write comes later keep their earlier word
      for (int k = 0; k < 32; k++)
        if (offset + CANCEL_REACH >= WEIGHT_FIRST_WRITE + k * WEIGHT_WRITE_STEP) begin
          weight_alt[k] = weight_mem[k];
          weight_known[k] = 1;
        end else begin
          weight_mem[k] = weight_before[k];
          weight_alt[k] = weight_before[k];
          weight_known[k] = weight_known_before[k];
        end
      if (offset < WEIGHTS_VALID_SET)
        weights_valid = weights_valid_before;
      if (work_restart)
        restart_req = 1;
    end
    busy = 0;
    loading = 0;
  endfunction

  // STATUS as a read that takes its value at the given edge sees it, if the model can tell
  function automatic logic [31:0] status_at(longint at_edge, output bit known);
    bit busy_now, pending_now, valid_now;
    known = at_edge >= 0 && at_edge > event_edge + 2;
    busy_now = busy;
    pending_now = 0;
    valid_now = weights_valid;
    if (busy) begin
      if (!loading && at_edge <= start_edge + WEIGHTS_VALID_SET)
        valid_now = weights_valid_before;
      if (!loading && engine_delayed && weights_valid != weights_valid_before)
        known = 0;
      if (at_edge > start_edge + pending_offset()) begin
        if (!timing_known())
          known = 0;
        else begin
          pending_now = at_edge <= swap_edge();
          busy_now = at_edge <= swap_edge() + 1;
        end
      end
    end
    return {16'd0, seq[7:0], 4'd0, restart_req, valid_now, pending_now, busy_now};
  endfunction

  // Returns 1 when the write starts a load
  function automatic bit write_register(int addr, logic [31:0] data);
    bit start_load;
    start_load = 0;
    case (addr)
      'h001: begin
        start_load = data[1] && !data[0] && !update_en && !busy;
        if (update_en && !data[0])
          cancel(access_edge);
        update_en = data[0];
      end
      'h004: begin
        deskew[0] = int'(data[2:0]);
        deskew[1] = int'(data[6:4]);
        deskew[2] = int'(data[10:8]);
      end
      'h005: avg_shift = data[3:0] > 8 ? 8 : int'(data[3:0]);
      'h006, 'h007: begin
        bin_start[addr - 'h006] = int'(data[7:0]);
        bin_step[addr - 'h006] = int'(data[15:8]);
        restart_req = 1;
      end
      default: begin
        if (addr >= 'h010 && addr < 'h01C && (addr & 3) < unique_coefs())
          base[(addr - 'h010) / 4][addr & 3] = sign_extend(longint'(data[11:0]), 12);
        if (addr >= 'h100 && addr < 'h200) begin
          basis[addr - 'h100] = data;
          basis_known[addr - 'h100] = 1;
        end
      end
    endcase
    if (start_load) begin
      busy = 1;
      loading = 1;
      start_edge = access_edge;
      event_edge = access_edge;
      engine_delayed = 0;
      synthesize();
    end
    return start_load;
  endfunction

  // Expected read data; known = 0 where the model cannot tell, alt is the other allowed value
  function automatic void read_register(int addr, output logic [31:0] value, output logic [31:0] alt,
                                        output bit known);
    int o;
    value = 0;
    known = 1;
    if (addr == 'h000)
      value = 32'hC0BA0100 | taps;
    else if (addr == 'h001)
      value = {31'd0, update_en};
    else if (addr == 'h002)
      value = status_at(access_edge, known);
    else if (addr == 'h003) begin
      value = update_cycles;
      known = update_cycles_known;
    end
    else if (addr == 'h004)
      value = {21'd0, deskew[2][2:0], 1'b0, deskew[1][2:0], 1'b0, deskew[0][2:0]};
    else if (addr == 'h005)
      value = avg_shift;
    else if (addr == 'h006 || addr == 'h007)
      value = {bin_step[addr - 'h006][7:0], bin_start[addr - 'h006][7:0]};
    else if (addr >= 'h010 && addr < 'h03C) begin
      if ((addr & 3) < unique_coefs() && ((addr >> 2) & 3) != 3) begin
        if (addr < 'h020)
          value = base[(addr - 'h010) >> 2][addr & 3] & 'hFFF;
        else if (addr < 'h030)
          value = active[(addr - 'h020) >> 2][addr & 3] & 'hFFF;
        else begin
          value = shadow[(addr - 'h030) >> 2][addr & 3] & 'hFFF;
          alt = shadow_alt[(addr - 'h030) >> 2][addr & 3] & 'hFFF;
          return;
        end
      end
    end
    else if (addr >= 'h100 && addr < 'h200) begin
      value = basis[addr - 'h100];
      known = basis_known[addr - 'h100];
    end
    else if (addr >= 'h200 && addr < 'h240) begin
      value = 32'(noise[addr - 'h200]);
      alt = 32'(noise_alt[addr - 'h200]);
      known = noise_known[addr - 'h200];
      return;
    end
    else if (addr >= 'h240 && addr < 'h280) begin
      known = addr < 'h260 && weight_known[addr - 'h240];
      if (known) begin
        value = weight_mem[addr - 'h240];
        alt = weight_alt[addr - 'h240];
        return;
      end
    end
    else if (addr >= 'h400 && addr < 'h580) begin
      o = addr - 'h400;
      known = snap_known[o >> 7][(o >> 1) & 63];
      value = o[0] ? {24'd0, snap[o >> 7][(o >> 1) & 63][39:32]} : snap[o >> 7][(o >> 1) & 63][31:0];
    end
    alt = value;
  endfunction

  // Capture: one port cycle; returns 1 at the snapshot end
  function automatic bit capture_cycle(bit quiet, logic [2:0] valid, logic [39:0] data [BANDS]);
    if (!(update_en && !busy)) begin
      run_length = 0;
      return 0;
    end
    if (!(quiet && valid == 3'b111)) begin
      run_length = 0;
      return 0;
    end
    for (int b = 0; b < BANDS; b++) begin
      snap[b][run_length] = data[b];
      snap_known[b][run_length] = 1;
    end
    run_length++;
    if (run_length < 64)
      return 0;
    run_length = 0;
    return 1;
  endfunction

  // Whole update from the snapshot end at the given edge; the old memory words stay in *_alt until the
  // update completes
  function automatic void snapshot_end(longint at_edge);
    int address;
    longint power;
    busy = 1;
    loading = 0;
    start_edge = at_edge;
    event_edge = at_edge;
    engine_delayed = 0;
    weight_before = weight_mem;
    seq = (seq + 1) & 255;
    noise_known_before = noise_known;
    weight_known_before = weight_known;
    weights_valid_before = weights_valid;
    work_start = bin_start;
    work_step = bin_step;
    work_shift = avg_shift;
    work_restart = restart_req;
    restart_req = 0;

    // Correlator and average
    for (int r = 0; r < 2; r++)
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < BINS; i++) begin
          address = r * 32 + side * 16 + i;
          power = bin_power(r + side, (work_start[r] + i * work_step[r]) % 256);
          noise_alt[address] = noise[address];
          if (!(work_restart || work_shift == 0) && !noise_known[address])
            $fatal(1, "model: average of bin %0d used before it is known", address);
          noise[address] = average(noise[address], power, work_shift, work_restart);
          if (!noise_known[address])
            noise_alt[address] = noise[address];
          noise_known[address] = 1;
        end

    // Weights
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < BINS; i++) begin
        address = r * 16 + i;
        weight_alt[address] = weight_known[address] ? weight_mem[address] : -1;
        weight_mem[address] = ((seq & 31) << 16) | blend_weight(noise[r * 32 + i], noise[r * 32 + 16 + i]);
        weight_known[address] = 1;
      end
    weights_valid = 1;

    synthesize();
  endfunction

  // Update or load complete: the swap has happened by the given edge
  function automatic void complete(longint at_edge);
    if (busy && !loading) begin
      update_cycles_known = timing_known();
      if (update_cycles_known)
        update_cycles = int'(swap_edge() - start_edge - 1);
    end
    event_edge = at_edge;
    busy = 0;
    loading = 0;
    active = shadow;
    shadow_alt = shadow;
    noise_alt = noise;
    weight_alt = weight_mem;
  endfunction

endpackage
