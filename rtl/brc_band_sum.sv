// Band sum, rounding and saturation

module brc_band_sum #(
  parameter int TAPS = 6,
  localparam int J = (TAPS + 1) / 2,
  localparam int PW = 22 + $clog2(J + 1)
) (
  input  logic            clk,
  input  logic [4*PW-1:0] phase_sum0,
  input  logic [4*PW-1:0] phase_sum1,
  input  logic [4*PW-1:0] phase_sum2,
  output logic [55:0]     out_data
);

  localparam int SW = 22 + $clog2(3 * J + 1);
  localparam int QW = SW - 7;

  // Each product reaches the band sum offset by 1365 * 2^11 (see the multiplier).
  localparam logic [SW-1:0] OFFSET = SW'(3 * J * 1365 * 2048);

  logic [SW-1:0] total [4];

  for (genvar i = 0; i < 4; i++) begin : phase
    logic          negative;
    logic          round_up;
    logic [QW-1:0] rounded;
    logic          in_range;
    logic [13:0]   sample;

    // band sum
    always_ff @(posedge clk)
      total[i] <= SW'(phase_sum0[i*PW +: PW]) + SW'(phase_sum1[i*PW +: PW]) + SW'(phase_sum2[i*PW +: PW]) - OFFSET;

    // round half away from zero
    assign negative = total[i][SW-1];
    assign round_up = total[i][6] & (~negative | (|total[i][5:0]));
    assign rounded = total[i][SW-1:7] + QW'(round_up);

    // saturate to 14 bits
    assign in_range = (rounded[QW-1:13] == '0) | (rounded[QW-1:13] == '1);
    assign sample = in_range ? rounded[13:0] : {rounded[QW-1], {13{~rounded[QW-1]}}};

    always_ff @(posedge clk)
      out_data[i*14 +: 14] <= sample;
  end

endmodule
