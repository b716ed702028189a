// Snapshot buffer behind an open analyzer gate

module analyzer_buffer (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        quiet,
  input  logic [2:0]  in_valid,
  input  logic [39:0] capture_word,
  input  logic        armed,
  input  logic        ana_hold,
  input  logic        corr_busy,
  input  logic        host_ana_hold,
  input  logic        eng_re,
  input  logic [5:0]  eng_raddr,
  input  logic        host_re,
  input  logic [5:0]  host_raddr,
  input  logic [5:0]  tracked_addr
);

  logic        snap_end;
  logic        capture_active;
  logic [2:0]  snap_we;
  logic [5:0]  snap_waddr;
  logic [39:0] snap_wdata;
  logic        ana_en [2];
  logic        ana_clk [2];
  logic        snap_stall [2];
  logic [63:0] snap_rdata [2];
  logic        host_tracked;
  logic        engine_tracked;
  logic [3:1]  host_before;
  logic [3:1]  engine_before;
  logic [2:1]  request_before;
  logic [2:1]  reset_before;
  logic [5:0]  tracked_addr_before;
  logic        started;

  // capture unit as the top wires it
  /* verilator lint_off PINCONNECTEMPTY */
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
    .snap_end       (snap_end),
    .capture_active (capture_active),
    .snap_we        (snap_we),
    .snap_waddr0    (snap_waddr),
    .snap_waddr1    (),
    .snap_waddr2    (),
    .snap_wdata0    (snap_wdata),
    .snap_wdata1    (),
    .snap_wdata2    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The design's gate and the mutant's, whose host hold is stuck at 1. The
  // failure case drops the host hold from the design's enable.
`ifdef NO_HOST_HOLD
  assign ana_en[0] = rst | capture_active | ana_hold | corr_busy;
`else
  assign ana_en[0] = rst | capture_active | ana_hold | corr_busy | host_ana_hold;
`endif
  assign ana_en[1] = 1'b1;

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

  // snapshot buffer 0 behind each gate
  brc_snap_ram u_snap (
    .clk        (ana_clk[0]),
    .we         (snap_we[0]),
    .waddr      (snap_waddr),
    .wdata      (snap_wdata),
    .eng_re     (eng_re),
    .eng_raddr  (eng_raddr),
    .host_re    (host_re),
    .host_raddr (host_raddr),
    .stall      (snap_stall[0]),
    .rdata      (snap_rdata[0])
  );

  brc_snap_ram u_snap_mutant (
    .clk        (ana_clk[1]),
    .we         (snap_we[0]),
    .waddr      (snap_waddr),
    .wdata      (snap_wdata),
    .eng_re     (eng_re),
    .eng_raddr  (eng_raddr),
    .host_re    (host_re),
    .host_raddr (host_raddr),
    .stall      (snap_stall[1]),
    .rdata      (snap_rdata[1])
  );

  // Track reads of the tracked word per core cycle. The register bank takes
  // a host read's data three cycles later unless a core reset ends the
  // access. The correlator takes an engine read's data three cycles later
  // only with its busy flag set in between, as the correlator task proves.
  assign host_tracked = host_re && host_raddr == tracked_addr;
  assign engine_tracked = eng_re && !host_re && eng_raddr == tracked_addr && corr_busy;

  initial started = 1'b0;
  initial host_before = '0;
  initial engine_before = '0;
  initial request_before = '0;
  initial reset_before = '0;
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    host_before <= {host_before[2:1], host_tracked} & {3{!rst}};
    engine_before <= {engine_before[2:1] & {2{corr_busy}}, engine_tracked} & {3{!rst}};
    request_before <= {request_before[1], host_re};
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
      assume (u_gate.u_icg.enable_latched == u_gate_mutant.u_icg.enable_latched);
      assume (u_snap.macro_we == u_snap_mutant.macro_we);
      assume (u_snap.macro_waddr == u_snap_mutant.macro_waddr);
      assume (u_snap.macro_wdata == u_snap_mutant.macro_wdata);
      assume (u_snap.macro_re == u_snap_mutant.macro_re);
      assume (u_snap.macro_raddr == u_snap_mutant.macro_raddr);
      assume (u_snap.rdata == u_snap_mutant.rdata);
      assume (u_snap.u_macro.tracked_word == u_snap_mutant.u_macro.tracked_word);
      assume (u_snap.u_macro.rdata_out == u_snap_mutant.u_macro.rdata_out);
    end
  end

  // The register bank holds the gate for a host read's three edges, as
  // host_stall proves.
  always_comb begin
    if (started) begin
      assume (!host_re || host_ana_hold);
      assume (!(request_before[1] && !reset_before[1]) || host_ana_hold);
      assume (!(request_before[2] && !reset_before[2] && !reset_before[1]) || host_ana_hold);
    end
  end

  // A taken read of the tracked word gives both readers the same word. Every
  // data bit passes the launch flop, the macro word and the read register
  // under the same enables, with no logic between bits, so bit 0 stands for
  // the word.
  always_comb begin
    if (started) begin
      assert (!(host_before[3] || engine_before[3]) || snap_rdata[0][0] == snap_rdata[1][0]);
    end
  end

endmodule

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

  // Take the tracked address from the harness, which holds it constant.
  // other_word is left undriven, so the solver picks it afresh in every
  // step and in each copy.

  // write the tracked word under the mask
  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == analyzer_buffer.tracked_addr) begin
      tracked_word <= (tracked_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read without the write of the same edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == analyzer_buffer.tracked_addr ? tracked_word : other_word;
    end
  end

endmodule
