// Coefficient synthesizer unit testbench

`timescale 1ns/1ps

module brc_coef_synth_tb #(
  parameter int TAPS = 6
);

  localparam int J = (TAPS + 1) / 2;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              syn_clk;
  logic              syn_en;
  logic              start = 1'b0;
  logic              cancel = 1'b0;
  logic [3*J*12-1:0] base_flat;
  logic              weights_valid = 1'b0;

  logic              weight_en;
  logic [5:0]        weight_addr;
  logic              weight_stall;
  logic [20:0]       weight_rdata;
  logic              basis_en;
  logic [7:0]        basis_addr;
  logic              basis_stall;
  logic [31:0]       basis_rdata;

  logic              shadow_we;
  logic [1:0]        shadow_band;
  logic [2:0]        shadow_index;
  logic [11:0]       shadow_data;
  logic              busy;

  // host ports of the two memories
  logic              weight_host_en = 1'b0;
  logic              weight_host_we = 1'b0;
  logic [5:0]        weight_host_addr = '0;
  logic [20:0]       weight_host_wdata = '0;
  logic              basis_host_en = 1'b0;
  logic              basis_host_we = 1'b0;
  logic [7:0]        basis_host_addr = '0;
  logic [31:0]       basis_host_wdata = '0;
  logic [2:0]        host_hold = '0;
  int                stall_percent = 0;

  int errors = 0;

  always #0.4445 clk = ~clk;

  assign syn_en = rst | start | cancel | busy | weight_host_en | basis_host_en | (|host_hold);

  brc_clock_gate u_gate (
    .clk         (clk),
    .enable      (syn_en),
    .test_enable (1'b0),
    .gated_clk   (syn_clk)
  );

  brc_coef_synth #(
    .TAPS (TAPS)
  ) dut (
    .clk           (syn_clk),
    .rst           (rst),
    .start         (start),
    .cancel        (cancel),
    .base_flat     (base_flat),
    .weights_valid (weights_valid),
    .weight_en     (weight_en),
    .weight_addr   (weight_addr),
    .weight_stall  (weight_stall),
    .weight_rdata  (weight_rdata),
    .basis_en      (basis_en),
    .basis_addr    (basis_addr),
    .basis_stall   (basis_stall),
    .basis_rdata   (basis_rdata),
    .shadow_we     (shadow_we),
    .shadow_band   (shadow_band),
    .shadow_index  (shadow_index),
    .shadow_data   (shadow_data),
    .busy          (busy)
  );

  brc_weight_ram u_weight_ram (
    .clk        (syn_clk),
    .eng_en     (weight_en),
    .eng_we     (1'b0),
    .eng_addr   (weight_addr),
    .eng_wdata  ('0),
    .host_en    (weight_host_en),
    .host_we    (weight_host_we),
    .host_addr  (weight_host_addr),
    .host_wdata (weight_host_wdata),
    .stall      (weight_stall),
    .rdata      (weight_rdata)
  );

  brc_basis_ram u_basis_ram (
    .clk        (syn_clk),
    .eng_en     (basis_en),
    .eng_we     (1'b0),
    .eng_addr   (basis_addr),
    .eng_wdata  ('0),
    .host_en    (basis_host_en),
    .host_we    (basis_host_we),
    .host_addr  (basis_host_addr),
    .host_wdata (basis_host_wdata),
    .stall      (basis_stall),
    .rdata      (basis_rdata)
  );

  // reference contents
  logic [15:0]        weight [32];
  logic signed [15:0] entry_a [2][4][16];
  logic signed [15:0] entry_b [2][4][16];
  logic signed [11:0] base [3][4];

  // shadow set as written
  logic [11:0] shadow [3][4];
  int          writes [3][4];

  always @(posedge clk) begin
    if (shadow_we === 1'b1) begin
      shadow[shadow_band][shadow_index] <= shadow_data;
      writes[shadow_band][shadow_index]++;
    end
  end

  // hold each host access's clock edges open, like the register bank
  always @(posedge clk) begin
    host_hold <= {host_hold[1:0], weight_host_en | basis_host_en};
  end

  // random host reads against the engine
  always @(posedge clk) begin
    if (!rst && busy && stall_percent > 0 && !weight_host_we && !basis_host_we) begin
      if ($urandom_range(99) < stall_percent) begin
        weight_host_en <= $urandom_range(1);
        weight_host_addr <= 6'($urandom);
        basis_host_en <= $urandom_range(1);
        basis_host_addr <= 8'($urandom);
      end else begin
        weight_host_en <= 1'b0;
        basis_host_en <= 1'b0;
      end
    end
  end

  // the formula of the specification, computed independently
  function automatic logic signed [11:0] expected(input int b, input int j);
    longint sum;
    longint quotient;
    longint remainder;
    longint w0;
    longint w1;
    sum = longint'(base[b][j]) * (longint'(1) << 20);
    for (int i = 0; i < 16; i++) begin
      w0 = weights_valid ? longint'(weight[i]) : 32768;
      w1 = weights_valid ? longint'(weight[16 + i]) : 32768;
      case (b)
        0: sum += w0 * longint'(entry_a[0][j][i]);
        1: sum += (65536 - w0) * longint'(entry_b[0][j][i]) + w1 * longint'(entry_a[1][j][i]);
        default: sum += (65536 - w1) * longint'(entry_b[1][j][i]);
      endcase
    end
    quotient = sum >>> 20;
    remainder = sum - quotient * (longint'(1) << 20);
    if (remainder > (1 << 19) || (remainder == (1 << 19) && quotient[0])) begin
      quotient++;
    end
    if (quotient > 2047) begin
      quotient = 2047;
    end
    if (quotient < -2048) begin
      quotient = -2048;
    end
    return 12'(quotient);
  endfunction

  task automatic host_write_memories();
    for (int a = 0; a < 32; a++) begin
      @(posedge clk);
      weight_host_en <= 1'b1;
      weight_host_we <= 1'b1;
      weight_host_addr <= 6'(a);
      weight_host_wdata <= {5'(a), weight[a]};
    end
    for (int a = 0; a < 256; a++) begin
      automatic int r = a / 128;
      automatic int j = (a / 16) % 8;
      automatic int i = a % 16;
      @(posedge clk);
      weight_host_en <= 1'b0;
      weight_host_we <= 1'b0;
      basis_host_en <= 1'b1;
      basis_host_we <= 1'b1;
      basis_host_addr <= 8'(a);
      if (j < J) begin
        basis_host_wdata <= {entry_b[r][j][i], entry_a[r][j][i]};
      end else begin
        basis_host_wdata <= 32'(a) * 32'h01010101;
      end
    end
    @(posedge clk);
    basis_host_en <= 1'b0;
    basis_host_we <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_and_check(input string name);
    int cycles;
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        base_flat[(b*J+j)*12 +: 12] = base[b][j];
        writes[b][j] = 0;
        shadow[b][j] = 'x;
      end
    end
    host_write_memories();
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    @(negedge clk);
    if (busy !== 1'b1) begin
      $error("%s: busy did not rise", name);
      errors++;
    end
    while (busy !== 1'b0 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    weight_host_en <= 1'b0;
    basis_host_en <= 1'b0;
    repeat (20) @(posedge clk);
    if (busy !== 1'b0) begin
      $error("%s: busy did not fall", name);
      errors++;
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        if (writes[b][j] != 1) begin
          $error("%s: coefficient %0d of band %0d written %0d times", name, j, b, writes[b][j]);
          errors++;
        end
        if (shadow[b][j] !== expected(b, j)) begin
          $error("%s: coefficient %0d of band %0d is %0d, expected %0d", name, j, b,
                 $signed(shadow[b][j]), expected(b, j));
          errors++;
        end
      end
    end
    $display("synth: %s done in %0d cycles", name, cycles);
  endtask

  task automatic fill_random();
    for (int i = 0; i < 32; i++) begin
      weight[i] = 16'($urandom);
    end
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          entry_a[r][j][i] = 16'($urandom);
          entry_b[r][j][i] = 16'($urandom);
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < 4; j++) begin
        base[b][j] = 12'($urandom);
      end
    end
  endtask

  task automatic fill_constant(input logic [15:0] w, input logic signed [15:0] ea,
                               input logic signed [15:0] eb, input logic signed [11:0] b0);
    for (int i = 0; i < 32; i++) begin
      weight[i] = w;
    end
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 16; i++) begin
          entry_a[r][j][i] = ea;
          entry_b[r][j][i] = eb;
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < 4; j++) begin
        base[b][j] = b0;
      end
    end
  endtask

  initial begin
    int shadow_writes;

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // random tables, with and without valid weights
    for (int n = 0; n < 6; n++) begin
      fill_random();
      weights_valid = n[0];
      stall_percent = (n >= 2) ? 30 : 0;
      run_and_check($sformatf("random %0d", n));
    end

    // extremes and saturation
    weights_valid = 1'b1;
    stall_percent = 0;
    fill_constant(16'hffff, 16'sh7fff, 16'sh7fff, 12'sh7ff);
    run_and_check("positive full scale");
    fill_constant(16'hffff, -16'sh8000, -16'sh8000, -12'sh800);
    run_and_check("negative full scale");
    fill_constant(16'h0000, -16'sh8000, 16'sh7fff, 12'sh000);
    run_and_check("zero weight");
    fill_constant(16'hffff, 16'sh0000, 16'sh0000, -12'sh800);
    run_and_check("base only");

    // exact ties: 0x8000 times an entry of 16 is half an output step
    weights_valid = 1'b0;
    for (int n = 0; n < 8; n++) begin
      fill_constant(16'h8000, 16'sh0000, 16'sh0000, 12'(n - 4));
      entry_a[0][0][3] = 16'sd16;
      entry_a[0][1][5] = -16'sd16;
      entry_b[0][1][7] = 16'sd48;
      entry_a[1][0][2] = -16'sd48;
      entry_b[1][J-1][15] = 16'sd16;
      entry_b[1][0][0] = 16'sd16;
      entry_b[1][0][1] = 16'sd1;
      run_and_check($sformatf("tie %0d", n));
    end

    // a cancel stops the run; the next run completes
    weights_valid = 1'b1;
    fill_random();
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        base_flat[(b*J+j)*12 +: 12] = base[b][j];
        writes[b][j] = 0;
      end
    end
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (40) @(posedge clk);
    cancel <= 1'b1;
    @(posedge clk);
    cancel <= 1'b0;
    repeat (2) @(posedge clk);
    if (busy !== 1'b0) begin
      $error("cancel: busy still high");
      errors++;
    end
    shadow_writes = 0;
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        shadow_writes += writes[b][j];
      end
    end
    repeat (200) @(posedge clk);
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        shadow_writes -= writes[b][j];
      end
    end
    if (shadow_writes != 0) begin
      $error("cancel: shadow written after the cancel");
      errors++;
    end
    run_and_check("after cancel");

    $display("synth: TAPS %0d, %0d errors", TAPS, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
