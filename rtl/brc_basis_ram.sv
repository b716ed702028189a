// Basis memory wrapper
// Read taken in cycle c: rdata valid from cycle c+3; a gated read needs the clock edges ending cycles c, c+1 and c+2.

module brc_basis_ram (
  input  logic        clk,
  input  logic        eng_en,
  input  logic        eng_we,
  input  logic [7:0]  eng_addr,
  input  logic [31:0] eng_wdata,
  input  logic        host_en,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        stall,
  output logic [31:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  // host first, engine holds its request
  assign stall = host_en;

  // launch flops beside the macro
  always_ff @(posedge clk) begin
    macro_ce <= host_en | eng_en;
    if (host_en) begin
      macro_we <= host_we;
      macro_addr <= host_addr;
      macro_wdata <= host_wdata;
    end else begin
      macro_we <= eng_we;
      macro_addr <= eng_addr;
      macro_wdata <= eng_wdata;
    end
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // read register straight out of the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
