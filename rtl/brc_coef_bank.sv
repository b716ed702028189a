// Coefficient bank

module brc_coef_bank #(
  parameter int TAPS = 6,
  localparam int J = (TAPS + 1) / 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              shadow_we,
  input  logic [1:0]        shadow_band,
  input  logic [2:0]        shadow_index,
  input  logic [11:0]       shadow_data,
  input  logic              swap_request,
  input  logic              swap_cancel,
  output logic              swap_pending,
  output logic              swap_due,
  output logic              swap_done,
  output logic [7:0]        frame_count,
  output logic [3*J*12-1:0] active_flat,
  output logic [3*J*12-1:0] shadow_flat
);

  // frame counter and swap control
  assign swap_due = swap_pending & (&frame_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else begin
      frame_count <= frame_count + 8'd1;
      swap_pending <= ~swap_cancel & (swap_request | (swap_pending & ~swap_due));
      swap_done <= swap_due;
    end
  end

  // shadow and active sets
  for (genvar b = 0; b < 3; b++) begin : band
    for (genvar j = 0; j < J; j++) begin : coef
      localparam int AT = (b * J + j) * 12;

      always_ff @(posedge clk) begin
        if (rst)
          shadow_flat[AT +: 12] <= '0;
        else if (shadow_we && shadow_band == 2'(b) && shadow_index == 3'(j))
          shadow_flat[AT +: 12] <= shadow_data;
      end

      always_ff @(posedge clk) begin
        if (rst)
          active_flat[AT +: 12] <= '0;
        else if (swap_due)
          active_flat[AT +: 12] <= shadow_flat[AT +: 12];
      end
    end
  end

endmodule
