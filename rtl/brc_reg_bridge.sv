// Register port bridge

module brc_reg_bridge (
  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // register bank, core_clk
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_in;
  logic        request_level;
  logic        done_seen;
  logic        core_in_reset;
  logic        accept;
  logic        complete;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_seen;
  logic        core_done;
  logic        pending;
  logic        start;
  logic [31:0] read_hold;

  // register port side

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= host_req;
    end
  end

  // A done level left over from an interrupted access must not acknowledge
  // the next request, so both synchronizers reset to the busy state.
  brc_sync #(
    .RESET_VALUE (1'b1)
  ) u_done_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_done),
    .q   (done_seen)
  );

  brc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_state_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (rst),
    .q   (core_in_reset)
  );

  assign accept = request_in & ~request_level & ~host_ack & ~done_seen & ~core_in_reset;
  assign complete = request_level & done_seen & ~core_in_reset;

  // handshake
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_level <= 1'b0;
      host_ack <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
    end else if (complete) begin
      request_level <= 1'b0;
      host_ack <= 1'b1;
    end else if (host_ack && !request_in) begin
      host_ack <= 1'b0;
    end
  end

  // hold the request for the core side
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= host_we;
      held_addr <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  // capture read data on completion
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      host_rdata <= '0;
    end else if (complete) begin
      host_rdata <= read_hold;
    end
  end

  // core side

  brc_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_seen)
  );

  assign start = request_seen & ~core_done & ~pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      pending <= 1'b0;
      core_done <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        pending <= 1'b1;
      end else if (access_done) begin
        pending <= 1'b0;
        core_done <= 1'b1;
      end else if (core_done && !request_seen) begin
        core_done <= 1'b0;
      end
    end
  end

  // take the held request into the core domain
  always_ff @(posedge clk) begin
    if (start) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // The read holding register has no reset, so a read that completed just
  // before a core reset still returns its data.
  always_ff @(posedge clk) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule
