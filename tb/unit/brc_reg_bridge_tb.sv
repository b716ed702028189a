// Register bridge unit testbench

`timescale 1ns/1ps

module brc_reg_bridge_tb;

  localparam real REG_HALF = 2.5;
  real core_half = 0.4445;

  logic        reg_clk = 1'b0;
  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rst;
  logic        reg_rst;

  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;

  logic        access_valid;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  int errors = 0;
  int transfers = 0;

  always #(REG_HALF) reg_clk = ~reg_clk;

  // start the core clock at an odd phase to the register clock
  initial begin
    #0.137;
    forever #(core_half) clk = ~clk;
  end

  brc_sync u_core_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~core_rst_n),
    .q   (rst)
  );

  brc_sync u_reg_rst_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (~reg_rst_n),
    .q   (reg_rst)
  );

  brc_reg_bridge dut (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .clk          (clk),
    .rst          (rst),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // register bank stand-in with a variable latency

  logic [31:0] bank [16];
  int          performed [16];
  int          latency = 6;
  int          countdown = 0;
  logic        busy = 1'b0;
  logic [3:0]  busy_addr;
  logic        busy_we;

  always @(posedge clk) begin
    access_done <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      countdown <= 0;
    end else begin
      if (access_valid) begin
        if (busy) begin
          $error("access issued while the previous one runs");
          errors++;
        end
        busy <= 1'b1;
        busy_addr <= access_addr[3:0];
        busy_we <= access_we;
        countdown <= latency;
        performed[access_addr[3:0]]++;
        if (access_we) begin
          bank[access_addr[3:0]] <= access_wdata;
        end
      end else if (busy) begin
        if (countdown <= 1) begin
          busy <= 1'b0;
          access_done <= 1'b1;
          access_rdata <= busy_we ? 32'hdead0000 : bank[busy_addr];
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  // protocol monitor on the register port

  int  acks_this_transfer = 0;
  logic ack_last = 1'b0;
  logic req_last = 1'b0;

  always @(posedge reg_clk) begin
    if (host_ack && !ack_last) begin
      acks_this_transfer++;
      if (!req_last && reg_rst_n) begin
        $error("host_ack rose without a request");
        errors++;
      end
    end
    if (!host_ack && ack_last && req_last && reg_rst_n && !reg_rst) begin
      $error("host_ack fell while host_req was still high");
      errors++;
    end
    ack_last <= host_ack;
    req_last <= host_req;
  end

  // no new acknowledge while the core is held in reset
  time core_reset_fall = 0;
  always @(negedge core_rst_n) core_reset_fall = $time;

  always @(posedge host_ack) begin
    if (!core_rst_n && ($time - core_reset_fall) > 20.0) begin
      $error("host_ack rose while the core was in reset");
      errors++;
    end
  end

  // host_ack low while the register reset is asserted
  time reg_reset_fall = 0;
  always @(negedge reg_rst_n) reg_reset_fall = $time;

  always @(posedge reg_clk) begin
    if (host_ack && !reg_rst_n && ($time - reg_reset_fall) > 16.0) begin
      $error("host_ack high during the register reset");
      errors++;
    end
  end

  // host side

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #0.3;
  endtask

  // one four-phase transfer; acked is 0 if a register reset cut it off
  task automatic transfer(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                          input int hold, output logic [31:0] rdata, output bit acked);
    int timeout;
    acks_this_transfer = 0;
    acked = 1'b0;
    rdata = 'x;
    wait_reg(0);
    host_req = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    timeout = 0;
    while (!host_ack && reg_rst_n && timeout < 400) begin
      wait_reg(1);
      timeout++;
    end
    if (!reg_rst_n) begin
      host_req = 1'b0;
      return;
    end
    if (!host_ack) begin
      $error("no acknowledge for address %h", addr);
      errors++;
      host_req = 1'b0;
      return;
    end
    acked = 1'b1;
    rdata = host_rdata;
    wait_reg(hold);
    if (host_ack !== 1'b1 || host_rdata !== rdata) begin
      $error("acknowledge or read data not held until the request fell");
      errors++;
    end
    host_req = 1'b0;
    timeout = 0;
    while (host_ack && timeout < 400) begin
      wait_reg(1);
      timeout++;
    end
    if (host_ack) begin
      $error("host_ack stuck high");
      errors++;
    end
    // the next request may follow at once; sometimes wait for a late second acknowledge
    wait_reg(($urandom_range(3) == 0) ? 12 : 0);
    if (acks_this_transfer != 1) begin
      $error("transfer to %h got %0d acknowledges", addr, acks_this_transfer);
      errors++;
    end
    transfers++;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input int hold);
    logic [31:0] data;
    bit acked;
    transfer(1'b0, addr, '0, hold, data, acked);
    if (!acked) begin
      $error("read of %h not acknowledged", addr);
      errors++;
    end else if (data !== expected) begin
      $error("read of %h gave %h, expected %h", addr, data, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    transfer(1'b1, addr, data, 1, unused, acked);
    if (!acked) begin
      $error("write of %h not acknowledged", addr);
      errors++;
    end
  endtask

  logic [31:0] expected [16];

  initial begin
    logic [31:0] data;
    bit acked;
    int count_before;

    // power-up: both resets low with both clocks running
    for (int i = 0; i < 16; i++) begin
      bank[i] = 32'h0;
      performed[i] = 0;
      expected[i] = 32'h0;
    end
    #60;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(4);

    // plain accesses, each performed exactly once
    $display("bridge: plain writes and reads");
    for (int n = 0; n < 40; n++) begin
      automatic int a = $urandom_range(15);
      latency = $urandom_range(1, 10);
      if ($urandom_range(1)) begin
        expected[a] = $urandom;
        count_before = performed[a];
        write(12'(a), expected[a]);
        if (performed[a] != count_before + 1) begin
          $error("write to %0d performed %0d times", a, performed[a] - count_before);
          errors++;
        end
      end else begin
        count_before = performed[a];
        check_read(12'(a), expected[a], $urandom_range(0, 3));
        if (performed[a] != count_before + 1) begin
          $error("read of %0d performed %0d times", a, performed[a] - count_before);
          errors++;
        end
      end
    end

    // core reset at every point of a transfer
    $display("bridge: core reset during a transfer");
    for (int offset = 0; offset < 40; offset++) begin
      automatic int a = offset % 16;
      latency = 6;
      expected[a] = 32'h5a000000 | offset;
      fork
        write(12'(a), expected[a]);
        begin
          #(offset * 1.3 + 0.2);
          core_rst_n = 1'b0;
          #(40 + (offset % 5) * 3);
          core_rst_n = 1'b1;
        end
      join
      wait (core_rst_n);
      wait_reg(2);
      check_read(12'(a), expected[a], 0);
      fork
        check_read(12'(a), expected[a], offset % 4);
        begin
          #(offset * 1.3 + 0.2);
          core_rst_n = 1'b0;
          #40;
          core_rst_n = 1'b1;
        end
      join
      wait (core_rst_n);
      // an access in the first cycle after the reset ends
      check_read(12'((a + 1) % 16), expected[(a + 1) % 16], 0);
    end

    // register reset at every point of a transfer
    $display("bridge: register reset during a transfer");
    for (int offset = 0; offset < 40; offset++) begin
      automatic int a = offset % 16;
      automatic int b = (offset + 7) % 16;
      latency = 10;
      expected[b] = 32'hc3000000 | offset;
      write(12'(b), expected[b]);
      fork
        begin
          transfer(1'b0, 12'(a), '0, 2, data, acked);
          if (acked && data !== expected[a]) begin
            $error("interrupted read of %h gave %h", a, data);
            errors++;
          end
        end
        begin
          #(offset * 1.3 + 0.2);
          reg_rst_n = 1'b0;
          #(40 + (offset % 3) * 5);
          reg_rst_n = 1'b1;
        end
      join
      wait (reg_rst_n);
      // the next access must not take a stale completion
      check_read(12'(b), expected[b], 0);
    end

    // a request raised during a reset is served after it
    $display("bridge: request raised during a reset");
    core_rst_n = 1'b0;
    expected[3] = 32'h0f0f1234;
    fork
      write(12'd3, expected[3]);
      begin
        #50;
        core_rst_n = 1'b1;
      end
    join
    check_read(12'd3, expected[3], 1);

    // the handshake must hold at any clock ratio
    $display("bridge: core clock slowed to 6.1 ns");
    core_half = 3.05;
    for (int n = 0; n < 30; n++) begin
      automatic int a = $urandom_range(15);
      latency = $urandom_range(1, 4);
      if ($urandom_range(1)) begin
        expected[a] = $urandom;
        write(12'(a), expected[a]);
      end else begin
        check_read(12'(a), expected[a], $urandom_range(0, 1));
      end
    end

    $display("bridge: %0d transfers, %0d errors", transfers, errors);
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
