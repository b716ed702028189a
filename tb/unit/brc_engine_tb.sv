// Update engine unit testbench

`timescale 1ns/1ps

module brc_engine_tb;

  localparam int UPDATES = 24;
  localparam int CYCLE_LIMIT = 20000;

  // clocks and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic ana_clk;
  logic wgt_clk;
  logic syn_clk;
  logic ana_en;
  logic wgt_en;
  logic syn_en;

  always #5 clk = ~clk;

  // port stimulus
  logic        quiet = 1'b0;
  logic [2:0]  port_valid = 3'b000;
  logic [39:0] port_data [3];
  logic [2:0]  deskew [3];

  // settings and control, driven as the register bank would
  logic        update_en = 1'b0;
  logic        update_en_clear = 1'b0;
  logic        load_cmd = 1'b0;
  logic        bins_written = 1'b0;
  logic [7:0]  start0 = 8'd0;
  logic [7:0]  step0 = 8'd0;
  logic [7:0]  start1 = 8'd0;
  logic [7:0]  step1 = 8'd0;
  logic [3:0]  avg_shift = 4'd4;

  // host reads
  logic        host_noise_en = 1'b0;
  logic [5:0]  host_noise_addr = 6'd0;
  logic        host_weight_en = 1'b0;
  logic [5:0]  host_weight_addr = 6'd0;
  logic [2:0]  host_snap_re = 3'b000;
  logic [5:0]  host_snap_addr = 6'd0;
  logic        host_ana_hold;
  logic        host_wgt_hold;
  logic [2:0]  ana_hold_count = 3'd0;
  logic [2:0]  wgt_hold_count = 3'd0;

  // band input stage, written from the specification
  logic [2:0]  in_valid;
  logic [39:0] in_word [3];
  logic [39:0] history [3][8];
  logic [39:0] dsk_word [3];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      in_valid[b] <= port_valid[b];
      in_word[b] <= port_valid[b] ? port_data[b] : 40'd0;
      history[b][0] <= in_word[b];
      for (int d = 1; d < 8; d++) begin
        history[b][d] <= history[b][d-1];
      end
      dsk_word[b] <= deskew[b] == 3'd0 ? in_word[b] : history[b][deskew[b] - 3'd1];
    end
  end

  // engine signals
  logic        armed;
  logic        snap_end;
  logic        capture_active;
  logic [2:0]  snap_we;
  logic [5:0]  snap_waddr [3];
  logic [39:0] snap_wdata [3];
  logic [2:0]  snap_re;
  logic [5:0]  snap_raddr;
  logic [2:0]  snap_stall;
  logic [63:0] snap_rdata [3];
  logic [7:0]  work_start0;
  logic [7:0]  work_step0;
  logic [7:0]  work_start1;
  logic [7:0]  work_step1;
  logic [3:0]  work_shift;
  logic        work_restart;
  logic        restart_req;
  logic        busy;
  logic [7:0]  seq;
  logic [15:0] update_cycles;
  logic        weights_valid;
  logic        corr_start;
  logic        wgt_start;
  logic        syn_start;
  logic        sel_weight;
  logic        sel_synth;
  logic        swap_request;
  logic        swap_cancel;
  logic        cancel;
  logic        ana_hold;
  logic        wgt_hold;
  logic        syn_hold;
  logic        corr_busy;
  logic        wgt_busy;
  logic        syn_busy;
  logic        corr_noise_en;
  logic        corr_noise_we;
  logic [5:0]  corr_noise_addr;
  logic [27:0] corr_noise_wdata;
  logic        wu_noise_en;
  logic [5:0]  wu_noise_addr;
  logic        noise_stall;
  logic [27:0] noise_rdata;
  logic        wu_weight_en;
  logic        wu_weight_we;
  logic [5:0]  wu_weight_addr;
  logic [20:0] wu_weight_wdata;
  logic        weight_stall;
  logic [20:0] weight_rdata;
  logic        syn_weight_en;
  logic [5:0]  syn_weight_addr;
  logic        swap_pending;
  logic        swap_due;
  logic        swap_done;

  // clock gates, enables as the top forms them
  assign ana_en = rst | capture_active | corr_start | corr_busy | ana_hold | host_ana_hold;
  assign wgt_en = rst | wgt_start | wgt_busy | wgt_hold | host_wgt_hold;
  assign syn_en = rst | syn_start | syn_busy | syn_hold;

  brc_clock_gate u_gate_ana (.clk(clk), .enable(ana_en), .test_enable(1'b0), .gated_clk(ana_clk));
  brc_clock_gate u_gate_wgt (.clk(clk), .enable(wgt_en), .test_enable(1'b0), .gated_clk(wgt_clk));
  brc_clock_gate u_gate_syn (.clk(clk), .enable(syn_en), .test_enable(1'b0), .gated_clk(syn_clk));

  brc_capture u_capture (
    .clk            (clk),
    .rst            (rst),
    .quiet          (quiet),
    .in_valid       (in_valid),
    .dsk_word0      (dsk_word[0]),
    .dsk_word1      (dsk_word[1]),
    .dsk_word2      (dsk_word[2]),
    .deskew0        (deskew[0]),
    .deskew1        (deskew[1]),
    .deskew2        (deskew[2]),
    .armed          (armed),
    .snap_end       (snap_end),
    .capture_active (capture_active),
    .snap_we        (snap_we),
    .snap_waddr0    (snap_waddr[0]),
    .snap_waddr1    (snap_waddr[1]),
    .snap_waddr2    (snap_waddr[2]),
    .snap_wdata0    (snap_wdata[0]),
    .snap_wdata1    (snap_wdata[1]),
    .snap_wdata2    (snap_wdata[2])
  );

  brc_snap_ram u_snap0 (
    .clk (ana_clk), .we (snap_we[0]), .waddr (snap_waddr[0]), .wdata (snap_wdata[0]),
    .eng_re (snap_re[0]), .eng_raddr (snap_raddr), .host_re (host_snap_re[0]), .host_raddr (host_snap_addr),
    .stall (snap_stall[0]), .rdata (snap_rdata[0])
  );

  brc_snap_ram u_snap1 (
    .clk (ana_clk), .we (snap_we[1]), .waddr (snap_waddr[1]), .wdata (snap_wdata[1]),
    .eng_re (snap_re[1]), .eng_raddr (snap_raddr), .host_re (host_snap_re[1]), .host_raddr (host_snap_addr),
    .stall (snap_stall[1]), .rdata (snap_rdata[1])
  );

  brc_snap_ram u_snap2 (
    .clk (ana_clk), .we (snap_we[2]), .waddr (snap_waddr[2]), .wdata (snap_wdata[2]),
    .eng_re (snap_re[2]), .eng_raddr (snap_raddr), .host_re (host_snap_re[2]), .host_raddr (host_snap_addr),
    .stall (snap_stall[2]), .rdata (snap_rdata[2])
  );

  brc_correlator u_correlator (
    .clk         (ana_clk),
    .rst         (rst),
    .start       (corr_start),
    .cancel      (cancel),
    .start0      (work_start0),
    .step0       (work_step0),
    .start1      (work_start1),
    .step1       (work_step1),
    .shift       (work_shift),
    .restart     (work_restart),
    .snap_re     (snap_re),
    .snap_raddr  (snap_raddr),
    .snap_stall  (snap_stall),
    .snap_rdata0 (snap_rdata[0]),
    .snap_rdata1 (snap_rdata[1]),
    .snap_rdata2 (snap_rdata[2]),
    .noise_en    (corr_noise_en),
    .noise_we    (corr_noise_we),
    .noise_addr  (corr_noise_addr),
    .noise_wdata (corr_noise_wdata),
    .noise_stall (noise_stall),
    .noise_rdata (noise_rdata),
    .busy        (corr_busy)
  );

  brc_noise_ram u_noise_ram (
    .clk        (ana_clk),
    .eng_en     (sel_weight ? wu_noise_en : corr_noise_en),
    .eng_we     (sel_weight ? 1'b0 : corr_noise_we),
    .eng_addr   (sel_weight ? wu_noise_addr : corr_noise_addr),
    .eng_wdata  (corr_noise_wdata),
    .host_en    (host_noise_en),
    .host_we    (1'b0),
    .host_addr  (host_noise_addr),
    .host_wdata (28'd0),
    .stall      (noise_stall),
    .rdata      (noise_rdata)
  );

  brc_weight_unit u_weight_unit (
    .clk          (wgt_clk),
    .rst          (rst),
    .start        (wgt_start),
    .cancel       (cancel),
    .tag          (seq[4:0]),
    .noise_en     (wu_noise_en),
    .noise_addr   (wu_noise_addr),
    .noise_stall  (noise_stall),
    .noise_rdata  (noise_rdata),
    .weight_en    (wu_weight_en),
    .weight_we    (wu_weight_we),
    .weight_addr  (wu_weight_addr),
    .weight_wdata (wu_weight_wdata),
    .weight_stall (weight_stall),
    .busy         (wgt_busy)
  );

  brc_weight_ram u_weight_ram (
    .clk        (wgt_clk),
    .eng_en     (sel_synth ? syn_weight_en : wu_weight_en),
    .eng_we     (sel_synth ? 1'b0 : wu_weight_we),
    .eng_addr   (sel_synth ? syn_weight_addr : wu_weight_addr),
    .eng_wdata  (wu_weight_wdata),
    .host_en    (host_weight_en),
    .host_we    (1'b0),
    .host_addr  (host_weight_addr),
    .host_wdata (21'd0),
    .stall      (weight_stall),
    .rdata      (weight_rdata)
  );

  brc_update_seq u_update_seq (
    .clk             (clk),
    .rst             (rst),
    .update_en       (update_en),
    .update_en_clear (update_en_clear),
    .load_cmd        (load_cmd),
    .start0          (start0),
    .step0           (step0),
    .start1          (start1),
    .step1           (step1),
    .avg_shift       (avg_shift),
    .bins_written    (bins_written),
    .snap_end        (snap_end),
    .capture_active  (capture_active),
    .corr_busy       (corr_busy),
    .wgt_busy        (wgt_busy),
    .syn_busy        (syn_busy),
    .swap_due        (swap_due),
    .swap_done       (swap_done),
    .armed           (armed),
    .work_start0     (work_start0),
    .work_step0      (work_step0),
    .work_start1     (work_start1),
    .work_step1      (work_step1),
    .work_shift      (work_shift),
    .work_restart    (work_restart),
    .restart_req     (restart_req),
    .busy            (busy),
    .seq             (seq),
    .update_cycles   (update_cycles),
    .weights_valid   (weights_valid),
    .corr_start      (corr_start),
    .wgt_start       (wgt_start),
    .syn_start       (syn_start),
    .sel_weight      (sel_weight),
    .sel_synth       (sel_synth),
    .swap_request    (swap_request),
    .swap_cancel     (swap_cancel),
    .cancel          (cancel),
    .ana_hold        (ana_hold),
    .wgt_hold        (wgt_hold),
    .syn_hold        (syn_hold)
  );

  // stub synthesizer: reads all 32 weights through the weight memory
  logic [5:0]  syn_issue;
  logic [5:0]  syn_received;
  logic [2:0]  syn_pipe;
  logic [5:0]  syn_pipe_addr [3];
  logic [20:0] syn_weights [32];
  logic        syn_reads_done;

  assign syn_weight_en = syn_busy & (syn_issue < 6'd32);
  assign syn_weight_addr = syn_issue;

  always_ff @(posedge syn_clk) begin
    if (rst | cancel) begin
      syn_busy <= 1'b0;
      syn_issue <= 6'd0;
      syn_received <= 6'd0;
      syn_pipe <= 3'b000;
    end else begin
      if (syn_start) begin
        syn_busy <= 1'b1;
        syn_issue <= 6'd0;
        syn_received <= 6'd0;
      end else if (syn_busy & (syn_received == 6'd32) & (syn_pipe == 3'b000)) begin
        syn_busy <= 1'b0;
      end
      if (syn_weight_en & ~weight_stall) begin
        syn_issue <= syn_issue + 6'd1;
      end
      syn_pipe <= {syn_pipe[1:0], syn_weight_en & ~weight_stall};
      syn_pipe_addr[0] <= syn_issue;
      syn_pipe_addr[1] <= syn_pipe_addr[0];
      syn_pipe_addr[2] <= syn_pipe_addr[1];
      if (syn_pipe[2]) begin
        syn_weights[syn_pipe_addr[2][4:0]] <= weight_rdata;
        syn_received <= syn_received + 6'd1;
      end
    end
  end

  // stub coefficient bank: frame counter, pending swap, swap_due, swap_done
  logic [7:0] frame_count = 8'd0;

  assign swap_due = swap_pending & (frame_count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 8'd0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      frame_count <= frame_count + 8'd1;
      swap_done <= 1'b0;
      if ((frame_count == 8'd255) & swap_pending) begin
        swap_pending <= 1'b0;
        swap_done <= 1'b1;
      end else if (swap_cancel) begin
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // host holds: the request cycle and the two edges after it
  assign host_ana_hold = (ana_hold_count != 3'd0) | host_noise_en | (|host_snap_re);
  assign host_wgt_hold = (wgt_hold_count != 3'd0) | host_weight_en;

  always_ff @(posedge clk) begin
    if (host_noise_en | (|host_snap_re)) begin
      ana_hold_count <= 3'd2;
    end else if (ana_hold_count != 3'd0) begin
      ana_hold_count <= ana_hold_count - 3'd1;
    end
    if (host_weight_en) begin
      wgt_hold_count <= 3'd2;
    end else if (wgt_hold_count != 3'd0) begin
      wgt_hold_count <= wgt_hold_count - 3'd1;
    end
  end

  // reference tables
  int cos_table [256];

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi(value + 0.5);
    end
    return -$rtoi(-value + 0.5);
  endfunction

  // reference state
  longint unsigned cycle = 0;
  int     errors = 0;
  int     checks = 0;
  logic   model_restart;
  logic [7:0] model_seq;
  logic   model_weights_valid;
  logic   exp_quiet_reg;
  logic [2:0] exp_in_valid;
  logic [39:0] exp_in_word [3];
  int     exp_count;
  logic   exp_snap_end;
  logic [39:0] run_words [3][64];
  logic [39:0] snapshot [3][64];
  longint noise_model [64];
  longint noise_expect [64];
  longint weight_model [32];
  longint weight_expect [32];
  int     noise_writes [64];
  int     weight_writes [32];
  logic   update_taken;
  logic   cancelled;
  longint snap_end_cycle;
  int     cycles_seen [$];
  int     snapshots = 0;
  int     cancels = 0;
  int     loads = 0;
  int     host_reads = 0;
  int     stalls = 0;
  int     extremes [4];
  logic   shift_seen [9];
  int     restarts = 0;
  int     saturated = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // sample n of band b's snapshot, signed
  function automatic int sample_of(int b, int n);
    logic [9:0] raw;
    raw = snapshot[b][n / 4][10 * (n % 4) +: 10];
    return int'($signed(raw));
  endfunction

  // bin power, straight from the formulas
  function automatic longint bin_power(int b, int f);
    longint sum_i = 0;
    longint sum_q = 0;
    longint a;
    longint value_i;
    longint value_q;
    longint p;
    for (int n = 0; n < 256; n++) begin
      int window = (16384 - cos_table[n]) >> 1;
      int ph = (f * n) % 256;
      a = (longint'(sample_of(b, n)) * window) >>> 8;
      sum_i += a * cos_table[ph];
      sum_q += a * cos_table[(ph + 192) % 256];
    end
    value_i = sum_i >>> 14;
    value_q = sum_q >>> 14;
    p = (value_i * value_i + value_q * value_q) >> 4;
    if (p > 64'd268435455) begin
      p = 268435455;
    end
    return p;
  endfunction

  // expected averages at snapshot end, from the working copies
  task automatic expect_averages(logic restart, int s, int st0, int sp0, int st1, int sp1);
    for (int bin = 0; bin < 64; bin++) begin
      int r = bin / 32;
      int side = (bin / 16) % 2;
      int i = bin % 16;
      int f = ((r == 0 ? st0 : st1) + i * (r == 0 ? sp0 : sp1)) % 256;
      longint p = bin_power(r + side, f);
      if (p == 268435455) begin
        saturated++;
      end
      if (restart || s == 0) begin
        noise_expect[bin] = p;
      end else begin
        noise_expect[bin] = noise_model[bin] + ((p - noise_model[bin] + (longint'(1) << (s - 1))) >>> s);
      end
      noise_writes[bin] = 0;
    end
  endtask

  task automatic expect_weights();
    for (int k = 0; k < 32; k++) begin
      longint na = noise_model[(k / 16) * 32 + k % 16];
      longint nb = noise_model[(k / 16) * 32 + 16 + k % 16];
      longint w;
      if (na + nb == 0) begin
        w = 32768;
        extremes[2]++;
      end else begin
        w = (nb << 16) / (na + nb);
        if (w > 65535) begin
          w = 65535;
        end
        if (na == 0) begin
          extremes[0]++;
        end
        if (nb == 0) begin
          extremes[1]++;
        end
        if (na == 268435455 && nb == 268435455) begin
          extremes[3]++;
        end
      end
      weight_expect[k] = (longint'(model_seq[4:0]) << 16) | w;
      weight_writes[k] = 0;
    end
  endtask

  // reference checks, every core cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      model_restart <= 1'b1;
      model_seq <= 8'd0;
      model_weights_valid = 1'b0;
      exp_quiet_reg <= 1'b0;
      exp_count <= 0;
      exp_snap_end <= 1'b0;
    end else begin
      logic ok;

      // capture rule at the input register stage
      exp_quiet_reg <= quiet;
      ok = exp_quiet_reg & (&in_valid) & armed & ~exp_snap_end;
      if (ok) begin
        for (int b = 0; b < 3; b++) begin
          run_words[b][exp_count] = in_word[b];
        end
      end
      exp_snap_end <= ok && exp_count == 63;
      exp_count <= ok ? (exp_count + 1) % 64 : 0;
      if (snap_end !== exp_snap_end) begin
        fail($sformatf("snap_end %b, expected %b", snap_end, exp_snap_end));
      end

      // snapshot end: working copies and expected results
      if (exp_snap_end && update_en && !update_en_clear) begin
        snapshots++;
        snapshot = run_words;
        model_seq <= model_seq + 8'd1;
        model_restart <= bins_written;
        if (model_restart) begin
          restarts++;
        end
        shift_seen[avg_shift > 8 ? 8 : avg_shift] = 1'b1;
        expect_averages(model_restart, avg_shift > 8 ? 8 : int'(avg_shift), start0, step0, start1, step1);
        update_taken = model_restart;
        cancelled = 1'b0;
        snap_end_cycle = longint'(cycle);
      end else if (bins_written) begin
        model_restart <= 1'b1;
      end else if (update_en_clear && busy && u_update_seq.is_update && update_taken && !swap_due && !swap_done) begin
        model_restart <= 1'b1;
      end

      // status outputs
      if (restart_req !== model_restart) begin
        fail($sformatf("restart_req %b, expected %b", restart_req, model_restart));
      end
      if (seq !== model_seq) begin
        fail($sformatf("seq %0d, expected %0d", seq, model_seq));
      end

      // update length
      if (swap_done && busy && u_update_seq.is_update) begin
        longint length;
        length = longint'(cycle) - snap_end_cycle;
        cycles_seen.push_back(int'(length));
        if (length >= CYCLE_LIMIT) begin
          fail($sformatf("update took %0d cycles", length));
        end
      end
    end
  end

  // noise memory writes, checked as they reach the macro
  always @(posedge ana_clk) begin
    if (!rst && u_noise_ram.macro_ce && u_noise_ram.macro_we) begin
      int a;
      a = int'(u_noise_ram.macro_addr);
      checks++;
      if (longint'(u_noise_ram.macro_wdata) != noise_expect[a]) begin
        fail($sformatf("noise word %0d written %0d, expected %0d", a, u_noise_ram.macro_wdata, noise_expect[a]));
      end
      noise_writes[a]++;
      noise_model[a] = longint'(u_noise_ram.macro_wdata);
    end
  end

  // weight memory writes
  always @(posedge wgt_clk) begin
    if (!rst && u_weight_ram.macro_ce && u_weight_ram.macro_we) begin
      int a;
      a = int'(u_weight_ram.macro_addr);
      checks++;
      if (a >= 32) begin
        fail($sformatf("weight write to word %0d", a));
      end else begin
        if (longint'(u_weight_ram.macro_wdata) != weight_expect[a]) begin
          fail($sformatf("weight word %0d written %h, expected %h", a, u_weight_ram.macro_wdata, weight_expect[a]));
        end
        weight_writes[a]++;
        weight_model[a] = longint'(u_weight_ram.macro_wdata);
        begin
          logic all_written;
          all_written = 1'b1;
          for (int k = 0; k < 32; k++) begin
            if (weight_writes[k] == 0) begin
              all_written = 1'b0;
            end
          end
          if (all_written) begin
            model_weights_valid = 1'b1;
          end
        end
      end
    end
  end

  // expected weights once the correlator has finished
  always @(posedge clk) begin
    if (!rst && wgt_start) begin
      expect_weights();
    end
  end

  // host read results, three cycles after the request
  logic        host_pending [3][3] = '{default: '{default: 1'b0}};
  logic [5:0]  host_pending_addr [3][3];
  logic [1:0]  host_which [3];
  logic [63:0] host_expect [3][3];

  always @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int d = 2; d > 0; d--) begin
        host_pending[m][d] <= host_pending[m][d-1];
        host_pending_addr[m][d] <= host_pending_addr[m][d-1];
      end
    end
    host_which[2] <= host_which[1];
    host_which[1] <= host_which[0];
    host_pending[0][0] <= host_noise_en;
    host_pending_addr[0][0] <= host_noise_addr;
    host_pending[1][0] <= host_weight_en;
    host_pending_addr[1][0] <= host_weight_addr;
    host_pending[2][0] <= |host_snap_re;
    host_pending_addr[2][0] <= host_snap_addr;
    host_which[0] <= host_snap_re[2] ? 2'd2 : host_snap_re[1] ? 2'd1 : 2'd0;
  end

  // contents at the macro edge, then the read register two edges later
  always @(negedge clk) begin
    if (host_pending[0][0]) begin
      host_expect[0][1] <= 64'(u_noise_ram.u_macro.mem[host_pending_addr[0][0]]);
    end
    if (host_pending[1][0]) begin
      host_expect[1][1] <= 64'(u_weight_ram.u_macro.mem[host_pending_addr[1][0]]);
    end
    if (host_pending[2][0]) begin
      case (host_which[0])
        2'd1: host_expect[2][1] <= u_snap1.u_macro.mem[host_pending_addr[2][0]];
        2'd2: host_expect[2][1] <= u_snap2.u_macro.mem[host_pending_addr[2][0]];
        default: host_expect[2][1] <= u_snap0.u_macro.mem[host_pending_addr[2][0]];
      endcase
    end
    for (int m = 0; m < 3; m++) begin
      host_expect[m][2] <= host_expect[m][1];
    end
    if (host_pending[0][2]) begin
      checks++;
      if (64'(noise_rdata) != host_expect[0][2]) begin
        fail($sformatf("host noise read %0d gave %h, expected %h", host_pending_addr[0][2], noise_rdata, host_expect[0][2]));
      end
    end
    if (host_pending[1][2]) begin
      checks++;
      if (64'(weight_rdata) != host_expect[1][2]) begin
        fail($sformatf("host weight read %0d gave %h, expected %h", host_pending_addr[1][2], weight_rdata, host_expect[1][2]));
      end
    end
    if (host_pending[2][2]) begin
      checks++;
      if (snap_rdata[host_which[2]] != host_expect[2][2]) begin
        fail($sformatf("host snapshot read %0d gave %h, expected %h", host_pending_addr[2][2], snap_rdata[host_which[2]], host_expect[2][2]));
      end
    end
  end

  // stimulus helpers
  int mode [3];
  int tone [3];
  int amplitude [3];
  int phase_count = 0;

  function automatic logic [39:0] band_word(int b);
    logic [39:0] word;
    for (int j = 0; j < 4; j++) begin
      int value;
      case (mode[b])
        0: value = 0;
        1: value = $urandom_range(2 * amplitude[b], 0) - amplitude[b];
        2: value = round_away(511.0 * $cos(2.0 * 3.14159265358979 * tone[b] * (4 * phase_count + j) / 256.0));
        default: value = $urandom_range(1023, 0) - 512;
      endcase
      word[10 * j +: 10] = 10'(value);
    end
    return word;
  endfunction

  task automatic drive_port(logic q, logic [2:0] v);
    quiet <= q;
    port_valid <= v;
    for (int b = 0; b < 3; b++) begin
      port_data[b] <= band_word(b);
    end
    phase_count++;
  endtask

  // one cycle of random host reads while the engine runs
  task automatic host_traffic(int percent);
    host_noise_en <= 1'b0;
    host_weight_en <= 1'b0;
    host_snap_re <= 3'b000;
    if ($urandom_range(99, 0) < percent) begin
      host_reads++;
      case ($urandom_range(2, 0))
        0: begin
          host_noise_en <= 1'b1;
          host_noise_addr <= 6'($urandom_range(63, 0));
        end
        1: begin
          host_weight_en <= 1'b1;
          host_weight_addr <= 6'($urandom_range(31, 0));
        end
        default: begin
          host_snap_re <= 3'b001 << $urandom_range(2, 0);
          host_snap_addr <= 6'($urandom_range(63, 0));
        end
      endcase
    end
  endtask

  task automatic idle_cycles(int count, int percent);
    repeat (count) begin
      @(negedge clk);
      drive_port(1'b0, 3'b111);
      host_traffic(percent);
      if (noise_stall | weight_stall | (|snap_stall)) begin
        stalls++;
      end
    end
  endtask

  task automatic quiet_window(int length, int break_at, logic [2:0] break_valid);
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      if (k == break_at) begin
        drive_port(1'b1, break_valid);
      end else begin
        drive_port(1'b1, 3'b111);
      end
      host_traffic(0);
    end
    @(negedge clk);
    drive_port(1'b0, 3'b111);
  endtask

  task automatic write_bins();
    @(negedge clk);
    start0 <= 8'($urandom);
    step0 <= 8'($urandom);
    start1 <= 8'($urandom);
    step1 <= 8'($urandom);
    bins_written <= 1'b1;
    @(negedge clk);
    bins_written <= 1'b0;
  endtask

  task automatic set_update_en(logic value);
    @(negedge clk);
    update_en_clear <= update_en & ~value;
    @(negedge clk);
    update_en <= value;
    update_en_clear <= 1'b0;
  endtask

  // full memory comparison after an update
  task automatic compare_memories(logic weights_too);
    for (int a = 0; a < 64; a++) begin
      checks++;
      if (longint'(u_noise_ram.u_macro.mem[a]) != noise_model[a]) begin
        fail($sformatf("noise word %0d holds %0d, model %0d", a, u_noise_ram.u_macro.mem[a], noise_model[a]));
      end
    end
    if (weights_too) begin
      for (int a = 0; a < 32; a++) begin
        checks++;
        if (longint'(u_weight_ram.u_macro.mem[a]) != weight_expect[a]) begin
          fail($sformatf("weight word %0d holds %h, expected %h", a, u_weight_ram.u_macro.mem[a], weight_expect[a]));
        end
        if (syn_weights[a] != u_weight_ram.u_macro.mem[a]) begin
          fail($sformatf("synthesizer read weight %0d as %h", a, syn_weights[a]));
        end
      end
    end
  endtask

  task automatic check_weights_valid();
    checks++;
    if (weights_valid !== model_weights_valid) begin
      fail($sformatf("weights_valid %b, expected %b", weights_valid, model_weights_valid));
    end
  endtask

  task automatic check_writes_once();
    for (int a = 0; a < 64; a++) begin
      if (noise_writes[a] != 1) begin
        fail($sformatf("noise word %0d written %0d times", a, noise_writes[a]));
      end
    end
    for (int a = 0; a < 32; a++) begin
      if (weight_writes[a] != 1) begin
        fail($sformatf("weight word %0d written %0d times", a, weight_writes[a]));
      end
    end
  endtask

  task automatic check_snapshot();
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < 64; k++) begin
        checks++;
        if (u_snap0.u_macro.mem[k] !== 64'(snapshot[0][k]) && b == 0) begin
          fail($sformatf("snapshot 0 word %0d holds %h, expected %h", k, u_snap0.u_macro.mem[k], snapshot[0][k]));
        end
        if (u_snap1.u_macro.mem[k] !== 64'(snapshot[1][k]) && b == 1) begin
          fail($sformatf("snapshot 1 word %0d holds %h, expected %h", k, u_snap1.u_macro.mem[k], snapshot[1][k]));
        end
        if (u_snap2.u_macro.mem[k] !== 64'(snapshot[2][k]) && b == 2) begin
          fail($sformatf("snapshot 2 word %0d holds %h, expected %h", k, u_snap2.u_macro.mem[k], snapshot[2][k]));
        end
      end
    end
  endtask

  // pick band signals for an update
  task automatic choose_signals(int scenario);
    for (int b = 0; b < 3; b++) begin
      mode[b] = $urandom_range(3, 1);
      tone[b] = $urandom_range(255, 0);
      amplitude[b] = $urandom_range(40, 1);
    end
    case (scenario % 6)
      1: mode[0] = 0;
      2: mode[1] = 0;
      3: begin
        mode[0] = 0;
        mode[1] = 0;
      end
      4: begin
        mode[0] = 3;
        mode[1] = 3;
        mode[2] = 3;
      end
      default: begin
      end
    endcase
  endtask

  // wait for the update to finish, with host traffic
  task automatic run_update(int cancel_after);
    int waited = 0;
    while (!busy) begin
      idle_cycles(1, 0);
      waited++;
      if (waited > 100) begin
        fail("update did not start");
        return;
      end
    end
    waited = 0;
    while (busy) begin
      idle_cycles(1, 4);
      waited++;
      if (cancel_after >= 0 && waited == cancel_after) begin
        cancels++;
        set_update_en(1'b0);
        idle_cycles(8, 0);
        if (busy || corr_busy || wgt_busy || syn_busy) begin
          fail("units still busy after cancel");
        end
        if (swap_pending) begin
          fail("swap still pending after cancel");
        end
        check_weights_valid();
        set_update_en(1'b1);
        return;
      end
      if (waited > CYCLE_LIMIT + 100) begin
        fail("update did not finish");
        return;
      end
    end
    idle_cycles(4, 0);
    check_weights_valid();
  endtask

  // Clear the enable so that the sequencer sees it in the cycle at the given offset from the swap_due cycle. At
  // offset 0 or later the swap has taken place and the update completes.
  task automatic run_update_clear_at_swap(int offset);
    int waited = 0;
    int cycles_before;
    logic [15:0] update_cycles_before;
    while (!busy) begin
      idle_cycles(1, 0);
      waited++;
      if (waited > 100) begin
        fail("update did not start");
        return;
      end
    end
    cycles_before = cycles_seen.size();
    update_cycles_before = update_cycles;
    while (!(swap_pending && frame_count == 8'(254 + offset))) begin
      idle_cycles(1, 0);
      if (!busy) begin
        fail("update ended before the swap was due");
        return;
      end
    end
    cancels++;
    set_update_en(1'b0);
    idle_cycles(8, 0);
    checks++;
    if (busy || corr_busy || wgt_busy || syn_busy || swap_pending) begin
      fail($sformatf("engine still busy after the clear at swap offset %0d", offset));
    end
    if (offset >= 0) begin
      if (cycles_seen.size() != cycles_before + 1) begin
        fail($sformatf("no swap with the clear at swap offset %0d", offset));
      end else if (update_cycles != 16'(cycles_seen[$])) begin
        fail($sformatf("UPDATE_CYCLES %0d after the clear at swap offset %0d, expected %0d", update_cycles, offset,
                       cycles_seen[$]));
      end
    end else begin
      if (cycles_seen.size() != cycles_before) begin
        fail($sformatf("swap with the clear at swap offset %0d", offset));
      end
      if (update_cycles != update_cycles_before) begin
        fail($sformatf("UPDATE_CYCLES changed by the clear at swap offset %0d", offset));
      end
    end
    check_weights_valid();
    set_update_en(1'b1);
  endtask

  initial begin
    int scenario;
    logic [2:0] no_valid;
    for (int p = 0; p < 256; p++) begin
      cos_table[p] = round_away(16384.0 * $cos(2.0 * 3.14159265358979 * p / 256.0));
    end
    for (int b = 0; b < 3; b++) begin
      deskew[b] = 3'($urandom_range(7, 0));
      port_data[b] = 40'd0;
    end
    for (int a = 0; a < 64; a++) begin
      noise_model[a] = longint'(u_noise_ram.u_macro.mem[a]);
    end

    $display("reset");
    repeat (12) @(negedge clk);
    rst <= 1'b0;
    idle_cycles(4, 0);
    for (int a = 0; a < 64; a++) begin
      noise_model[a] = longint'(u_noise_ram.u_macro.mem[a]);
    end

    // runs that must not give a snapshot
    $display("no snapshot: quiet with updates disabled, 63 cycles, broken runs");
    choose_signals(0);
    write_bins();
    quiet_window(80, -1, 3'b111);
    set_update_en(1'b1);
    idle_cycles(3, 0);
    quiet_window(63, -1, 3'b111);
    idle_cycles(3, 0);
    no_valid = 3'b101;
    quiet_window(90, 40, no_valid);
    quiet_window(64, 63, 3'b011);
    idle_cycles(20, 0);
    check_weights_valid();
    if (snapshots != 0 || busy) begin
      fail("a snapshot was taken from a short or broken run");
    end

    // exact 64-cycle window
    $display("update 1: 64-cycle window");
    avg_shift <= 4'd0;
    quiet_window(64, -1, 3'b111);
    idle_cycles(2, 0);
    if (snapshots != 1) begin
      fail("no snapshot from a 64-cycle window");
    end
    run_update(-1);
    check_snapshot();
    compare_memories(1'b1);
    check_writes_once();

    for (int u = 0; u < UPDATES; u++) begin
      int cancel_after;
      int window;
      cancel_after = -1;
      scenario = u + 1;
      choose_signals(scenario);
      case (u % 5)
        0: avg_shift <= 4'd0;
        1: avg_shift <= 4'd8;
        2: avg_shift <= 4'd15;
        default: avg_shift <= 4'($urandom_range(7, 1));
      endcase
      if (u % 4 == 3) begin
        write_bins();
      end
      if (u % 7 == 5) begin
        set_update_en(1'b0);
        for (int b = 0; b < 3; b++) begin
          deskew[b] = 3'($urandom_range(7, 0));
        end
        set_update_en(1'b1);
      end
      // a cancelled update gives back the restart it took
      if (u % 6 == 4) begin
        cancel_after = $urandom_range(5000, 5);
        write_bins();
      end
      window = (u % 3 == 0) ? 64 : $urandom_range(200, 64);
      $display("update %0d: window %0d, shift %0d, deskew %0d %0d %0d, modes %0d %0d %0d%s", u + 2, window,
               avg_shift, deskew[0], deskew[1], deskew[2], mode[0], mode[1], mode[2],
               cancel_after >= 0 ? $sformatf(", cancel after %0d", cancel_after) : "");
      quiet_window(window, -1, 3'b111);
      // a bin write in the middle of the update keeps the running settings
      if (u % 5 == 2) begin
        idle_cycles(300, 2);
        write_bins();
      end
      run_update(cancel_after);
      if (cancel_after < 0) begin
        check_snapshot();
        compare_memories(1'b1);
        check_writes_once();
        checks++;
        if (update_cycles != 16'(cycles_seen[$])) begin
          fail($sformatf("UPDATE_CYCLES %0d, expected %0d", update_cycles, cycles_seen[$]));
        end
      end else begin
        compare_memories(1'b0);
      end
    end

    // clears one cycle before the swap is due, with it due and with it done
    for (int offset = -1; offset <= 1; offset++) begin
      $display("update with the enable cleared at swap offset %0d", offset);
      choose_signals(offset + 2);
      write_bins();
      quiet_window(64, -1, 3'b111);
      run_update_clear_at_swap(offset);
      compare_memories(1'b1);
    end

    // load: ignored while enabled, runs the synthesizer and swap when clear
    $display("load command");
    @(negedge clk);
    load_cmd <= 1'b1;
    @(negedge clk);
    load_cmd <= 1'b0;
    idle_cycles(3, 0);
    if (busy) begin
      fail("load taken with updates enabled");
    end
    set_update_en(1'b0);
    @(negedge clk);
    load_cmd <= 1'b1;
    @(negedge clk);
    load_cmd <= 1'b0;
    idle_cycles(2, 0);
    if (!busy) begin
      fail("load not taken");
    end else begin
      loads++;
      run_update(-1);
    end

    $display("updates %0d, cancels %0d, loads %0d, restarts %0d", snapshots, cancels, loads, restarts);
    $display("shift 0 %0d, shift 8 %0d", shift_seen[0], shift_seen[8]);
    $display("bins with Na = 0: %0d, Nb = 0: %0d, both 0: %0d, both full: %0d, saturated powers %0d",
             extremes[0], extremes[1], extremes[2], extremes[3], saturated);
    $display("host reads %0d, cycles with a stall %0d, checks %0d", host_reads, stalls, checks);
    if (cycles_seen.size() > 0) begin
      int low;
      int high;
      low = cycles_seen[0];
      high = cycles_seen[0];
      foreach (cycles_seen[k]) begin
        low = cycles_seen[k] < low ? cycles_seen[k] : low;
        high = cycles_seen[k] > high ? cycles_seen[k] : high;
      end
      $display("update_cycles %0d to %0d over %0d updates", low, high, cycles_seen.size());
    end
    if (!shift_seen[0] || !shift_seen[8] || extremes[0] == 0 || extremes[1] == 0 || extremes[2] == 0 || extremes[3] == 0 || cancels == 0 || restarts < 2) begin
      fail("a required case was not reached");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
