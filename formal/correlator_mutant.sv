// Correlator against its sum_pending mutant

module correlator_mutant (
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

  logic [2:0]  snap_re [2];
  logic [5:0]  snap_raddr [2];
  logic        noise_en [2];
  logic        noise_we [2];
  logic [5:0]  noise_addr [2];
  logic [27:0] noise_wdata [2];
  logic        busy [2];
  logic        started;
  logic        registers_agree;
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
    .snap_re     (snap_re[0]),
    .snap_raddr  (snap_raddr[0]),
    .snap_stall  (snap_stall),
    .snap_rdata0 (snap_rdata0),
    .snap_rdata1 (snap_rdata1),
    .snap_rdata2 (snap_rdata2),
    .noise_en    (noise_en[0]),
    .noise_we    (noise_we[0]),
    .noise_addr  (noise_addr[0]),
    .noise_wdata (noise_wdata[0]),
    .noise_stall (noise_stall),
    .noise_rdata (noise_rdata),
    .busy        (busy[0])
  );

  brc_correlator_mutant u_mutant (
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
    .snap_re     (snap_re[1]),
    .snap_raddr  (snap_raddr[1]),
    .snap_stall  (snap_stall),
    .snap_rdata0 (snap_rdata0),
    .snap_rdata1 (snap_rdata1),
    .snap_rdata2 (snap_rdata2),
    .noise_en    (noise_en[1]),
    .noise_we    (noise_we[1]),
    .noise_addr  (noise_addr[1]),
    .noise_wdata (noise_wdata[1]),
    .noise_stall (noise_stall),
    .noise_rdata (noise_rdata),
    .busy        (busy[1])
  );

  // Control registers that must agree between the two; the data registers
  // take no input from sum_pending, which only these read
  assign registers_agree =
    u_design.issue_state == u_mutant.issue_state &&
    u_design.busy == u_mutant.busy &&
    u_design.issue_bin == u_mutant.issue_bin &&
    u_design.issue_word == u_mutant.issue_word &&
    u_design.flush_count == u_mutant.flush_count &&
    u_design.post_state == u_mutant.post_state &&
    u_design.post_count == u_mutant.post_count &&
    u_design.wait_count == u_mutant.wait_count &&
    u_design.post_bin == u_mutant.post_bin &&
    {u_design.s1_valid, u_design.s2_valid, u_design.s3_valid, u_design.s4_valid, u_design.s5_valid,
     u_design.s6_valid, u_design.s7_valid, u_design.s8_valid, u_design.s9_valid, u_design.s10_valid} ==
    {u_mutant.s1_valid, u_mutant.s2_valid, u_mutant.s3_valid, u_mutant.s4_valid, u_mutant.s5_valid,
     u_mutant.s6_valid, u_mutant.s7_valid, u_mutant.s8_valid, u_mutant.s9_valid, u_mutant.s10_valid} &&
    {u_design.s1_last, u_design.s2_last, u_design.s3_last, u_design.s4_last, u_design.s5_last,
     u_design.s6_last, u_design.s7_last, u_design.s8_last, u_design.s9_last, u_design.s10_last} ==
    {u_mutant.s1_last, u_mutant.s2_last, u_mutant.s3_last, u_mutant.s4_last, u_mutant.s5_last,
     u_mutant.s6_last, u_mutant.s7_last, u_mutant.s8_last, u_mutant.s9_last, u_mutant.s10_last};

  // start both from the core reset and one power-up state
  initial started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    stall_before <= noise_stall;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (registers_agree && u_design.sum_pending == u_mutant.sum_pending);
    end
  end

  // The noise memory stalls at most one cycle in two while the correlator is
  // busy, as host_stall proves for the register port.
  always_comb begin
    if (started && busy[0]) begin
      assume (!(noise_stall && stall_before));
    end
  end

  // the design's own behaviour, as correlator_pending proves
  always_comb begin
    if (started) begin
      assume (!(u_design.s10_valid && u_design.s10_last) || (u_design.post_state == 4'd0 && !u_design.sum_pending));
      assume (!u_design.sum_pending || u_design.post_state == 4'd0);
    end
  end

  // The mutant holds sum_pending one cycle longer, while the power unit is
  // already past idle (POST_ABS), and nothing else differs.
  always_comb begin
    if (started) begin
      assert (registers_agree);
      assert (u_design.sum_pending == u_mutant.sum_pending
              || (u_design.post_state == 4'd1 && !u_design.sum_pending && u_mutant.sum_pending));
    end
  end

  // the ports agree wherever they are used
  always_comb begin
    if (started) begin
      assert (busy[0] == busy[1]);
      assert (snap_re[0] == snap_re[1]);
      assert (snap_re[0] == 3'b000 || snap_raddr[0] == snap_raddr[1]);
      assert (noise_en[0] == noise_en[1]);
      assert (!noise_en[0] || (noise_we[0] == noise_we[1] && noise_addr[0] == noise_addr[1]));
    end
  end

endmodule
