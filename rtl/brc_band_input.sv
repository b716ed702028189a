// Band input register and deskew

module brc_band_input (
  input  logic        clk,
  input  logic        valid,
  input  logic [39:0] data,
  input  logic [2:0]  deskew,
  output logic        in_valid,
  output logic [39:0] in_word,
  output logic [39:0] capture_word,
  output logic [39:0] dsk_word
);

  logic [39:0] port_data;
  logic [39:0] delayed [7];
  logic [39:0] taps [8];

  // port register
  always_ff @(posedge clk) begin
    in_valid <= valid;
    port_data <= data;
  end

  assign in_word = in_valid ? port_data : '0;

  // delay line
  always_ff @(posedge clk) begin
    delayed[0] <= in_word;
    for (int d = 1; d < 7; d++)
      delayed[d] <= delayed[d-1];
  end

  // port word one cycle late, for the snapshot
  assign capture_word = delayed[0];

  // deskew select
  assign taps[0] = in_word;
  for (genvar d = 1; d < 8; d++) begin : tap
    assign taps[d] = delayed[d-1];
  end

  always_ff @(posedge clk)
    dsk_word <= taps[deskew];

endmodule
