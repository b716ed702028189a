// Whole-block smoke testbench

`timescale 1ns/1ps

module coosa_brc_smoke_tb;

  localparam int TAPS = 6;
  localparam int J = (TAPS + 1) / 2;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        band_valid [3];
  logic [39:0] band_data [3];
  logic        quiet = 1'b0;
  logic [55:0] out_data;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic [15:0] scan_out;

  int errors = 0;
  int accesses = 0;

  always #0.4445 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  coosa_brc #(
    .TAPS (TAPS)
  ) dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .band0_valid (band_valid[0]),
    .band0_data  (band_data[0]),
    .band1_valid (band_valid[1]),
    .band1_data  (band_data[1]),
    .band2_valid (band_valid[2]),
    .band2_data  (band_data[2]),
    .quiet       (quiet),
    .out_data    (out_data),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // random valid band words every core cycle; the quiet window is recorded
  logic [39:0] window [3][64];
  int          window_cycles = -1;

  always @(posedge core_clk) begin
    for (int b = 0; b < 3; b++) begin
      band_valid[b] <= 1'b1;
      band_data[b] <= {$urandom, $urandom};
    end
    if (window_cycles >= 0 && window_cycles < 64) begin
      quiet <= 1'b1;
      if (quiet) begin
        for (int b = 0; b < 3; b++) begin
          window[b][window_cycles] = band_data[b];
        end
        window_cycles++;
      end
    end else begin
      quiet <= 1'b0;
    end
  end

  // four-phase register access
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int timeout;
    @(posedge reg_clk);
    #0.3;
    host_req = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    timeout = 0;
    while (host_ack !== 1'b1 && timeout < 200) begin
      @(posedge reg_clk);
      #0.3;
      timeout++;
    end
    if (host_ack !== 1'b1) begin
      $error("no acknowledge at address %h", addr);
      errors++;
    end
    rdata = host_rdata;
    host_req = 1'b0;
    timeout = 0;
    while (host_ack !== 1'b0 && timeout < 200) begin
      @(posedge reg_clk);
      #0.3;
      timeout++;
    end
    accesses++;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, addr, '0, data);
    if (data !== expected) begin
      $error("read of %h gave %h, expected %h", addr, data, expected);
      errors++;
    end
  endtask

  function automatic logic [11:0] coef_address(input int base, input int b, input int j);
    return 12'(base + 4 * b + j);
  endfunction

  logic [11:0] base [3][J];
  logic [31:0] basis [256];
  logic [15:0] weight [32];

  // coefficient from the specification's formula
  function automatic logic [11:0] expected_coef(input int b, input int j);
    longint sum;
    longint q;
    longint w0;
    longint w1;
    sum = longint'($signed(base[b][j])) * 64'sd1048576;
    for (int i = 0; i < 16; i++) begin
      w0 = longint'(weight[i]);
      w1 = longint'(weight[16 + i]);
      case (b)
        0: sum += w0 * longint'($signed(basis[j * 16 + i][15:0]));
        1: sum += (65536 - w0) * longint'($signed(basis[j * 16 + i][31:16]))
                + w1 * longint'($signed(basis[128 + j * 16 + i][15:0]));
        default: sum += (65536 - w1) * longint'($signed(basis[128 + j * 16 + i][31:16]));
      endcase
    end
    q = sum >>> 20;
    if ((sum - q * 64'sd1048576) > 64'sd524288 || ((sum - q * 64'sd1048576) == 64'sd524288 && q[0])) begin
      q++;
    end
    if (q > 2047) begin
      q = 2047;
    end
    if (q < -2048) begin
      q = -2048;
    end
    return 12'(q);
  endfunction

  initial begin
    logic [31:0] data;
    int cycles;
    int nonzero;

    #60;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the output is zero from the 12th cycle after reset until the first swap
    repeat (20) @(posedge core_clk);
    #0.1;
    if (out_data !== '0) begin
      $error("out_data is %h after reset", out_data);
      errors++;
    end

    // reset values
    $display("smoke: reset values");
    expect_read(12'h000, {24'hC0BA01, 8'(TAPS)});
    expect_read(12'h001, 32'h0);
    expect_read(12'h002, 32'h8);
    expect_read(12'h003, 32'h0);
    expect_read(12'h004, 32'h0);
    expect_read(12'h005, 32'h4);
    expect_read(12'h006, 32'h0);
    expect_read(12'h007, 32'h0);
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        expect_read(coef_address('h010, b, j), 32'h0);
        expect_read(coef_address('h020, b, j), 32'h0);
        expect_read(coef_address('h030, b, j), 32'h0);
      end
    end

    // read-write fields
    $display("smoke: settings");
    write(12'h004, 32'hffff_f765);
    expect_read(12'h004, 32'h0000_0765);
    write(12'h004, 32'h0);
    expect_read(12'h004, 32'h0);
    write(12'h005, 32'h0000_000f);
    expect_read(12'h005, 32'h8);
    write(12'h005, 32'h0000_0009);
    expect_read(12'h005, 32'h8);
    write(12'h005, 32'hffff_fff3);
    expect_read(12'h005, 32'h3);
    write(12'h006, 32'h1234_5678);
    expect_read(12'h006, 32'h0000_5678);
    write(12'h007, 32'h9abc_def0);
    expect_read(12'h007, 32'h0000_def0);
    expect_read(12'h002, 32'h8);

    // read-only and unlisted addresses ignore writes
    write(12'h000, 32'h0);
    expect_read(12'h000, {24'hC0BA01, 8'(TAPS)});
    write(12'h002, 32'hff);
    expect_read(12'h002, 32'h8);
    write(12'h003, 32'hffff);
    expect_read(12'h003, 32'h0);
    write(12'h008, 32'hffff_ffff);
    expect_read(12'h008, 32'h0);
    write(12'h01c, 32'hfff);
    expect_read(12'h01c, 32'h0);
    write(12'h013, 32'hfff);
    expect_read(12'h013, 32'h0);
    write(12'h020, 32'h123);
    expect_read(12'h020, 32'h0);
    write(12'h030, 32'h123);
    expect_read(12'h030, 32'h0);
    expect_read(12'h0ff, 32'h0);
    expect_read(12'h300, 32'h0);
    expect_read(12'h580, 32'h0);
    expect_read(12'hfff, 32'h0);

    // UPDATE_EN and a LOAD refused while it is set
    write(12'h001, 32'h1);
    expect_read(12'h001, 32'h1);
    write(12'h001, 32'h3);
    expect_read(12'h002, 32'h8);
    write(12'h001, 32'h0);
    expect_read(12'h001, 32'h0);

    // base coefficients
    $display("smoke: base and basis");
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        base[b][j] = 12'($urandom_range(200, 1800) * (((b + j) % 2 == 1) ? -1 : 1));
        write(coef_address('h010, b, j), {20'hfffff, base[b][j]});
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        expect_read(coef_address('h010, b, j), {20'd0, base[b][j]});
      end
    end

    // a base-only basis table: every entry zero
    for (int a = 0; a < 256; a++) begin
      write(12'h100 + 12'(a), 32'h0);
    end
    for (int a = 0; a < 256; a += 37) begin
      expect_read(12'h100 + 12'(a), 32'h0);
    end
    write(12'h1ff, 32'hdeadbeef);
    expect_read(12'h1ff, 32'hdeadbeef);
    write(12'h1fe, 32'h12345678);
    expect_read(12'h1fe, 32'h12345678);
    expect_read(12'h1ff, 32'hdeadbeef);

    // load
    $display("smoke: load");
    write(12'h001, 32'h2);
    cycles = 0;
    do begin
      access(1'b0, 12'h002, '0, data);
      cycles++;
    end while (data[0] && cycles < 100);
    if (data !== 32'h8) begin
      $error("STATUS after the load is %h", data);
      errors++;
    end
    expect_read(12'h001, 32'h0);
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        expect_read(coef_address('h020, b, j), {20'd0, base[b][j]});
        expect_read(coef_address('h030, b, j), {20'd0, base[b][j]});
      end
    end

    // the filter runs with the new set
    nonzero = 0;
    repeat (100) begin
      @(posedge core_clk);
      #0.1;
      if ($isunknown(out_data)) begin
        $error("out_data unknown after the swap");
        errors++;
      end else if (out_data != '0) begin
        nonzero++;
      end
    end
    if (nonzero < 90) begin
      $error("out_data non-zero in only %0d of 100 cycles after the swap", nonzero);
      errors++;
    end

    // one update from a dead time of exactly 64 cycles, with a random basis
    $display("smoke: update");
    for (int a = 0; a < 256; a++) begin
      basis[a] = $urandom;
      write(12'h100 + 12'(a), basis[a]);
    end
    write(12'h006, 32'h0000_0305);
    write(12'h007, 32'h0000_0411);
    write(12'h001, 32'h1);
    window_cycles = 0;
    wait (window_cycles == 64);
    cycles = 0;
    do begin
      access(1'b0, 12'h002, '0, data);
      cycles++;
    end while (data[0] && cycles < 400);
    if (data[15:0] !== 16'h0104) begin
      $error("STATUS after the update is %h, expected SEQ 1 and WEIGHTS_VALID", data);
      errors++;
    end
    access(1'b0, 12'h003, '0, data);
    $display("smoke: UPDATE_CYCLES %0d", data);
    if (data < 1000 || data > 20000) begin
      $error("UPDATE_CYCLES %0d out of range", data);
      errors++;
    end

    // snapshot buffers hold the window
    for (int b = 0; b < 3; b++) begin
      for (int k = 0; k < 64; k += 9) begin
        expect_read(12'h400 + 12'(128 * b + 2 * k), window[b][k][31:0]);
        expect_read(12'h401 + 12'(128 * b + 2 * k), {24'd0, window[b][k][39:32]});
      end
    end

    // weights carry the tag; the active set follows the weights read back
    for (int i = 0; i < 32; i++) begin
      access(1'b0, 12'h240 + 12'(i), '0, data);
      weight[i] = data[15:0];
      if (data[31:16] !== 16'h0001) begin
        $error("weight word %0d is %h, expected tag 1", i, data);
        errors++;
      end
    end
    for (int i = 0; i < 64; i += 7) begin
      access(1'b0, 12'h200 + 12'(i), '0, data);
      if ($isunknown(data) || data[31:28] != 4'd0) begin
        $error("noise word %0d is %h", i, data);
        errors++;
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < J; j++) begin
        expect_read(coef_address('h020, b, j), {20'd0, expected_coef(b, j)});
      end
    end

    $display("smoke: %0d accesses, %0d errors", accesses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
