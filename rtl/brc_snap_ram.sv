// Snapshot buffer wrapper
// Read taken in cycle c: rdata valid from cycle c+3; a gated read needs the clock edges ending cycles c, c+1 and c+2.

module brc_snap_ram (
  input  logic        clk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [39:0] wdata,
  input  logic        eng_re,
  input  logic [5:0]  eng_raddr,
  input  logic        host_re,
  input  logic [5:0]  host_raddr,
  output logic        stall,
  output logic [63:0] rdata
);

  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [39:0] macro_wdata;
  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;

  // host first, engine holds its request
  assign stall = host_re;

  // launch flops beside the macro
  always_ff @(posedge clk) begin
    macro_we <= we;
    macro_waddr <= waddr;
    macro_wdata <= wdata;
    macro_re <= host_re | eng_re;
    if (host_re) begin
      macro_raddr <= host_raddr;
    end else begin
      macro_raddr <= eng_raddr;
    end
  end

  // bits 63:40 are written as zeros
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  ({24'd0, macro_wdata}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // read register straight out of the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
