// Correlator: bin sums reach an idle power unit

module correlator_pending (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic [7:0]  start0,
  input  logic [7:0]  step0,
  input  logic [7:0]  start1,
  input  logic [7:0]  step1,
  input  logic [3:0]  shift,
  input  logic        restart,
  input  logic [2:0]  snap_stall,
  input  logic [63:0] snap_rdata0,
  input  logic [63:0] snap_rdata1,
  input  logic [63:0] snap_rdata2,
  input  logic        noise_stall,
  input  logic [27:0] noise_rdata
);

  logic [2:0]  snap_re;
  logic [5:0]  snap_raddr;
  logic        noise_en;
  logic        noise_we;
  logic [5:0]  noise_addr;
  logic [27:0] noise_wdata;
  logic        busy;
  logic        started;
  logic        stall_before;

  brc_correlator u_design (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .cancel      (cancel),
    .start0      (start0),
    .step0       (step0),
    .start1      (start1),
    .step1       (step1),
    .shift       (shift),
    .restart     (restart),
    .snap_re     (snap_re),
    .snap_raddr  (snap_raddr),
    .snap_stall  (snap_stall),
    .snap_rdata0 (snap_rdata0),
    .snap_rdata1 (snap_rdata1),
    .snap_rdata2 (snap_rdata2),
    .noise_en    (noise_en),
    .noise_we    (noise_we),
    .noise_addr  (noise_addr),
    .noise_wdata (noise_wdata),
    .noise_stall (noise_stall),
    .noise_rdata (noise_rdata),
    .busy        (busy)
  );


  // start from the core reset
  initial started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    stall_before <= noise_stall;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The noise memory stalls at most one cycle in two while the correlator is
  // busy, as host_stall proves for the register port. The failure case leaves
  // this out, so that a long stall keeps the power unit busy.
`ifndef UNBOUNDED_STALL
  always_comb begin
    if (started && busy) begin
      assume (!(noise_stall && stall_before));
    end
  end
`endif

  // A bin's sums arrive only at an idle power unit with nothing pending, and a
  // pending sum is taken in the next cycle.
  always_comb begin
    if (started) begin
      assert (!(u_design.s10_valid && u_design.s10_last) || (u_design.post_state == 4'd0 && !u_design.sum_pending));
      assert (!u_design.sum_pending || u_design.post_state == 4'd0);
    end
  end

endmodule
