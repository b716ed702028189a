// Correlator and noise memory behind an open analyzer gate

module analyzer_hold (
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic                 cancel,
  input  logic [7:0]           start0,
  input  logic [7:0]           step0,
  input  logic [7:0]           start1,
  input  logic [7:0]           step1,
  input  logic [3:0]           shift,
  input  logic                 restart,
  input  logic [2:0]           snap_stall,
  input  logic [2:0][63:0]     design_snap_rdata,
  input  logic [2:0][63:0]     mutant_snap_rdata,
  input  logic                 noise_host_en,
  input  logic [5:0]           noise_host_addr,
  input  logic                 sel_weight,
  input  logic                 wgt_noise_en,
  input  logic [5:0]           wgt_noise_addr,
  input  logic                 capture_active,
  input  logic                 ana_hold,
  input  logic                 host_ana_hold,
  input  logic [1:0][3:0][16:0] window_high_product,
  input  logic [1:0][3:0][17:0] window_low_product,
  input  logic [1:0][3:0][24:0] cos_high_product,
  input  logic [1:0][3:0][25:0] cos_low_product,
  input  logic [1:0][3:0][24:0] sin_high_product,
  input  logic [1:0][3:0][25:0] sin_low_product,
  input  logic [5:0]           tracked_addr
);

  logic [2:0]  snap_re [2];
  logic [5:0]  snap_raddr [2];
  logic        corr_noise_en [2];
  logic        corr_noise_we [2];
  logic [5:0]  corr_noise_addr [2];
  logic [27:0] corr_noise_wdata [2];
  logic        corr_busy [2];
  logic        noise_eng_en [2];
  logic        noise_eng_we [2];
  logic [5:0]  noise_eng_addr [2];
  logic        noise_stall [2];
  logic [27:0] noise_rdata [2];
  logic        ana_en [2];
  logic        ana_clk [2];
  logic [63:0] design_word;
  logic [63:0] mutant_word;
  logic        host_tracked;
  logic        weight_tracked;
  logic [3:1]  host_before;
  logic [3:1]  weight_before;
  logic [2:1]  request_before;
  logic [2:1]  reset_before;
  logic [2:1]  sel_weight_before;
  logic        open_before;
  logic [5:0]  tracked_addr_before;
  logic        started;

  logic same_control;
  logic same_flush;
  logic same_s1;
  logic same_s2;
  logic same_s3;
  logic same_s4;
  logic same_s5;
  logic same_s6;
  logic same_s7;
  logic same_s8;
  logic same_s9;
  logic same_s10;
  logic same_sums;
  logic same_squares;
  logic same_power;
  logic same_wait;
  logic same_average;
  logic same_difference;
  logic same_correction;
  logic same_new_average;
  logic tracked_bin;

  // The design's gate and the mutant's, whose host hold is stuck at 1. The
  // failure cases drop the busy flag or the host hold from the design's
  // enable.
`ifdef NO_BUSY_HOLD
  assign ana_en[0] = rst | capture_active | ana_hold | host_ana_hold;
`elsif NO_HOST_HOLD
  assign ana_en[0] = rst | capture_active | ana_hold | corr_busy[0];
