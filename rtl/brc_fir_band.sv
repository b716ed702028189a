// Four-phase folded FIR of one band

module brc_fir_band #(
  parameter int TAPS = 6,
  localparam int J = (TAPS + 1) / 2,
  localparam int PW = 22 + $clog2(J + 1)
) (
  input  logic            clk,
  input  logic [39:0]     dsk_word,
  input  logic [J*12-1:0] coef,
  output logic [4*PW-1:0] phase_sum
);

  localparam int HISTORY = TAPS - 1;
  localparam int PAIRS = TAPS / 2;

  logic [HISTORY*10-1:0]     history;
  logic [(HISTORY+4)*10-1:0] window;
  logic [10:0] folded [4][J];
  logic [5:0]  digit_one [J];
  logic [5:0]  digit_two [J];
  logic [5:0]  digit_neg [J];
  logic [22:0] product_sum [4][J];
  logic [22:0] product_carry [4][J];
  logic [PW-1:0] phase_pair_sum [4];
  logic [PW-1:0] phase_pair_carry [4];

  // sample window, oldest sample in the low bits
  assign window = {dsk_word, history};

  always_ff @(posedge clk)
    history <= window[(HISTORY+4)*10-1 -: HISTORY*10];

  // pre-add
  for (genvar i = 0; i < 4; i++) begin : preadd
    for (genvar j = 0; j < PAIRS; j++) begin : pair
      logic signed [9:0] newer;
      logic signed [9:0] older;
      assign newer = window[(i + HISTORY - j) * 10 +: 10];
      assign older = window[(i + j) * 10 +: 10];
      always_ff @(posedge clk)
        folded[i][j] <= 11'(newer) + 11'(older);
    end
    if (PAIRS < J) begin : center
      logic [9:0] middle;
      always_ff @(posedge clk)
        middle <= window[(i + HISTORY / 2) * 10 +: 10];
      assign folded[i][J-1] = {middle[9], middle};
    end
  end

  // Booth digits of each coefficient, shared by the four phases
  for (genvar j = 0; j < J; j++) begin : recode
    logic [12:0] bits;
    assign bits = {coef[j*12 +: 12], 1'b0};
    for (genvar k = 0; k < 6; k++) begin : digit
      assign digit_one[j][k] = bits[2*k+1] ^ bits[2*k];
      assign digit_two[j][k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      assign digit_neg[j][k] = bits[2*k+2];
    end
  end

  // multiply A
  for (genvar i = 0; i < 4; i++) begin : phase
    for (genvar j = 0; j < J; j++) begin : tap
      brc_booth_mult u_mult (
        .clk(clk),
        .multiplicand(folded[i][j]),
        .digit_one(digit_one[j]),
        .digit_two(digit_two[j]),
        .digit_neg(digit_neg[j]),
        .product_sum(product_sum[i][j]),
        .product_carry(product_carry[i][j])
      );
    end
  end

  // multiply B
  for (genvar i = 0; i < 4; i++) begin : phase_tree
    logic [2*J*PW-1:0] rows;
    for (genvar j = 0; j < J; j++) begin : tap
      assign rows[(2*j) * PW +: PW] = PW'(product_sum[i][j]);
      assign rows[(2*j+1) * PW +: PW] = PW'(product_carry[i][j]);
    end

    brc_csa_tree #(
      .W(PW),
      .N(2 * J),
      .OCCUPIED({(2 * J){{(PW - 23){1'b0}}, {23{1'b1}}}})
    ) u_tree (
      .clk(clk),
      .rows(rows),
      .sum(phase_pair_sum[i]),
      .carry(phase_pair_carry[i])
    );
  end

  // band phase sum, still offset by J * 1365 * 2^11
  for (genvar i = 0; i < 4; i++) begin : phase_add
    always_ff @(posedge clk)
      phase_sum[i*PW +: PW] <= phase_pair_sum[i] + phase_pair_carry[i];
  end

endmodule
