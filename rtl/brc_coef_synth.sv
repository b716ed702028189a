// Coefficient synthesizer

module brc_coef_synth #(
  parameter int TAPS = 6,
  localparam int J = (TAPS + 1) / 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              cancel,
  input  logic [3*J*12-1:0] base_flat,
  input  logic              weights_valid,

  // weight memory, engine port
  output logic              weight_en,
  output logic [5:0]        weight_addr,
  input  logic              weight_stall,
  input  logic [20:0]       weight_rdata,

  // basis memory, engine port
  output logic              basis_en,
  output logic [7:0]        basis_addr,
  input  logic              basis_stall,
  input  logic [31:0]       basis_rdata,

  // shadow set
  output logic              shadow_we,
  output logic [1:0]        shadow_band,
  output logic [2:0]        shadow_index,
  output logic [11:0]       shadow_data,

  output logic              busy
);

  localparam int ACC_WIDTH = 38;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       side_b;
    logic [1:0] band;
    logic [1:0] index;
  } tag_t;

  logic             running;
  logic [1:0]       band;
  logic [1:0]       index;
  logic [4:0]       term;
  logic             region;
  logic             side_b;
  logic             last_term;
  logic             issue;
  tag_t             issue_tag;

  tag_t             tag_sent;
  tag_t             tag_macro;
  tag_t             tag_read;
  tag_t             tag_operand;
  tag_t             tag_partial;
  tag_t             tag_pair;
  tag_t             tag_product;

  logic [15:0]      weight_raw;
  logic [16:0]      weight_term;
  logic [15:0]      entry_term;

  logic [16:0]      operand_weight;
  logic signed [15:0] operand_entry;
  logic signed [21:0] partial [4];
  logic signed [26:0] pair_low;
  logic signed [26:0] pair_high;
  logic signed [33:0] product;
  logic [4*12-1:0]  base_band;
  logic signed [11:0] product_base;

  logic signed [ACC_WIDTH-1:0] acc_start;
  logic signed [ACC_WIDTH-1:0] acc;
  logic             acc_valid;
  logic [1:0]       acc_band;
  logic [1:0]       acc_index;

  logic signed [17:0] quotient;
  logic             round_up;
  logic signed [18:0] rounded;
  logic [11:0]      coefficient;
  logic             unused_bits;

  // term sequence: band, coefficient, bin

  assign region = (band == 2'd2) | ((band == 2'd1) & term[4]);
  assign side_b = (band == 2'd2) | ((band == 2'd1) & ~term[4]);
  assign last_term = (band == 2'd1) ? (term == 5'd31) : (term == 5'd15);
  assign issue = running & ~weight_stall & ~basis_stall;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      running <= 1'b0;
      band <= '0;
      index <= '0;
      term <= '0;
    end else if (start) begin
      running <= 1'b1;
      band <= '0;
      index <= '0;
      term <= '0;
    end else if (issue) begin
      if (!last_term) begin
        term <= term + 5'd1;
      end else begin
        term <= '0;
        if (index != 2'(J - 1)) begin
          index <= index + 2'd1;
        end else begin
          index <= '0;
          if (band == 2'd2) begin
            running <= 1'b0;
          end else begin
            band <= band + 2'd1;
          end
        end
      end
    end
  end

  // memory requests, repeated while stalled
  assign weight_en = running;
  assign basis_en = running;
  assign weight_addr = {1'b0, region, term[3:0]};
  assign basis_addr = {region, 1'b0, index, term[3:0]};

  always_comb begin
    issue_tag.valid = issue;
    issue_tag.first = (term == 5'd0);
    issue_tag.last = last_term;
    issue_tag.side_b = side_b;
    issue_tag.band = band;
    issue_tag.index = index;
  end

  // track each request to its read data, three cycles on
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      tag_sent <= '0;
      tag_macro <= '0;
      tag_read <= '0;
      tag_operand <= '0;
      tag_partial <= '0;
      tag_pair <= '0;
      tag_product <= '0;
    end else begin
      tag_sent <= issue_tag;
      tag_macro <= tag_sent;
      tag_read <= tag_macro;
      tag_operand <= tag_read;
      tag_partial <= tag_operand;
      tag_pair <= tag_partial;
      tag_product <= tag_pair;
    end
  end

  // the weight's tag and the late copies of the side are not needed
  assign unused_bits = ^{weight_rdata[20:16], tag_product.side_b};

  // select weight and entry for the side
  assign weight_raw = weights_valid ? weight_rdata[15:0] : 16'h8000;
  assign weight_term = tag_read.side_b ? (17'h10000 - {1'b0, weight_raw}) : {1'b0, weight_raw};
  assign entry_term = tag_read.side_b ? basis_rdata[31:16] : basis_rdata[15:0];

  always_ff @(posedge clk) begin
    operand_weight <= weight_term;
    operand_entry <= entry_term;
  end

  // Multiply by four slices of the weight over three stages, so the
  // product closes in RVT.
  always_ff @(posedge clk) begin
    partial[0] <= operand_entry * $signed({1'b0, operand_weight[4:0]});
    partial[1] <= operand_entry * $signed({1'b0, operand_weight[8:5]});
    partial[2] <= operand_entry * $signed({1'b0, operand_weight[12:9]});
    partial[3] <= operand_entry * $signed({1'b0, operand_weight[16:13]});
  end

  always_ff @(posedge clk) begin
    pair_low <= 27'(partial[0]) + (27'(partial[1]) <<< 5);
    pair_high <= 27'(partial[2]) + (27'(partial[3]) <<< 4);
  end

  // base coefficient of the term's band and index
  always_comb begin
    case (tag_pair.band)
      2'd0: base_band = 48'(base_flat[0 +: J*12]);
      2'd1: base_band = 48'(base_flat[J*12 +: J*12]);
      default: base_band = 48'(base_flat[2*J*12 +: J*12]);
    endcase
  end

  always_ff @(posedge clk) begin
    product <= 34'(pair_low) + (34'(pair_high) <<< 9);
    product_base <= base_band[tag_pair.index * 12 +: 12];
  end

  // accumulate from the base coefficient
  assign acc_start = tag_product.first ? (ACC_WIDTH'(product_base) <<< 20) : acc;

  always_ff @(posedge clk) begin
    if (tag_product.valid) begin
      acc <= acc_start + ACC_WIDTH'(product);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= tag_product.valid & tag_product.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_product.valid && tag_product.last) begin
      acc_band <= tag_product.band;
      acc_index <= tag_product.index;
    end
  end

  // round to nearest, ties to even, and saturate
  assign quotient = acc[ACC_WIDTH-1:20];
  assign round_up = acc[19] & ((|acc[18:0]) | quotient[0]);
  assign rounded = 19'(quotient) + 19'(round_up);

  always_comb begin
    if (rounded > 19'sd2047) begin
      coefficient = 12'h7ff;
    end else if (rounded < -19'sd2048) begin
      coefficient = 12'h800;
    end else begin
      coefficient = rounded[11:0];
    end
  end

  // shadow write
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      shadow_we <= 1'b0;
    end else begin
      shadow_we <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      shadow_band <= acc_band;
      shadow_index <= {1'b0, acc_index};
      shadow_data <= coefficient;
    end
  end

  // Busy stays high until the last shadow write pulse has ended, so the
  // pulse cannot freeze high when the clock gate closes.
  assign busy = running | tag_sent.valid | tag_macro.valid | tag_read.valid | tag_operand.valid
              | tag_partial.valid | tag_pair.valid | tag_product.valid | acc_valid | shadow_we;

endmodule
