// Register port: one host macro request at a time

module host_stall (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        reg_rst,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata
);

  logic        host_ack;
  logic [31:0] host_rdata;
  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        noise_host_en;
  logic [2:0]  snap_host_re;
  logic        noise_before;
  logic        host_ana_hold;
  logic        request;
  logic [2:1]  request_before;
  logic [2:1]  reset_before;
  logic        started;

  brc_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .clk          (core_clk),
    .rst          (rst),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  brc_reg_bank #(
    .TAPS (8)
  ) u_reg_bank (
    .clk              (core_clk),
    .rst              (rst),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .update_en        (),
    .update_en_clear  (),
    .load_cmd         (),
    .bins_written     (),
    .deskew0          (),
    .deskew1          (),
    .deskew2          (),
    .avg_shift        (),
    .region0_start    (),
    .region0_step     (),
    .region1_start    (),
    .region1_step     (),
    .base_flat        (),
    .busy             (1'b0),
    .swap_pending     (1'b0),
    .weights_valid    (1'b0),
    .restart_req      (1'b0),
    .seq              (8'd0),
    .update_cycles    (16'd0),
    .active_flat      ('0),
    .shadow_flat      ('0),
    .basis_host_en    (),
    .basis_host_we    (),
    .basis_host_addr  (),
    .basis_host_wdata (),
    .basis_rdata      (32'd0),
    .noise_host_en    (noise_host_en),
    .noise_host_addr  (),
    .noise_rdata      (28'd0),
    .weight_host_en   (),
    .weight_host_addr (),
    .weight_rdata     (21'd0),
    .snap_host_re     (snap_host_re),
    .snap_host_raddr  (),
    .snap0_rdata      (64'd0),
    .snap1_rdata      (64'd0),
    .snap2_rdata      (64'd0),
    .host_ana_hold    (host_ana_hold),
    .host_wgt_hold    (),
    .host_syn_hold    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // start from both resets
  initial started = 1'b0;
  initial request_before = '0;
  initial reset_before = '0;
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    noise_before <= noise_host_en;
    request_before <= {request_before[1], request};
    reset_before <= {reset_before[1], rst};
  end

  assign request = (|snap_host_re) | noise_host_en;

  always_comb begin
    if (!started) begin
      assume (rst && reg_rst);
    end
  end

  // the noise memory's host request never lasts two core cycles
  always_comb begin
    if (started) begin
      assert (!(noise_host_en && noise_before));
    end
  end

  // The analyzer gate is held for the edges that load the wrapper's input
  // flops, clock the macro and load the read register. A core reset cuts
  // the access short.
  always_comb begin
    if (started) begin
      assert (!request || host_ana_hold);
      assert (!(request_before[1] && !reset_before[1]) || host_ana_hold);
      assert (!(request_before[2] && !reset_before[2] && !reset_before[1]) || host_ana_hold);
    end
  end

endmodule
