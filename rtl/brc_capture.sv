// Quiet detector and snapshot capture

module brc_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        quiet,
  input  logic [2:0]  in_valid,
  input  logic [39:0] dsk_word0,
  input  logic [39:0] dsk_word1,
  input  logic [39:0] dsk_word2,
  input  logic [2:0]  deskew0,
  input  logic [2:0]  deskew1,
  input  logic [2:0]  deskew2,
  input  logic        armed,
  output logic        snap_end,
  output logic        capture_active,
  output logic [2:0]  snap_we,
  output logic [5:0]  snap_waddr0,
  output logic [5:0]  snap_waddr1,
  output logic [5:0]  snap_waddr2,
  output logic [39:0] snap_wdata0,
  output logic [39:0] snap_wdata1,
  output logic [39:0] snap_wdata2
);

  // Stage n of the write delay line holds the run cycle whose word sat in the
  // input register n cycles earlier. A band with deskew D writes from stage
  // 1 + D, and the stage after it keeps the gate open for the macro edge.
  localparam int DEPTH = 9;

  logic       quiet_reg;
  logic       run_ok;
  logic [5:0] run_count;
  logic       delay_valid [1:DEPTH];
  logic [5:0] delay_addr  [1:DEPTH];

  // quiet port register, aligned with the band input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_reg <= 1'b0;
    end else begin
      quiet_reg <= quiet;
    end
  end

  // count the run; the snapshot-end cycle itself is never counted
  assign run_ok = quiet_reg & (&in_valid) & armed & ~snap_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_count <= '0;
      snap_end <= 1'b0;
    end else begin
      snap_end <= run_ok & (run_count == 6'd63);
      if (run_ok) begin
        run_count <= run_count + 6'd1;
      end else begin
        run_count <= '0;
      end
    end
  end

  // delay the word address to each band's deskewed word
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 1; n <= DEPTH; n++) begin
        delay_valid[n] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= run_ok;
      for (int n = 2; n <= DEPTH; n++) begin
        delay_valid[n] <= delay_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_addr[1] <= run_count;
    for (int n = 2; n <= DEPTH; n++) begin
      delay_addr[n] <= delay_addr[n-1];
    end
  end

  // write ports
  assign snap_we[0] = delay_valid[1 + 32'(deskew0)];
  assign snap_we[1] = delay_valid[1 + 32'(deskew1)];
  assign snap_we[2] = delay_valid[1 + 32'(deskew2)];
  assign snap_waddr0 = delay_addr[1 + 32'(deskew0)];
  assign snap_waddr1 = delay_addr[1 + 32'(deskew1)];
  assign snap_waddr2 = delay_addr[1 + 32'(deskew2)];
  assign snap_wdata0 = dsk_word0;
  assign snap_wdata1 = dsk_word1;
  assign snap_wdata2 = dsk_word2;

  // gate enable while any write is in flight
  always_comb begin
    capture_active = 1'b0;
    for (int n = 1; n <= DEPTH; n++) begin
      capture_active = capture_active | delay_valid[n];
    end
  end

endmodule
