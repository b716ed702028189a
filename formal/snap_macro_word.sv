// Snapshot macro, one tracked word

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] other_word;
  logic [63:0] tracked_word;
  logic        read_toggle;
  logic [5:0]  read_addr;

  // Take the tracked address from the proof harness, which holds it
  // constant. other_word is left undriven, so the solver picks it afresh in
  // every step and in each copy.

  // write the tracked word under the mask
  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == capture_gate.tracked_addr) begin
      tracked_word <= (tracked_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read as the macro does, without the write of the same edge. Every other
  // word reads as a free value, so only reads of the tracked word can be
  // compared.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == capture_gate.tracked_addr ? tracked_word : other_word;
      read_toggle <= ~read_toggle;
      read_addr <= raddr_in;
    end
  end

endmodule
