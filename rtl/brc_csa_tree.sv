// Carry-save compressor tree

module brc_csa_tree #(
  parameter int W = 23,
  parameter int N = 7,
  parameter logic [N*W-1:0] OCCUPIED = '1
) (
  input  logic           clk,
  input  logic [N*W-1:0] rows,
  output logic [W-1:0]   sum,
  output logic [W-1:0]   carry
);

  // Dadda height limits 2, 3, 4, 6, 9, 13
  function automatic int height_limit(input int index);
    int limit;
    limit = 2;
    for (int m = 0; m < index; m++)
      limit = limit * 3 / 2;
    return limit;
  endfunction

  function automatic int input_height(input int col);
    int height;
    height = 0;
    for (int r = 0; r < N; r++)
      if (OCCUPIED[r * W + col])
        height = height + 1;
    return height;
  endfunction

  function automatic int level_count();
    int tallest;
    int levels;
    tallest = 0;
    for (int c = 0; c < W; c++)
      if (input_height(c) > tallest)
        tallest = input_height(c);
    levels = 0;
    while (height_limit(levels) < tallest)
      levels = levels + 1;
    return levels;
  endfunction

  // row holding the index-th occupied bit of a column
  function automatic int row_of(input int col, input int index);
    int count;
    int row;
    count = 0;
    row = 0;
    for (int r = 0; r < N; r++)
      if (OCCUPIED[r * W + col]) begin
        if (count == index)
          row = r;
        count = count + 1;
      end
    return row;
  endfunction

  localparam int LEVELS = level_count();

  // column height (kind 0), full adders (1) or half adders (2) at a level
  function automatic int schedule(input int stage, input int col, input int kind);
    int height [W];
    int full [W];
    int half [W];
    int carries;
    int excess;
    int result;
    result = 0;
    for (int k = 0; k < W; k++)
      height[k] = input_height(k);
    for (int l = 0; l <= stage; l++) begin
      for (int k = 0; k < W; k++) begin
        carries = (k > 0) ? full[k-1] + half[k-1] : 0;
        excess = height[k] + carries - height_limit(LEVELS - 1 - l);
        full[k] = (l < LEVELS && excess > 0) ? excess / 2 : 0;
        half[k] = (l < LEVELS && excess > 0) ? excess % 2 : 0;
      end
      if (l == stage) begin
        if (kind == 0)
          result = height[col];
        else if (kind == 1)
          result = full[col];
        else
          result = half[col];
      end
      for (int k = W - 1; k >= 0; k--) begin
        carries = (k > 0) ? full[k-1] + half[k-1] : 0;
        height[k] = height[k] - 2 * full[k] - half[k] + carries;
      end
    end
    return result;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    wire [N-1:0] column [W];

    for (genvar k = 0; k < W; k++) begin : col
      localparam int H = schedule(l, k, 0);

      // gather the bits of this column
      if (l == 0) begin : gather
        for (genvar i = 0; i < N; i++) begin : pick
          if (i < H) begin : used
            assign column[k][i] = rows[row_of(k, i) * W + k];
          end else begin : empty
            assign column[k][i] = 1'b0;
          end
        end
      end else begin : gather
        localparam int F = schedule(l - 1, k, 1);
        localparam int A = schedule(l - 1, k, 2);
        localparam int P = schedule(l - 1, k, 0) - 3 * F - 2 * A;
        localparam int C = (k > 0) ? schedule(l - 1, k - 1, 1) + schedule(l - 1, k - 1, 2) : 0;
        for (genvar i = 0; i < N; i++) begin : pick
          if (i < F + A) begin : added
            assign column[k][i] = level[l-1].adders.add_sum[k][i];
          end else if (i < F + A + P) begin : passed
            assign column[k][i] = level[l-1].column[k][i + 2 * F + A];
          end else if (i < F + A + P + C) begin : carried
            assign column[k][i] = level[l-1].adders.add_carry[k-1][i - F - A - P];
          end else begin : empty
            assign column[k][i] = 1'b0;
          end
        end
      end
    end

    // compress
    if (l < LEVELS) begin : adders
      wire [N-1:0] add_sum [W];
      wire [N-1:0] add_carry [W];
      for (genvar k = 0; k < W; k++) begin : col
        localparam int F = schedule(l, k, 1);
        localparam int A = schedule(l, k, 2);
        for (genvar i = 0; i < N; i++) begin : adder
          if (i < F) begin : full_adder
            assign add_sum[k][i] = column[k][3*i] ^ column[k][3*i+1] ^ column[k][3*i+2];
            assign add_carry[k][i] = (column[k][3*i] & column[k][3*i+1]) | (column[k][3*i+2] & (column[k][3*i] | column[k][3*i+1]));
          end else if (i < F + A) begin : half_adder
            assign add_sum[k][i] = column[k][3*F+2*(i-F)] ^ column[k][3*F+2*(i-F)+1];
            assign add_carry[k][i] = column[k][3*F+2*(i-F)] & column[k][3*F+2*(i-F)+1];
          end else begin : idle
            assign add_sum[k][i] = 1'b0;
            assign add_carry[k][i] = 1'b0;
          end
        end
      end
    end
  end

  // register the pair, leaving out columns that stay empty
  for (genvar k = 0; k < W; k++) begin : out
    localparam int H = schedule(LEVELS, k, 0);
    if (H > 0) begin : sum_bit
      always_ff @(posedge clk)
        sum[k] <= level[LEVELS].column[k][0];
    end else begin : sum_zero
      assign sum[k] = 1'b0;
    end
    if (H > 1) begin : carry_bit
      always_ff @(posedge clk)
        carry[k] <= level[LEVELS].column[k][1];
    end else begin : carry_zero
      assign carry[k] = 1'b0;
    end
  end

endmodule
