// Windowed bin correlator and exponential average

module brc_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic [7:0]  start0,
  input  logic [7:0]  step0,
  input  logic [7:0]  start1,
  input  logic [7:0]  step1,
  input  logic [3:0]  shift,
  input  logic        restart,
  output logic [2:0]  snap_re,
  output logic [5:0]  snap_raddr,
  input  logic [2:0]  snap_stall,
  input  logic [63:0] snap_rdata0,
  input  logic [63:0] snap_rdata1,
  input  logic [63:0] snap_rdata2,
  output logic        noise_en,
  output logic        noise_we,
  output logic [5:0]  noise_addr,
  output logic [27:0] noise_wdata,
  input  logic        noise_stall,
  input  logic [27:0] noise_rdata,
  output logic        busy
);

  localparam int LANES = 4;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_PREP,
    ISSUE_READ,
    ISSUE_FLUSH
  } issue_state_t;

  typedef enum logic [3:0] {
    POST_IDLE,
    POST_ABS,
    POST_SQUARE,
    POST_SATURATE,
    POST_READ,
    POST_WAIT,
    POST_DIFF,
    POST_SHIFT,
    POST_ADD,
    POST_WRITE
  } post_state_t;

  // issue side
  issue_state_t issue_state;
  logic [5:0]   issue_bin;
  logic [5:0]   issue_word;
  logic [7:0]   frequency;
  logic [7:0]   phase [LANES];
  logic [1:0]   issue_band;
  logic         issue_take;
  logic         issue_last;
  logic [1:0]   flush_count;

  // read wait stages 1 to 3, aligned with the read data at stage 3
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic [1:0]   s1_band;
  logic [5:0]   s1_word;
  logic [7:0]   s1_phase [LANES];
  logic         s2_valid;
  logic         s2_first;
  logic         s2_last;
  logic [1:0]   s2_band;
  logic [14:0]  s2_window [LANES];
  logic [7:0]   s2_cos_fold [LANES];
  logic [7:0]   s2_sin_fold [LANES];
  logic         s3_valid;
  logic         s3_first;
  logic         s3_last;
  logic [1:0]   s3_band;
  logic [14:0]  s3_window [LANES];
  logic [7:0]   s3_cos_fold [LANES];
  logic [7:0]   s3_sin_fold [LANES];

  // arithmetic stages 4 to 11
  logic               s4_valid;
  logic               s4_first;
  logic               s4_last;
  logic signed [9:0]  s4_sample [LANES];
  logic [14:0]        s4_window [LANES];
  logic [7:0]         s4_cos_fold [LANES];
  logic [7:0]         s4_sin_fold [LANES];
  logic               s5_valid;
  logic               s5_first;
  logic               s5_last;
  logic signed [16:0] s5_window_high [LANES];
  logic signed [17:0] s5_window_low [LANES];
  logic [7:0]         s5_cos_fold [LANES];
  logic [7:0]         s5_sin_fold [LANES];
  logic               s6_valid;
  logic               s6_first;
  logic               s6_last;
  logic signed [15:0] s6_sample [LANES];
  logic [7:0]         s6_cos_fold [LANES];
  logic [7:0]         s6_sin_fold [LANES];
  logic               s7_valid;
  logic               s7_first;
  logic               s7_last;
  logic signed [16:0] s7_cos_sample [LANES];
  logic signed [16:0] s7_sin_sample [LANES];
  logic [14:0]        s7_cos_mag [LANES];
  logic [14:0]        s7_sin_mag [LANES];
  logic               s8_valid;
  logic               s8_first;
  logic               s8_last;
  logic signed [24:0] s8_cos_high [LANES];
  logic signed [25:0] s8_cos_low [LANES];
  logic signed [24:0] s8_sin_high [LANES];
  logic signed [25:0] s8_sin_low [LANES];
  logic               s9_valid;
  logic               s9_first;
  logic               s9_last;
  logic signed [31:0] s9_cos_product [LANES];
  logic signed [31:0] s9_sin_product [LANES];
  logic               s10_valid;
  logic               s10_first;
  logic               s10_last;
  logic signed [32:0] s10_cos_pair [2];
  logic signed [32:0] s10_sin_pair [2];
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic               sum_pending;

  // power and average
  post_state_t        post_state;
  logic [5:0]         post_bin;
  logic [4:0]         post_count;
  logic [47:0]        square_i;
  logic [47:0]        square_q;
  logic [23:0]        multiplier_i;
  logic [23:0]        multiplier_q;
  logic [47:0]        square_term;
  logic [47:0]        power_sum;
  logic [23:0]        magnitude_i;
  logic [23:0]        magnitude_q;
  logic [27:0]        power;
  logic [27:0]        average;
  logic [3:0]         shift_local;
  logic [7:0]         round_bias;
  logic [28:0]        power_rounded;
  logic signed [29:0] difference;
  logic signed [29:0] correction;
  logic [27:0]        new_average;
  logic [1:0]         wait_count;

  logic [63:0]        s3_rdata;
  logic [39:0]        s3_word;

  // bin, band and phase step of the issue side
  assign issue_band = 2'(issue_bin[5]) + 2'(issue_bin[4]);
  assign issue_take = (issue_state == ISSUE_READ) & ~snap_stall[issue_band];
  assign issue_last = issue_take & (issue_word == 6'd63);

  // snapshot read request to the band of the bin
  always_comb begin
    snap_re = 3'b000;
    if (issue_state == ISSUE_READ) begin
      snap_re[issue_band] = 1'b1;
    end
  end

  assign snap_raddr = issue_word;

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      issue_state <= ISSUE_IDLE;
      busy <= 1'b0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (start) begin
            issue_state <= ISSUE_PREP;
            busy <= 1'b1;
          end
        end
        ISSUE_PREP: begin
          // The sums of one bin stay in the accumulator until the next bin's
          // first word arrives, so a bin starts only once the power unit is
          // idle with nothing pending: it can then take the previous bin.
          if ((post_state == POST_IDLE) & ~sum_pending) begin
            issue_state <= ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          if (issue_last & (issue_bin == 6'd63)) begin
            issue_state <= ISSUE_FLUSH;
          end else if (issue_last) begin
            issue_state <= ISSUE_PREP;
          end
        end
        ISSUE_FLUSH: begin
          // wait for the last average write to reach the macro
          if ((post_state == POST_IDLE) & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~s5_valid & ~s6_valid & ~s7_valid & ~s8_valid & ~s9_valid & ~s10_valid & ~sum_pending & (flush_count == 2'd2)) begin
            issue_state <= ISSUE_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((issue_state == ISSUE_FLUSH) & (post_state == POST_IDLE) & ~sum_pending) begin
      if (flush_count != 2'd2) begin
        flush_count <= flush_count + 2'd1;
      end
    end else begin
      flush_count <= 2'd0;
    end
  end

  // bin counter and frequency; the shift is copied beside its shifter
  always_ff @(posedge clk) begin
    if ((issue_state == ISSUE_IDLE) & start) begin
      shift_local <= shift;
      issue_bin <= 6'd0;
      frequency <= start0;
    end else if (issue_last) begin
      issue_bin <= issue_bin + 6'd1;
      if (issue_bin[3:0] == 4'd15) begin
        frequency <= issue_bin[5] | issue_bin[4] ? start1 : start0;
      end else begin
        frequency <= frequency + (issue_bin[5] ? step1 : step0);
      end
    end
  end

  // word counter and lane phases f * (4k + j)
  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_PREP) begin
      issue_word <= 6'd0;
      phase[0] <= 8'd0;
      phase[1] <= frequency;
      phase[2] <= {frequency[6:0], 1'b0};
      phase[3] <= frequency + {frequency[6:0], 1'b0};
    end else if (issue_take) begin
      issue_word <= issue_word + 6'd1;
      for (int j = 0; j < LANES; j++) begin
        phase[j] <= phase[j] + {frequency[5:0], 2'b00};
      end
    end
  end

  // valid bits of the stages
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      s10_valid <= 1'b0;
      sum_pending <= 1'b0;
    end else begin
      s1_valid <= issue_take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      s10_valid <= s9_valid;
      if (s10_valid & s10_last) begin
        sum_pending <= 1'b1;
      end else if (post_state == POST_IDLE) begin
        sum_pending <= 1'b0;
      end
    end
  end

  // stage 1: request taken
  always_ff @(posedge clk) begin
    s1_first <= issue_word == 6'd0;
    s1_last <= issue_word == 6'd63;
    s1_band <= issue_band;
    s1_word <= issue_word;
    for (int j = 0; j < LANES; j++) begin
      s1_phase[j] <= phase[j];
    end
  end

  // Stage 2: window lookup and quarter-wave fold of both phases. A folded
  // phase holds the sign in bit 7, a zero flag in bit 6 and the
  // first-quadrant table index below.
  for (genvar j = 0; j < LANES; j++) begin : g_window
    logic signed [15:0] window_cosine;
    logic [16:0]        window_full;
    logic [7:0]         sin_phase;

    brc_cos_table u_window_table (
      .phase  ({s1_word, 2'(j)}),
      .cosine (window_cosine)
    );

    assign window_full = 17'sd16384 - 17'(window_cosine);
    assign sin_phase = s1_phase[j] - 8'd64;

    always_ff @(posedge clk) begin
      s2_window[j] <= window_full[15:1];
      s2_cos_fold[j] <= {s1_phase[j][7] ^ s1_phase[j][6], s1_phase[j][6] & (s1_phase[j][5:0] == 6'd0), s1_phase[j][6] ? 6'd0 - s1_phase[j][5:0] : s1_phase[j][5:0]};
      s2_sin_fold[j] <= {sin_phase[7] ^ sin_phase[6], sin_phase[6] & (sin_phase[5:0] == 6'd0), sin_phase[6] ? 6'd0 - sin_phase[5:0] : sin_phase[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      s3_window[j] <= s2_window[j];
      s3_cos_fold[j] <= s2_cos_fold[j];
      s3_sin_fold[j] <= s2_sin_fold[j];
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_band <= s1_band;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_band <= s2_band;
  end

  // stage 4: samples of the band's read data
  always_comb begin
    case (s3_band)
      2'd1: s3_rdata = snap_rdata1;
      2'd2: s3_rdata = snap_rdata2;
      default: s3_rdata = snap_rdata0;
    endcase
  end

  assign s3_word = s3_rdata[39:0];

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    for (int j = 0; j < LANES; j++) begin
      s4_sample[j] <= s3_word[10*j +: 10];
      s4_window[j] <= s3_window[j];
      s4_cos_fold[j] <= s3_cos_fold[j];
      s4_sin_fold[j] <= s3_sin_fold[j];
    end
  end

  // stage 5: window product halves
  always_ff @(posedge clk) begin
    s5_first <= s4_first;
    s5_last <= s4_last;
    for (int j = 0; j < LANES; j++) begin
      s5_window_high[j] <= s4_sample[j] * $signed({1'b0, s4_window[j][14:8]});
      s5_window_low[j] <= s4_sample[j] * $signed({1'b0, s4_window[j][7:0]});
      s5_cos_fold[j] <= s4_cos_fold[j];
      s5_sin_fold[j] <= s4_sin_fold[j];
    end
  end

  // stage 6: windowed sample, (s * W) >>> 8
  always_ff @(posedge clk) begin
    s6_first <= s5_first;
    s6_last <= s5_last;
    for (int j = 0; j < LANES; j++) begin
      s6_sample[j] <= 16'(s5_window_high[j] + (s5_window_low[j] >>> 8));
      s6_cos_fold[j] <= s5_cos_fold[j];
      s6_sin_fold[j] <= s5_sin_fold[j];
    end
  end

  // stage 7: table magnitudes, table sign moved onto the sample
  for (genvar j = 0; j < LANES; j++) begin : g_table
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;

    brc_cos_table u_cos_table (
      .phase  ({2'b00, s6_cos_fold[j][5:0]}),
      .cosine (cos_value)
    );

    brc_cos_table u_sin_table (
      .phase  ({2'b00, s6_sin_fold[j][5:0]}),
      .cosine (sin_value)
    );

    always_ff @(posedge clk) begin
      s7_cos_sample[j] <= s6_cos_fold[j][7] ? -17'(s6_sample[j]) : 17'(s6_sample[j]);
      s7_sin_sample[j] <= s6_sin_fold[j][7] ? -17'(s6_sample[j]) : 17'(s6_sample[j]);
      s7_cos_mag[j] <= s6_cos_fold[j][6] ? 15'd0 : cos_value[14:0];
      s7_sin_mag[j] <= s6_sin_fold[j][6] ? 15'd0 : sin_value[14:0];
    end
  end

  always_ff @(posedge clk) begin
    s7_first <= s6_first;
    s7_last <= s6_last;
  end

  // stage 8: product halves
  always_ff @(posedge clk) begin
    s8_first <= s7_first;
    s8_last <= s7_last;
    for (int j = 0; j < LANES; j++) begin
      s8_cos_high[j] <= s7_cos_sample[j] * $signed({1'b0, s7_cos_mag[j][14:8]});
      s8_cos_low[j] <= s7_cos_sample[j] * $signed({1'b0, s7_cos_mag[j][7:0]});
      s8_sin_high[j] <= s7_sin_sample[j] * $signed({1'b0, s7_sin_mag[j][14:8]});
      s8_sin_low[j] <= s7_sin_sample[j] * $signed({1'b0, s7_sin_mag[j][7:0]});
    end
  end

  // stage 9: products
  always_ff @(posedge clk) begin
    s9_first <= s8_first;
    s9_last <= s8_last;
    for (int j = 0; j < LANES; j++) begin
      s9_cos_product[j] <= (32'(s8_cos_high[j]) <<< 8) + 32'(s8_cos_low[j]);
      s9_sin_product[j] <= (32'(s8_sin_high[j]) <<< 8) + 32'(s8_sin_low[j]);
    end
  end

  // stage 10: lane pairs
  always_ff @(posedge clk) begin
    s10_first <= s9_first;
    s10_last <= s9_last;
    s10_cos_pair[0] <= 33'(s9_cos_product[0]) + 33'(s9_cos_product[1]);
    s10_cos_pair[1] <= 33'(s9_cos_product[2]) + 33'(s9_cos_product[3]);
    s10_sin_pair[0] <= 33'(s9_sin_product[0]) + 33'(s9_sin_product[1]);
    s10_sin_pair[1] <= 33'(s9_sin_product[2]) + 33'(s9_sin_product[3]);
  end

  // stage 11: I and Q sums over the bin
  always_ff @(posedge clk) begin
    if (s10_valid) begin
      sum_i <= (s10_first ? 38'sd0 : sum_i) + 38'(s10_cos_pair[0]) + 38'(s10_cos_pair[1]);
      sum_q <= (s10_first ? 38'sd0 : sum_q) + 38'(s10_sin_pair[0]) + 38'(s10_sin_pair[1]);
    end
  end

  // power, average and write-back of one bin
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (sum_pending) begin
            post_state <= POST_ABS;
          end
        end
        POST_ABS: begin
          post_state <= POST_SQUARE;
        end
        POST_SQUARE: begin
          if (post_count == 5'd24) begin
            post_state <= POST_SATURATE;
          end
        end
        POST_SATURATE: begin
          post_state <= POST_READ;
        end
        POST_READ: begin
          if (~noise_stall) begin
            post_state <= POST_WAIT;
          end
        end
        POST_WAIT: begin
          if (wait_count == 2'd0) begin
            post_state <= POST_DIFF;
          end
        end
        POST_DIFF: begin
          post_state <= POST_SHIFT;
        end
        POST_SHIFT: begin
          post_state <= POST_ADD;
        end
        POST_ADD: begin
          post_state <= POST_WRITE;
        end
        POST_WRITE: begin
          if (~noise_stall) begin
            post_state <= POST_IDLE;
          end
        end
        default: begin
          post_state <= POST_IDLE;
        end
      endcase
    end
  end

  // bin of the power unit, in issue order
  always_ff @(posedge clk) begin
    if ((issue_state == ISSUE_IDLE) & start) begin
      post_bin <= 6'd0;
    end else if ((post_state == POST_WRITE) & ~noise_stall) begin
      post_bin <= post_bin + 6'd1;
    end
  end

  // Square I and Q by shift and add. The two partial terms of a step are
  // summed one cycle ahead of the accumulator, so the loop runs 25 cycles.
  assign magnitude_i = square_i[23] ? 24'd0 - square_i[23:0] : square_i[23:0];
  assign magnitude_q = square_q[23] ? 24'd0 - square_q[23:0] : square_q[23:0];

  always_ff @(posedge clk) begin
    case (post_state)
      POST_IDLE: begin
        square_i <= 48'(sum_i[37:14]);
        square_q <= 48'(sum_q[37:14]);
      end
      POST_ABS: begin
        post_count <= 5'd0;
        square_term <= 48'd0;
        power_sum <= 48'd0;
        multiplier_i <= magnitude_i;
        multiplier_q <= magnitude_q;
        square_i <= 48'(magnitude_i);
        square_q <= 48'(magnitude_q);
      end
      POST_SQUARE: begin
        post_count <= post_count + 5'd1;
        square_term <= (multiplier_i[0] ? square_i : 48'd0) + (multiplier_q[0] ? square_q : 48'd0);
        power_sum <= power_sum + square_term;
        square_i <= {square_i[46:0], 1'b0};
        square_q <= {square_q[46:0], 1'b0};
        multiplier_i <= {1'b0, multiplier_i[23:1]};
        multiplier_q <= {1'b0, multiplier_q[23:1]};
      end
      POST_SATURATE: begin
        power <= |power_sum[47:32] ? 28'hFFF_FFFF : power_sum[31:4];
      end
      default: begin
      end
    endcase
  end

  // read the old average
  always_ff @(posedge clk) begin
    if ((post_state == POST_READ) & ~noise_stall) begin
      wait_count <= 2'd2;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((post_state == POST_WAIT) & (wait_count == 2'd0)) begin
      average <= noise_rdata;
    end
  end

  // N + ((P - N + 2^(s-1)) >>> s), or P on restart and at s = 0
  always_ff @(posedge clk) begin
    case (post_state)
      POST_SQUARE: begin
        round_bias <= 8'((9'd1 << shift_local) >> 1);
      end
      POST_READ: begin
        power_rounded <= 29'(power) + 29'(round_bias);
      end
      POST_DIFF: begin
        difference <= 30'(power_rounded) - 30'(average);
      end
      POST_SHIFT: begin
        correction <= difference >>> shift_local;
      end
      POST_ADD: begin
        if (restart | (shift_local == 4'd0)) begin
          new_average <= power;
        end else begin
          new_average <= average + correction[27:0];
        end
      end
      default: begin
      end
    endcase
  end

  // noise memory port
  assign noise_en = (post_state == POST_READ) | (post_state == POST_WRITE);
  assign noise_we = post_state == POST_WRITE;
  assign noise_addr = post_bin;
  assign noise_wdata = new_average;

endmodule
