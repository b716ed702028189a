// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int FLUSH_CYCLES = 12;

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [55:0] out_data;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        scan_en;
  logic [15:0] scan_out;

  int    seed;
  int    core_cycles;
  int    cycles_since_fall;
  int    unknown_ack;
  int    unknown_scan;
  int    nonzero_out;
  int    checked;
  int    last_nonzero_cycle;
  bit    reset_fell;
  bit    reset_done;
  bit    ack_low_at_release;
  real   reg_phase;
  real   reset_start;
  real   first_known_ack;

  // The engine stays idle: no band traffic, no dead time, no host request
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
    .host_req    (1'b0),
    .host_we     (1'b0),
    .host_addr   (12'd0),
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
      if ($isunknown(scan_out)) begin
        if (unknown_scan < 5) $display("reset xcheck: scan_out %h at %.3f ns", scan_out, $realtime);
        unknown_scan++;
      end
    end
    if (reset_fell && out_data !== '0) last_nonzero_cycle = cycles_since_fall;
    if (reset_fell && cycles_since_fall >= FLUSH_CYCLES && out_data !== '0) begin
      if (nonzero_out < 5) $display("reset xcheck: out_data %h at %.3f ns, core cycle %0d after the reset fell",
                                    out_data, $realtime, cycles_since_fall);
      nonzero_out++;
    end
  end

  initial begin
    unknown_ack = 0;
    unknown_scan = 0;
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
    // Report scan_out without judging it: in functional mode it shows the chain
    // tails, which the interface guide leaves unspecified
    $display("reset xcheck: scan_out unknown in %0d cycles, %b at the end (not judged)", unknown_scan, scan_out);
    $display("reset xcheck: out_data zero from core cycle %0d after the reset fell, not zero in %0d cycles from cycle %0d",
             last_nonzero_cycle + 1, nonzero_out, FLUSH_CYCLES);
    if (checked > 0 && ack_low_at_release && unknown_ack == 0 && nonzero_out == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
      $error("reset xcheck: an output is unknown or not zero after the reset");
    end
    $finish;
  end

endmodule
