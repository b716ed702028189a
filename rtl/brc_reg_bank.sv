// Register bank

module brc_reg_bank #(
  parameter int TAPS = 6,
  localparam int J = (TAPS + 1) / 2
) (
  input  logic              clk,
  input  logic              rst,

  // access from the bridge
  input  logic              access_valid,
  input  logic              access_we,
  input  logic [11:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic [31:0]       access_rdata,

  // control
  output logic              update_en,
  output logic              update_en_clear,
  output logic              load_cmd,
  output logic              bins_written,

  // settings
  output logic [2:0]        deskew0,
  output logic [2:0]        deskew1,
  output logic [2:0]        deskew2,
  output logic [3:0]        avg_shift,
  output logic [7:0]        region0_start,
  output logic [7:0]        region0_step,
  output logic [7:0]        region1_start,
  output logic [7:0]        region1_step,
  output logic [3*J*12-1:0] base_flat,

  // status
  input  logic              busy,
  input  logic              swap_pending,
  input  logic              weights_valid,
  input  logic              restart_req,
  input  logic [7:0]        seq,
  input  logic [15:0]       update_cycles,

  // coefficient sets
  input  logic [3*J*12-1:0] active_flat,
  input  logic [3*J*12-1:0] shadow_flat,

  // basis memory, host port
  output logic              basis_host_en,
  output logic              basis_host_we,
  output logic [7:0]        basis_host_addr,
  output logic [31:0]       basis_host_wdata,
  input  logic [31:0]       basis_rdata,

  // noise memory, host port
  output logic              noise_host_en,
  output logic [5:0]        noise_host_addr,
  input  logic [27:0]       noise_rdata,

  // weight memory, host port
  output logic              weight_host_en,
  output logic [5:0]        weight_host_addr,
  input  logic [20:0]       weight_rdata,

  // snapshot buffers, host read port
  output logic [2:0]        snap_host_re,
  output logic [5:0]        snap_host_raddr,
  input  logic [63:0]       snap0_rdata,
  input  logic [63:0]       snap1_rdata,
  input  logic [63:0]       snap2_rdata,

  // clock gates held open for a host macro access
  output logic              host_ana_hold,
  output logic              host_wgt_hold,
  output logic              host_syn_hold
);

  logic        op_we;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  logic [4:0]  phase;

  logic        sel_control;
  logic        sel_deskew;
  logic        sel_shift;
  logic        sel_region0;
  logic        sel_region1;
  logic        sel_base;
  logic        sel_coef;
  logic        sel_basis;
  logic        sel_noise;
  logic        sel_weight;
  logic        sel_snap;
  logic [1:0]  coef_band;
  logic [1:0]  coef_index;
  logic        perform;
  logic        write;

  logic [11:0] base_coef   [3][J];
  logic [11:0] base_read   [4][4];
  logic [11:0] active_read [4][4];
  logic [11:0] shadow_read [4][4];

  logic [31:0] register_value;
  logic [63:0] snap_word;
  logic [31:0] macro_value;
  logic        read_basis;
  logic        read_noise;
  logic        read_weight;
  logic        read_snap;

  // take the access
  always_ff @(posedge clk) begin
    if (access_valid) begin
      op_we <= access_we;
      op_addr <= access_addr;
      op_wdata <= access_wdata;
    end
  end

  // Every access takes the same six cycles, the host macro latency included.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      access_done <= 1'b0;
    end else begin
      phase <= {phase[3:0], access_valid};
      access_done <= phase[4];
    end
  end

  // decode
  assign coef_band = op_addr[3:2];
  assign coef_index = op_addr[1:0];
  assign sel_coef = (coef_band != 2'd3) & (32'(coef_index) < J);
  assign sel_control = (op_addr == 12'h001);
  assign sel_deskew = (op_addr == 12'h004);
  assign sel_shift = (op_addr == 12'h005);
  assign sel_region0 = (op_addr == 12'h006);
  assign sel_region1 = (op_addr == 12'h007);
  assign sel_base = (op_addr[11:4] == 8'h01) & sel_coef;
  assign sel_basis = (op_addr[11:8] == 4'h1);
  assign sel_noise = (op_addr[11:6] == 6'b001000);
  assign sel_weight = (op_addr[11:6] == 6'b001001);
  assign sel_snap = (op_addr[11:10] == 2'b01) & ~op_addr[9] & (op_addr[8:7] != 2'd3);

  assign perform = phase[0];
  assign write = perform & op_we;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      update_en <= 1'b0;
    end else if (write && sel_control) begin
      update_en <= op_wdata[0];
    end
  end

  // A cleared enable and a load are signalled in the cycle of the write, so
  // a write one cycle ahead of a frame boundary can still cancel the swap.
  assign update_en_clear = write & sel_control & update_en & ~op_wdata[0];
  assign load_cmd = write & sel_control & ~update_en & ~op_wdata[0] & op_wdata[1] & ~busy;
  assign bins_written = write & (sel_region0 | sel_region1);

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      deskew0 <= '0;
      deskew1 <= '0;
      deskew2 <= '0;
      avg_shift <= 4'd4;
      region0_start <= '0;
      region0_step <= '0;
      region1_start <= '0;
      region1_step <= '0;
    end else if (write) begin
      if (sel_deskew) begin
        deskew0 <= op_wdata[2:0];
        deskew1 <= op_wdata[6:4];
        deskew2 <= op_wdata[10:8];
      end
      if (sel_shift) begin
        avg_shift <= (op_wdata[3:0] > 4'd8) ? 4'd8 : op_wdata[3:0];
      end
      if (sel_region0) begin
        region0_start <= op_wdata[7:0];
        region0_step <= op_wdata[15:8];
      end
      if (sel_region1) begin
        region1_start <= op_wdata[7:0];
        region1_step <= op_wdata[15:8];
      end
    end
  end

  // base coefficients
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 3; b++) begin
        for (int j = 0; j < J; j++) begin
          base_coef[b][j] <= '0;
        end
      end
    end else if (write && sel_base) begin
      base_coef[coef_band][coef_index] <= op_wdata[11:0];
    end
  end

  // flatten the base set; unused read slots read zero
  for (genvar b = 0; b < 4; b++) begin : g_band
    for (genvar j = 0; j < 4; j++) begin : g_coef
      if (b < 3 && j < J) begin : g_used
        assign base_flat[(b*J+j)*12 +: 12] = base_coef[b][j];
        assign base_read[b][j] = base_coef[b][j];
        assign active_read[b][j] = active_flat[(b*J+j)*12 +: 12];
        assign shadow_read[b][j] = shadow_flat[(b*J+j)*12 +: 12];
      end else begin : g_unused
        assign base_read[b][j] = '0;
        assign active_read[b][j] = '0;
        assign shadow_read[b][j] = '0;
      end
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    case (op_addr[11:4])
      8'h00: begin
        case (op_addr[3:0])
          4'h0: register_value = {24'hC0BA01, 8'(TAPS)};
          4'h1: register_value = {31'd0, update_en};
          4'h2: register_value = {16'd0, seq, 4'd0, restart_req, weights_valid, swap_pending, busy};
          4'h3: register_value = {16'd0, update_cycles};
          4'h4: register_value = {21'd0, deskew2, 1'b0, deskew1, 1'b0, deskew0};
          4'h5: register_value = {28'd0, avg_shift};
          4'h6: register_value = {16'd0, region0_step, region0_start};
          4'h7: register_value = {16'd0, region1_step, region1_start};
          default: register_value = '0;
        endcase
      end
      8'h01: begin
        register_value = {20'd0, base_read[coef_band][coef_index]};
      end
      8'h02: begin
        register_value = {20'd0, active_read[coef_band][coef_index]};
      end
      8'h03: begin
        register_value = {20'd0, shadow_read[coef_band][coef_index]};
      end
      default: register_value = '0;
    endcase
  end

  // host macro requests, one cycle after the decode
  always_ff @(posedge clk) begin
    if (rst) begin
      basis_host_en <= 1'b0;
      noise_host_en <= 1'b0;
      weight_host_en <= 1'b0;
      snap_host_re <= '0;
    end else begin
      basis_host_en <= perform & sel_basis;
      noise_host_en <= perform & sel_noise & ~op_we;
      weight_host_en <= perform & sel_weight & ~op_we;
      snap_host_re[0] <= perform & sel_snap & ~op_we & (op_addr[8:7] == 2'd0);
      snap_host_re[1] <= perform & sel_snap & ~op_we & (op_addr[8:7] == 2'd1);
      snap_host_re[2] <= perform & sel_snap & ~op_we & (op_addr[8:7] == 2'd2);
    end
  end

  assign basis_host_we = op_we;
  assign basis_host_addr = op_addr[7:0];
  assign basis_host_wdata = op_wdata;
  assign noise_host_addr = op_addr[5:0];
  assign weight_host_addr = op_addr[5:0];
  assign snap_host_raddr = op_addr[6:1];

  // Hold the gate open for the wrapper's input, macro and read register
  // edges, because a read register behind a closed gate keeps stale data.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_ana_hold <= 1'b0;
      host_wgt_hold <= 1'b0;
      host_syn_hold <= 1'b0;
    end else if (perform) begin
      host_ana_hold <= (sel_noise | sel_snap) & ~op_we;
      host_wgt_hold <= sel_weight & ~op_we;
      host_syn_hold <= sel_basis;
    end else if (phase[3]) begin
      host_ana_hold <= 1'b0;
      host_wgt_hold <= 1'b0;
      host_syn_hold <= 1'b0;
    end
  end

  // macro read data, three cycles after the request
  assign read_basis = sel_basis & ~op_we;
  assign read_noise = sel_noise & ~op_we;
  assign read_weight = sel_weight & ~op_we;
  assign read_snap = sel_snap & ~op_we;

  always_comb begin
    case (op_addr[8:7])
      2'd0: snap_word = snap0_rdata;
      2'd1: snap_word = snap1_rdata;
      default: snap_word = snap2_rdata;
    endcase
  end

  always_comb begin
    macro_value = '0;
    if (read_basis) begin
      macro_value = basis_rdata;
    end
    if (read_noise) begin
      macro_value = {4'd0, noise_rdata};
    end
    if (read_weight) begin
      macro_value = {11'd0, weight_rdata};
    end
    if (read_snap) begin
      macro_value = op_addr[0] ? snap_word[63:32] : snap_word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      access_rdata <= (read_basis | read_noise | read_weight | read_snap) ? macro_value : register_value;
    end
  end

endmodule