`else
  assign ana_en[0] = rst | capture_active | ana_hold | corr_busy[0] | host_ana_hold;
`endif
  assign ana_en[1] = 1'b1;

  brc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (ana_en[0]),
    .test_enable (1'b0),
    .gated_clk   (ana_clk[0])
  );

  brc_clock_gate u_gate_mutant (
    .clk         (core_clk),
    .enable      (ana_en[1]),
    .test_enable (1'b0),
    .gated_clk   (ana_clk[1])
  );

  // correlator copies, each taking its products from the harness
  brc_correlator_cut u_design (
    .clk                 (ana_clk[0]),
    .rst                 (rst),
    .start               (start),
    .cancel              (cancel),
    .start0              (start0),
    .step0               (step0),
    .start1              (start1),
    .step1               (step1),
    .shift               (shift),
    .restart             (restart),
    .snap_re             (snap_re[0]),
    .snap_raddr          (snap_raddr[0]),
    .snap_stall          (snap_stall),
    .snap_rdata0         (design_snap_rdata[0]),
    .snap_rdata1         (design_snap_rdata[1]),
    .snap_rdata2         (design_snap_rdata[2]),
    .noise_en            (corr_noise_en[0]),
    .noise_we            (corr_noise_we[0]),
    .noise_addr          (corr_noise_addr[0]),
    .noise_wdata         (corr_noise_wdata[0]),
    .noise_stall         (noise_stall[0]),
    .noise_rdata         (noise_rdata[0]),
    .busy                (corr_busy[0]),
    .window_high_product (window_high_product[0]),
    .window_low_product  (window_low_product[0]),
    .cos_high_product    (cos_high_product[0]),
    .cos_low_product     (cos_low_product[0]),
    .sin_high_product    (sin_high_product[0]),
    .sin_low_product     (sin_low_product[0])
  );

  brc_correlator_cut u_mutant (
    .clk                 (ana_clk[1]),
    .rst                 (rst),
    .start               (start),
    .cancel              (cancel),
    .start0              (start0),
    .step0               (step0),
    .start1              (start1),
    .step1               (step1),
    .shift               (shift),
    .restart             (restart),
    .snap_re             (snap_re[1]),
    .snap_raddr          (snap_raddr[1]),
    .snap_stall          (snap_stall),
    .snap_rdata0         (mutant_snap_rdata[0]),
    .snap_rdata1         (mutant_snap_rdata[1]),
    .snap_rdata2         (mutant_snap_rdata[2]),
    .noise_en            (corr_noise_en[1]),
    .noise_we            (corr_noise_we[1]),
    .noise_addr          (corr_noise_addr[1]),
    .noise_wdata         (corr_noise_wdata[1]),
    .noise_stall         (noise_stall[1]),
    .noise_rdata         (noise_rdata[1]),
    .busy                (corr_busy[1]),
    .window_high_product (window_high_product[1]),
    .window_low_product  (window_low_product[1]),
    .cos_high_product    (cos_high_product[1]),
    .cos_low_product     (cos_low_product[1]),
    .sin_high_product    (sin_high_product[1]),
    .sin_low_product     (sin_low_product[1])
  );

  // noise memory copies, shared with the weight unit as the top shares them
  for (genvar k = 0; k < 2; k++) begin : g_noise
    assign noise_eng_en[k] = sel_weight ? wgt_noise_en : corr_noise_en[k];
    assign noise_eng_we[k] = ~sel_weight & corr_noise_we[k];
    assign noise_eng_addr[k] = sel_weight ? wgt_noise_addr : corr_noise_addr[k];

    brc_noise_ram u_noise_ram (
      .clk        (ana_clk[k]),
      .eng_en     (noise_eng_en[k]),
      .eng_we     (noise_eng_we[k]),
      .eng_addr   (noise_eng_addr[k]),
      .eng_wdata  (corr_noise_wdata[k]),
      .host_en    (noise_host_en),
      .host_we    (1'b0),
      .host_addr  (noise_host_addr),
      .host_wdata ('0),
      .stall      (noise_stall[k]),
      .rdata      (noise_rdata[k])
    );
  end

  // Compare the two correlators register by register. Each group below is
  // the same in both copies whenever its data can still be used.
`define SAME(name) (u_design.name == u_mutant.name)
`define DESIGN g_noise[0].u_noise_ram
`define MUTANT g_noise[1].u_noise_ram

  always_comb begin
    same_control = `SAME(issue_state) && `SAME(busy) && `SAME(issue_bin) && `SAME(issue_word)
      && `SAME(frequency) && `SAME(s1_valid) && `SAME(s2_valid) && `SAME(s3_valid)
      && `SAME(s4_valid) && `SAME(s5_valid) && `SAME(s6_valid) && `SAME(s7_valid)
      && `SAME(s8_valid) && `SAME(s9_valid) && `SAME(s10_valid) && `SAME(sum_pending)
      && `SAME(post_state) && `SAME(post_bin) && `SAME(shift_local);
    same_flush = `SAME(flush_count);
    same_s1 = `SAME(s1_first) && `SAME(s1_last) && `SAME(s1_band) && `SAME(s1_word);
    same_s2 = `SAME(s2_first) && `SAME(s2_last) && `SAME(s2_band);
    same_s3 = `SAME(s3_first) && `SAME(s3_last) && `SAME(s3_band);
    same_s4 = `SAME(s4_first) && `SAME(s4_last);
    same_s5 = `SAME(s5_first) && `SAME(s5_last);
    same_s6 = `SAME(s6_first) && `SAME(s6_last);
    same_s7 = `SAME(s7_first) && `SAME(s7_last);
    same_s8 = `SAME(s8_first) && `SAME(s8_last);
    same_s9 = `SAME(s9_first) && `SAME(s9_last);
    same_s10 = `SAME(s10_first) && `SAME(s10_last);
    for (int j = 0; j < 4; j++) begin
      same_control = same_control && `SAME(phase[j]);
      same_s1 = same_s1 && `SAME(s1_phase[j]);
      same_s2 = same_s2 && `SAME(s2_window[j]) && `SAME(s2_cos_fold[j]) && `SAME(s2_sin_fold[j]);
      same_s3 = same_s3 && `SAME(s3_window[j]) && `SAME(s3_cos_fold[j]) && `SAME(s3_sin_fold[j]);
      same_s4 = same_s4 && `SAME(s4_sample[j]) && `SAME(s4_window[j]) && `SAME(s4_cos_fold[j])
        && `SAME(s4_sin_fold[j]);
      same_s5 = same_s5 && `SAME(s5_window_high[j]) && `SAME(s5_window_low[j])
        && `SAME(s5_cos_fold[j]) && `SAME(s5_sin_fold[j]);
      same_s6 = same_s6 && `SAME(s6_sample[j]) && `SAME(s6_cos_fold[j]) && `SAME(s6_sin_fold[j]);
      same_s7 = same_s7 && `SAME(s7_cos_sample[j]) && `SAME(s7_sin_sample[j]) && `SAME(s7_cos_mag[j])
        && `SAME(s7_sin_mag[j]);
      same_s8 = same_s8 && `SAME(s8_cos_high[j]) && `SAME(s8_cos_low[j]) && `SAME(s8_sin_high[j])
        && `SAME(s8_sin_low[j]);
      same_s9 = same_s9 && `SAME(s9_cos_product[j]) && `SAME(s9_sin_product[j]);
    end
    for (int j = 0; j < 2; j++) begin
      same_s10 = same_s10 && `SAME(s10_cos_pair[j]) && `SAME(s10_sin_pair[j]);
    end
    same_sums = `SAME(sum_i) && `SAME(sum_q);
    same_squares = `SAME(square_i) && `SAME(square_q);
    same_power = `SAME(post_count) && `SAME(multiplier_i) && `SAME(multiplier_q) && `SAME(square_term)
      && `SAME(power_sum) && `SAME(power) && `SAME(round_bias) && `SAME(power_rounded);
    same_wait = `SAME(wait_count);
    same_average = `SAME(average);
    same_difference = `SAME(difference);
    same_correction = `SAME(correction);
    same_new_average = `SAME(new_average);
  end

  assign tracked_bin = u_design.post_bin == tracked_addr;

  // Track noise memory reads of the tracked word per core cycle. The
  // register bank takes a host read's data three cycles later unless a core
  // reset ends the access, and the weight unit takes its read's data three
  // cycles later while the sequencer still selects it.
  assign host_tracked = noise_host_en && noise_host_addr == tracked_addr;
  assign weight_tracked = !noise_host_en && sel_weight && wgt_noise_en && wgt_noise_addr == tracked_addr;

  initial started = 1'b0;
  initial host_before = '0;
  initial weight_before = '0;
  initial request_before = '0;
  initial reset_before = '0;
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    host_before <= {host_before[2:1], host_tracked} & {3{!rst}};
    weight_before <= {weight_before[2:1] & {2{sel_weight}}, weight_tracked} & {3{!rst}};
    request_before <= {request_before[1], noise_host_en || (|snap_stall)};
    reset_before <= {reset_before[1], rst};
    sel_weight_before <= {sel_weight_before[1], sel_weight};
    open_before <= ana_en[0];
    tracked_addr_before <= tracked_addr;
  end

  // hold the tracked address
  always_comb begin
    if (started) begin
      assume (tracked_addr == tracked_addr_before);
    end
  end

  // start both copies from one power-up state and the core reset
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (same_control && same_flush && same_s1 && same_s2 && same_s3 && same_s4 && same_s5);
      assume (same_s6 && same_s7 && same_s8 && same_s9 && same_s10 && same_sums && same_squares);
      assume (same_power && same_wait && same_average && same_difference && same_correction);
      assume (same_new_average);
      assume (u_gate.u_icg.enable_latched == u_gate_mutant.u_icg.enable_latched);
      assume (`DESIGN.macro_ce == `MUTANT.macro_ce);
      assume (`DESIGN.macro_we == `MUTANT.macro_we);
      assume (`DESIGN.macro_addr == `MUTANT.macro_addr);
      assume (`DESIGN.macro_wdata == `MUTANT.macro_wdata);
      assume (`DESIGN.rdata == `MUTANT.rdata);
      assume (`DESIGN.u_macro.tracked_word == `MUTANT.u_macro.tracked_word);
      assume (`DESIGN.u_macro.rd_out == `MUTANT.u_macro.rd_out);
    end
  end

  // The sequencer's hold covers a start, a cancel and the weight unit's
  // turn, which comes only with the correlator idle. The register bank holds
  // the gate for a host read's three edges, as host_stall proves.
  always_comb begin
    if (started) begin
      assume (!start || ana_hold);
      assume (!cancel || ana_hold);
      assume (!sel_weight || ana_hold);
      assume (!sel_weight || (!corr_busy[0] && !start));
      assume (!(noise_host_en || (|snap_stall)) || host_ana_hold);
      assume (!(request_before[1] && !reset_before[1]) || host_ana_hold);
      assume (!(request_before[2] && !reset_before[2] && !reset_before[1]) || host_ana_hold);
    end
  end

  // A snapshot read that the correlator takes gives both copies the same
  // word, as the buffers task proves for a read held by the busy flag.
  always_comb begin
    case (u_design.s3_band)
      2'd1: begin
        design_word = design_snap_rdata[1];
        mutant_word = mutant_snap_rdata[1];
      end
      2'd2: begin
        design_word = design_snap_rdata[2];
        mutant_word = mutant_snap_rdata[2];
      end
      default: begin
        design_word = design_snap_rdata[0];
        mutant_word = mutant_snap_rdata[0];
      end
    endcase
  end

  always_comb begin
    if (started && u_design.s3_valid) begin
      assume (design_word == mutant_word);
    end
  end

  // A product is the same in both copies whenever its operands are.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (`SAME(s4_sample[j]) && `SAME(s4_window[j][14:8])) begin
        assume (window_high_product[0][j] == window_high_product[1][j]);
      end
      if (`SAME(s4_sample[j]) && `SAME(s4_window[j][7:0])) begin
        assume (window_low_product[0][j] == window_low_product[1][j]);
      end
      if (`SAME(s7_cos_sample[j]) && `SAME(s7_cos_mag[j][14:8])) begin
        assume (cos_high_product[0][j] == cos_high_product[1][j]);
      end
      if (`SAME(s7_cos_sample[j]) && `SAME(s7_cos_mag[j][7:0])) begin
        assume (cos_low_product[0][j] == cos_low_product[1][j]);
      end
      if (`SAME(s7_sin_sample[j]) && `SAME(s7_sin_mag[j][14:8])) begin
        assume (sin_high_product[0][j] == sin_high_product[1][j]);
      end
      if (`SAME(s7_sin_sample[j]) && `SAME(s7_sin_mag[j][7:0])) begin
        assume (sin_low_product[0][j] == sin_low_product[1][j]);
      end
    end
  end

  // Both copies drive the same busy flag and snapshot requests, every
  // snapshot read that the correlator takes finds the busy flag on its three
  // edges, and a noise memory read of the tracked word gives its reader the
  // same word.
  always_comb begin
    if (started) begin
      assert (corr_busy[0] == corr_busy[1]);
      assert (snap_re[0] == snap_re[1]);
      assert (snap_raddr[0] == snap_raddr[1]);
      assert (!(u_design.issue_state == 2'd2 || u_design.s1_valid || u_design.s2_valid) || corr_busy[0]);
      assert (!(host_before[3] || weight_before[3]) || noise_rdata[0] == noise_rdata[1]);
    end
  end

  // The failure cases check the outputs alone, so that a counterexample
  // shows an output that differs rather than a helper that gives way first.
`ifndef OUTPUTS_ONLY

  // The register groups agree whenever they can still be read. The power
  // unit's read and write-back are compared for the tracked bin, whose word
  // is the only one kept.
  always_comb begin
    if (started) begin
      assert (same_control);
      assert (u_design.issue_state != 2'd3 || same_flush);
      assert (!u_design.s1_valid || same_s1);
      assert (!u_design.s2_valid || same_s2);
      assert (!u_design.s3_valid || same_s3);
      assert (!u_design.s4_valid || same_s4);
      assert (!u_design.s5_valid || same_s5);
      assert (!u_design.s6_valid || same_s6);
      assert (!u_design.s7_valid || same_s7);
      assert (!u_design.s8_valid || same_s8);
      assert (!u_design.s9_valid || same_s9);
      assert (!u_design.s10_valid || same_s10);
      assert (same_sums);
      assert (u_design.post_state == 4'd0 || same_squares);
      assert (same_power);
      assert (u_design.post_state != 4'd5 || same_wait);
      assert (!(tracked_bin && u_design.post_state >= 4'd6) || same_average);
      assert (!(tracked_bin && u_design.post_state >= 4'd7) || same_difference);
      assert (!(tracked_bin && u_design.post_state >= 4'd8) || same_correction);
      assert (!(tracked_bin && u_design.post_state == 4'd9) || same_new_average);
    end
  end

  // The design's correlator is busy whenever it has work in flight, so its
  // gate passes every edge of a run.
  always_comb begin
    if (started) begin
      assert (u_design.busy == (u_design.issue_state != 2'd0));
      assert (u_design.busy || (u_design.post_state == 4'd0 && !u_design.sum_pending
        && !u_design.s1_valid && !u_design.s2_valid && !u_design.s3_valid && !u_design.s4_valid
        && !u_design.s5_valid && !u_design.s6_valid && !u_design.s7_valid && !u_design.s8_valid
        && !u_design.s9_valid && !u_design.s10_valid));
      assert (u_design.post_state <= 4'd9);
      assert (u_design.post_state != 4'd5 || u_design.wait_count <= 2'd2);
      assert (u_gate_mutant.u_icg.enable_latched);
    end
  end

  // The read trackers follow the requests, holds and resets they count.
  always_comb begin
    if (started) begin
      assert (!host_before[1] || (request_before[1] && !reset_before[1]));
      assert (!host_before[2] || (request_before[2] && !reset_before[2] && !reset_before[1]));
      assert (!weight_before[1] || sel_weight_before[1]);
      assert (!weight_before[2] || sel_weight_before[2]);
    end
  end

  // After an edge of both gates the launch flops agree. The mutant's
  // launch flops are empty while the design's keep an access from before
  // the gate closed, and then the mutant's macro already holds the write
  // that the design's has still to take.
  always_comb begin
    if (started) begin
      assert (!open_before || (`DESIGN.macro_ce == `MUTANT.macro_ce && `DESIGN.macro_we == `MUTANT.macro_we
        && `DESIGN.macro_addr == `MUTANT.macro_addr));
      assert (!`MUTANT.macro_ce || (`DESIGN.macro_ce && `DESIGN.macro_we == `MUTANT.macro_we
        && `DESIGN.macro_addr == `MUTANT.macro_addr
        && (!`MUTANT.macro_we || `MUTANT.macro_addr != tracked_addr || `DESIGN.macro_wdata == `MUTANT.macro_wdata)));
      assert (`MUTANT.u_macro.tracked_word == ((`DESIGN.macro_ce && `DESIGN.macro_we && !`MUTANT.macro_ce
        && `DESIGN.macro_addr == tracked_addr) ? `DESIGN.macro_wdata : `DESIGN.u_macro.tracked_word));
    end
  end

  // A read of the tracked word moves through both wrappers in step.
  always_comb begin
    if (started) begin
      assert (!(host_before[1] || weight_before[1])
        || (`MUTANT.macro_ce && !`MUTANT.macro_we && `MUTANT.macro_addr == tracked_addr));
      assert (!(host_before[2] || weight_before[2]) || `DESIGN.u_macro.rd_out == `MUTANT.u_macro.rd_out);
      assert (!(tracked_bin && u_design.post_state == 4'd5 && u_design.wait_count == 2'd2)
        || (`MUTANT.macro_ce && !`MUTANT.macro_we && `MUTANT.macro_addr == tracked_addr));
      assert (!(tracked_bin && u_design.post_state == 4'd5 && u_design.wait_count == 2'd1)
        || `DESIGN.u_macro.rd_out == `MUTANT.u_macro.rd_out);
      assert (!(tracked_bin && u_design.post_state == 4'd5 && u_design.wait_count == 2'd0)
        || `DESIGN.rdata == `MUTANT.rdata);
    end
  end

`endif

endmodule

// Noise memory macro, one tracked word

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] other_word;
  logic [27:0] tracked_word;

  // Take the tracked address from the harness, which holds it constant.
  // other_word is left undriven, so the solver picks it afresh in every
  // step and in each copy.

  // write or read on the rising edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == analyzer_hold.tracked_addr) begin
          tracked_word <= wd_in;
        end
      end else begin
        rd_out <= addr_in == analyzer_hold.tracked_addr ? tracked_word : other_word;
      end
    end
  end

endmodule
