// Radix-4 Booth multiplier, carry-save output

module brc_booth_mult (
  input  logic        clk,
  input  logic [10:0] multiplicand,
  input  logic [5:0]  digit_one,
  input  logic [5:0]  digit_two,
  input  logic [5:0]  digit_neg,
  output logic [22:0] product_sum,
  output logic [22:0] product_carry
);

  localparam int W = 23;
  localparam int ROWS = 7;

  // Each row k holds its selected multiple plus 2^11 (sign bit inverted), so every row
  // is non-negative and the registered pair adds up to the product plus 1365 * 2^11
  // with no carry lost above bit 22. The band sum removes that offset.
  function automatic logic [ROWS*W-1:0] row_bits();
    logic [ROWS*W-1:0] mask;
    mask = '0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 12; i++)
        mask[k * W + 2 * k + i] = 1'b1;
      if (k > 0)
        mask[k * W + 2 * k - 2] = 1'b1;
    end
    mask[6 * W + 10] = 1'b1;
    return mask;
  endfunction

  localparam logic [ROWS*W-1:0] OCCUPIED = row_bits();

  logic [11:0] extended;
  logic [11:0] selected [6];
  logic [ROWS*W-1:0] rows;

  assign extended = {multiplicand[10], multiplicand};

  // select the multiple of each digit
  for (genvar k = 0; k < 6; k++) begin : digit
    assign selected[k][0] = (digit_one[k] & extended[0]) ^ digit_neg[k];
    for (genvar i = 1; i < 12; i++) begin : bits
      assign selected[k][i] = ((digit_one[k] & extended[i]) | (digit_two[k] & extended[i-1])) ^ digit_neg[k];
    end
  end

  // place the rows, negation bits in the gap below the next row
  always_comb begin
    rows = '0;
    for (int k = 0; k < 6; k++) begin
      rows[k * W + 2 * k +: 11] = selected[k][10:0];
      rows[k * W + 2 * k + 11] = ~selected[k][11];
      if (k > 0)
        rows[k * W + 2 * k - 2] = digit_neg[k-1];
    end
    rows[6 * W + 10] = digit_neg[5];
  end

  brc_csa_tree #(
    .W(W),
    .N(ROWS),
    .OCCUPIED(OCCUPIED)
  ) u_tree (
    .clk(clk),
    .rows(rows),
    .sum(product_sum),
    .carry(product_carry)
  );

endmodule
