// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_OVERLAP = 64;
  localparam real PERIOD = 5.0;

  logic        clock;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [55:0] out_data;

  logic [15:0] shifted_in [MAX_CYCLES];
  logic [15:0] seen_out [MAX_CYCLES];
  int          cycles;
  int          expected_length [CHAINS];
  int          expected_parity [CHAINS];
  int          seed;
  int          failures;

  // Both clocks come from one source in shift, as the tester drives them
  coosa_brc dut (
    .core_clk    (clock),
    .reg_clk     (clock),
    .core_rst_n  (1'b1),
    .reg_rst_n   (1'b1),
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  // Find the lag and polarity at which a chain's output repeats its input
  function automatic void measure(input int chain, output int lag, output int parity);
    lag = -1;
    parity = -1;
    for (int delay = 1; delay + MIN_OVERLAP <= cycles; delay++) begin
      logic first;
      bit match;
      first = seen_out[delay][chain] ^ shifted_in[0][chain];
      if ($isunknown(first)) continue;
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        if (seen_out[t][chain] !== (shifted_in[t - delay][chain] ^ first)) match = 1'b0;
      end
      if (match) begin
        lag = delay;
        parity = int'(first);
        return;
      end
    end
  endfunction

  initial begin
    string name;
    int lag;
    int parity;

    // Read the run's settings
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES || cycles <= MIN_OVERLAP) begin
      $fatal(1, "scan shift: +cycles=N must lie between %0d and %0d", MIN_OVERLAP + 1, MAX_CYCLES);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected_length[chain])) expected_length[chain] = 0;
      name = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(name, expected_parity[chain])) expected_parity[chain] = -1;
    end
    void'($urandom(seed));

    // Shift a random pattern into every chain, from an unknown start
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan shift: %0d cycles at %.1f ns, scan_en high", cycles, PERIOD);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      seen_out[t] = scan_out;
      shifted_in[t] = 16'($urandom);
      scan_in = shifted_in[t];
      if (t % 200 == 0) $display("scan shift: cycle %0d, scan_out %h", t, scan_out);
    end

    // Compare each chain's output with its input
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, lag, parity);
      if (lag > 0 && lag == expected_length[chain] && parity == expected_parity[chain]) begin
        $display("scan shift: chain %2d length %4d %s PASS", chain, lag, parity ? "inverted" : "true");
      end else begin
        failures++;
        if (lag < 0) begin
          $display("scan shift: chain %2d scan_out never repeats scan_in FAIL", chain);
        end else begin
          $display("scan shift: chain %2d expected length %0d parity %0d, measured %0d parity %0d FAIL",
                   chain, expected_length[chain], expected_parity[chain], lag, parity);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
