// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int FLUSH_CYCLES = 12;
  localparam int ACK_LIMIT = 100;
  localparam int READS = 18;

  // Registers read after the reset, with the reset values of the interface
  // guide; the ID's low byte is the tap count, which the build sets
  localparam logic [11:0] READ_ADDR [READS] = '{
    12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008,
    12'h010, 12'h015, 12'h01B, 12'h020, 12'h025, 12'h02B, 12'h030, 12'h035, 12'h03B};
  localparam logic [31:0] READ_VALUE [READS] = '{
    32'hC0BA0100, 32'h0, 32'h8, 32'h0, 32'h0, 32'h4, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] READ_MASK [READS] = '{
    32'hFFFFFF00, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
    32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [55:0] out_data;
  logic        host_req;
  logic [11:0] host_addr;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        scan_en;
  logic [15:0] scan_out;

  int          seed;
  int          core_cycles;
  int          cycles_since_fall;
  int          unknown_ack;
  int          unknown_judged_scan;
  int          unknown_other_scan;
  int          nonzero_out;
  int          checked;
  int          last_nonzero_cycle;
  int          reads_done;
  int          bad_reads;
  bit          reset_fell;
  bit          reset_done;
  bit          ack_low_at_release;
  bit          host_stuck;
  logic [15:0] scan_judged;
  logic [15:0] scan_released;
  real         reg_phase;
  real         reset_start;
  real         first_known_ack;

  // The engine stays idle: no band traffic and no dead time
  coosa_brc dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .band0_valid (1'b0),
    .band0_data  (40'd0),
    .band1_valid (1'b0),
    .band1_data  (40'd0),
    .band2_valid (1'b0),
    .band2_data  (40'd0),
    .quiet       (1'b0),
    .out_data    (out_data),
    .host_req    (host_req),
    .host_we     (1'b0),
    .host_addr   (host_addr),
    .host_wdata  (32'd0),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // Run the two clocks, asynchronous to each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_phase = real'($urandom(seed) % 5000) / 1000.0;
    reg_clk = 1'b0;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Count core cycles from the fall of the core reset
  always @(posedge core_clk) begin
    if (reset_fell) cycles_since_fall <= cycles_since_fall + 1;
  end

  // Check the outputs in the middle of every core cycle after the reset
  always @(negedge core_clk) begin
    if (reset_done) begin
      checked++;
      if ($isunknown(host_ack)) begin
        if (unknown_ack < 5) $display("reset xcheck: host_ack unknown at %.3f ns", $realtime);
        unknown_ack++;
      end else if (first_known_ack < 0.0) begin
        first_known_ack = $realtime;
      end
      if ($isunknown(scan_out & scan_judged)) begin
        if (unknown_judged_scan < 5) $display("reset xcheck: scan_out %b at %.3f ns, judged bits %b",
                                              scan_out, $realtime, scan_judged);
        unknown_judged_scan++;
      end
      if ($isunknown(scan_out & ~scan_judged)) unknown_other_scan++;
    end
    if (reset_fell && out_data !== '0) last_nonzero_cycle = cycles_since_fall;
    if (reset_fell && cycles_since_fall >= FLUSH_CYCLES && out_data !== '0) begin
      if (nonzero_out < 5) $display("reset xcheck: out_data %h at %.3f ns, core cycle %0d after the reset fell",
                                    out_data, $realtime, cycles_since_fall);
      nonzero_out++;
    end
  end

  // Judge the read data while host_ack is high
  function automatic bit read_bad(int index);
    if ($isunknown(host_rdata) || ((host_rdata ^ READ_VALUE[index]) & READ_MASK[index]) != 0) begin
      $display("reset xcheck: read of 0x%03h gives %h while host_ack is high, expected %h", READ_ADDR[index],
               host_rdata, READ_VALUE[index]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read the registers from the first register cycle after the reset, with
  // the four-phase handshake, driving and sampling 0.5 ns after the edge
  initial begin
    int waited;
    bit bad;
    host_req = 1'b0;
    host_addr = '0;
    reads_done = 0;
    bad_reads = 0;
    host_stuck = 1'b0;
    wait (reset_done);
    for (int index = 0; index < READS && !host_stuck; index++) begin
      @(posedge reg_clk);
      #0.5;
      host_req = 1'b1;
      host_addr = READ_ADDR[index];
      if (index == 0) $display("reset xcheck: first read raised at %.3f ns, %.3f ns after the release",
                               $realtime, $realtime - reset_start - RESET_NS);
      waited = 0;
      do begin
        @(posedge reg_clk);
        #0.5;
        waited++;
      end while (host_ack !== 1'b1 && waited < ACK_LIMIT);
      if (host_ack !== 1'b1) begin
        $display("reset xcheck: no acknowledge for the read of 0x%03h within %0d register cycles, host_ack %b",
                 READ_ADDR[index], ACK_LIMIT, host_ack);
        host_stuck = 1'b1;
      end else begin
        bad = read_bad(index);
        $display("reset xcheck: read of 0x%03h gives %h", READ_ADDR[index], host_rdata);
        @(posedge reg_clk);
        #0.5;
        if (host_ack === 1'b1) bad |= read_bad(index);
        if (bad) bad_reads++;
        host_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          #0.5;
          waited++;
        end while (host_ack !== 1'b0 && waited < ACK_LIMIT);
        if (host_ack !== 1'b0) begin
          $display("reset xcheck: host_ack %b after the read of 0x%03h ended", host_ack, READ_ADDR[index]);
          host_stuck = 1'b1;
        end else begin
          reads_done++;
        end
      end
    end
  end

  initial begin
    unknown_ack = 0;
    unknown_judged_scan = 0;
    unknown_other_scan = 0;
    nonzero_out = 0;
    checked = 0;
    last_nonzero_cycle = 0;
    cycles_since_fall = 0;
    reset_fell = 1'b0;
    reset_done = 1'b0;
    first_known_ack = -1.0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (!$value$plusargs("cycles=%d", core_cycles)) core_cycles = 2000;

    // Judge the scan outputs whose chain ends on a flop that the reset defines;
    // a synchronizer of a reset shows the released reset at the end
    if (!$value$plusargs("scan_judged=%h", scan_judged)) scan_judged = '0;
    if (!$value$plusargs("scan_released=%h", scan_released)) scan_released = '0;

    // Let the clocks run on the unknown state, then assert both resets for
    // exactly their minimum at a seed-dependent phase of the core clock
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(20.0 + real'($urandom(seed + 1) % 889) / 1000.0);
    reset_start = $realtime;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fell = 1'b1;
    $display("reset xcheck: seed %0d, reg_clk phase %.3f ns, both resets low at %.3f ns for %.1f ns",
             seed, reg_phase, reset_start, RESET_NS);
    #(RESET_NS);
    ack_low_at_release = host_ack === 1'b0;
    $display("reset xcheck: host_ack %b at the end of the reset", host_ack);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_done = 1'b1;
    $display("reset xcheck: resets released at %.3f ns, %0d core cycles after the fall", $realtime, cycles_since_fall);

    // Run, then report
    repeat (core_cycles) @(posedge core_clk);
    $display("reset xcheck: %0d core cycles (%0d register cycles) checked after the reset",
             checked, int'(checked * CORE_PERIOD / REG_PERIOD));
    if (first_known_ack < 0.0) $display("reset xcheck: host_ack unknown in %0d cycles, never known", unknown_ack);
    else $display("reset xcheck: host_ack unknown in %0d cycles, first known at %.3f ns", unknown_ack, first_known_ack);
    $display("reset xcheck: %0d register reads from the first register cycle after the reset: %0d done and %0d with bad data",
             READS, reads_done, bad_reads);
    $display("reset xcheck: out_data zero from core cycle %0d after the reset fell, not zero in %0d cycles from cycle %0d",
             last_nonzero_cycle + 1, nonzero_out, FLUSH_CYCLES);
    $display("reset xcheck: scan_out %b at the end, judged bits %b unknown in %0d cycles, the others unknown in %0d (not judged)",
             scan_out, scan_judged, unknown_judged_scan, unknown_other_scan);
    if ((scan_out & scan_released) !== scan_released)
      $display("reset xcheck: scan_out bits %b do not show the released reset", scan_released);
    if (checked > 0 && ack_low_at_release && unknown_ack == 0 && nonzero_out == 0 && reads_done == READS &&
        bad_reads == 0 && unknown_judged_scan == 0 && (scan_out & scan_released) === scan_released) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
      $error("reset xcheck: an output is unknown or wrong after the reset");
    end
    $finish;
  end

endmodule
