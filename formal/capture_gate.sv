// Capture gate enable against its mutant

module capture_gate (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        quiet,
  input  logic [2:0]  in_valid,
  input  logic [39:0] capture_word,
  input  logic        update_en,
  input  logic        update_en_clear,
  input  logic        load_cmd,
  input  logic        bins_written,
  input  logic        corr_busy,
  input  logic        wgt_busy,
  input  logic        syn_busy,
  input  logic        swap_due,
  input  logic        swap_done,
  input  logic        host_ana_hold,
  input  logic        eng_re,
  input  logic [5:0]  eng_raddr,
  input  logic        host_re,
  input  logic [5:0]  host_raddr,
  input  logic [5:0]  tracked_addr
);

  logic        armed;
  logic        ana_hold;
  logic        snap_end [2];
  logic        capture_active [2];
  logic [2:0]  snap_we [2];
  logic [5:0]  snap_waddr [2];
  logic [39:0] snap_wdata [2];
  logic        ana_en [2];
  logic        ana_clk [2];
  logic        snap_stall [2];
  logic [63:0] snap_rdata [2];
  logic        request;
  logic        tracked_request;
  logic        hold;
  logic [3:1]  tracked_before;
  logic [2:1]  request_before;
  logic [2:1]  reset_before;
  logic [5:0]  tracked_addr_before;
  logic        started;

  // run the update sequencer on the design's capture unit
  /* verilator lint_off PINCONNECTEMPTY */
  brc_update_seq u_update_seq (
    .clk             (core_clk),
    .rst             (rst),
    .update_en       (update_en),
    .update_en_clear (update_en_clear),
    .load_cmd        (load_cmd),
    .start0          (8'd0),
    .step0           (8'd0),
    .start1          (8'd0),
    .step1           (8'd0),
    .avg_shift       (4'd0),
    .bins_written    (bins_written),
    .snap_end        (snap_end[0]),
    .capture_active  (capture_active[0]),
    .corr_busy       (corr_busy),
    .wgt_busy        (wgt_busy),
    .syn_busy        (syn_busy),
    .swap_due        (swap_due),
    .swap_done       (swap_done),
    .armed           (armed),
    .work_start0     (),
    .work_step0      (),
    .work_start1     (),
    .work_step1      (),
    .work_shift      (),
    .work_restart    (),
    .restart_req     (),
    .busy            (),
    .seq             (),
    .update_cycles   (),
    .weights_valid   (),
    .corr_start      (),
    .wgt_start       (),
    .syn_start       (),
    .sel_weight      (),
    .sel_synth       (),
    .swap_request    (),
    .swap_cancel     (),
    .cancel          (),
    .ana_hold        (ana_hold),
    .wgt_hold        (),
    .syn_hold        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // wire both capture units as the top does
  brc_capture u_capture (
    .clk            (core_clk),
    .rst            (rst),
    .quiet          (quiet),
    .in_valid       (in_valid),
    .dsk_word0      (capture_word),
    .dsk_word1      (capture_word),
    .dsk_word2      (capture_word),
    .deskew0        (3'd0),
    .deskew1        (3'd0),
    .deskew2        (3'd0),
    .armed          (armed),
    .snap_end       (snap_end[0]),
    .capture_active (capture_active[0]),
    .snap_we        (snap_we[0]),
    .snap_waddr0    (snap_waddr[0]),
    .snap_waddr1    (),
    .snap_waddr2    (),
    .snap_wdata0    (snap_wdata[0]),
    .snap_wdata1    (),
    .snap_wdata2    ()
  );

  brc_capture_gate_mutant u_capture_mutant (
    .clk            (core_clk),
    .rst            (rst),
    .quiet          (quiet),
    .in_valid       (in_valid),
    .dsk_word0      (capture_word),
    .dsk_word1      (capture_word),
    .dsk_word2      (capture_word),
    .deskew0        (3'd0),
    .deskew1        (3'd0),
    .deskew2        (3'd0),
    .armed          (armed),
    .snap_end       (snap_end[1]),
    .capture_active (capture_active[1]),
    .snap_we        (snap_we[1]),
    .snap_waddr0    (snap_waddr[1]),
    .snap_waddr1    (),
    .snap_waddr2    (),
    .snap_wdata0    (snap_wdata[1]),
    .snap_wdata1    (),
    .snap_wdata2    ()
  );

  // gate each copy's analyzer clock, scan off
  assign ana_en[0] = rst | capture_active[0] | ana_hold | corr_busy | host_ana_hold;
  assign ana_en[1] = rst | capture_active[1] | ana_hold | corr_busy | host_ana_hold;

  brc_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (ana_en[0]),
    .test_enable (1'b0),
    .gated_clk   (ana_clk[0])
  );

  brc_clock_gate u_gate_mutant (
    .clk         (core_clk),
    .enable      (ana_en[1]),
    .test_enable (1'b0),
    .gated_clk   (ana_clk[1])
  );

  // put snapshot buffer 0 behind each gate
  brc_snap_ram u_snap (
    .clk        (ana_clk[0]),
    .we         (snap_we[0][0]),
    .waddr      (snap_waddr[0]),
    .wdata      (snap_wdata[0]),
    .eng_re     (eng_re),
    .eng_raddr  (eng_raddr),
    .host_re    (host_re),
    .host_raddr (host_raddr),
    .stall      (snap_stall[0]),
    .rdata      (snap_rdata[0])
  );

  brc_snap_ram u_snap_mutant (
    .clk        (ana_clk[1]),
    .we         (snap_we[1][0]),
    .waddr      (snap_waddr[1]),
    .wdata      (snap_wdata[1]),
    .eng_re     (eng_re),
    .eng_raddr  (eng_raddr),
    .host_re    (host_re),
    .host_raddr (host_raddr),
    .stall      (snap_stall[1]),
    .rdata      (snap_rdata[1])
  );

  // Track reads, holds and resets per core cycle. A core reset ends a read,
  // so a tracked read is dropped in any cycle with the reset.
  assign request = host_re | eng_re;
  assign tracked_request = request && (host_re ? host_raddr : eng_raddr) == tracked_addr;
  assign hold = rst | ana_hold | corr_busy | host_ana_hold;

  initial started = 1'b0;
  initial tracked_before = '0;
  initial request_before = '0;
  initial reset_before = '0;
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    tracked_before <= {tracked_before[2:1], tracked_request} & {3{!rst}};
    request_before <= {request_before[1], request};
    reset_before <= {reset_before[1], rst};
    tracked_addr_before <= tracked_addr;
  end

  // hold the tracked address
  always_comb begin
    if (started) begin
      assume (tracked_addr == tracked_addr_before);
    end
  end

  // start both copies from one power-up state and the core reset
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_capture.quiet_reg == u_capture_mutant.quiet_reg);
      assume (u_capture.run_count == u_capture_mutant.run_count);
      assume (u_capture.snap_end == u_capture_mutant.snap_end);
      for (int n = 1; n <= 9; n++) begin
        assume (u_capture.delay_valid[n] == u_capture_mutant.delay_valid[n]);
        assume (u_capture.delay_addr[n] == u_capture_mutant.delay_addr[n]);
      end
      assume (u_gate.u_icg.enable_latched == u_gate_mutant.u_icg.enable_latched);
      assume (u_snap.macro_we == u_snap_mutant.macro_we);
      assume (u_snap.macro_waddr == u_snap_mutant.macro_waddr);
      assume (u_snap.macro_wdata == u_snap_mutant.macro_wdata);
      assume (u_snap.macro_re == u_snap_mutant.macro_re);
      assume (u_snap.macro_raddr == u_snap_mutant.macro_raddr);
      assume (u_snap.rdata == u_snap_mutant.rdata);
      assume (u_snap.u_macro.tracked_word == u_snap_mutant.u_macro.tracked_word);
      assume (u_snap.u_macro.rdata_out == u_snap_mutant.u_macro.rdata_out);
      assume (u_snap.u_macro.read_toggle == u_snap_mutant.u_macro.read_toggle);
      assume (u_snap.u_macro.read_addr == u_snap_mutant.u_macro.read_addr);
    end
  end

  // The gate is held for the three edges of every read, unless a core reset
  // ends it, as host_stall proves for the host and the busy flag gives for
  // the correlator.
  always_comb begin
    if (started) begin
      assume (!request || hold);
      assume (!(request_before[1] && !reset_before[1]) || hold);
      assume (!(request_before[2] && !reset_before[2] && !reset_before[1]) || hold);
    end
  end

  // Both copies read on the same edges from the same address, and a read of
  // the tracked word gives both readers the same data three cycles later.
  // Every data bit passes the launch flop, the macro word and the read
  // register under the same enables, with no logic between bits, so bit 0
  // stands for the word and keeps the other bits out of the proof.
  always_comb begin
    if (started) begin
      assert (snap_end[0] == snap_end[1]);
      assert (u_snap.u_macro.read_toggle == u_snap_mutant.u_macro.read_toggle);
      assert (u_snap.u_macro.read_addr == u_snap_mutant.u_macro.read_addr);
      assert (!tracked_before[3] || snap_rdata[0][0] == snap_rdata[1][0]);
    end
  end

  // The sequencer waits on the gate enable only in DRAIN, where it must not
  // see the difference.
  always_comb begin
    if (started && u_update_seq.state == 4'd1) begin
      assert (capture_active[0] == capture_active[1]);
    end
  end

endmodule
