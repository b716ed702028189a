// Coosa-BRC band recombiner

module coosa_brc #(
  parameter int TAPS = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // band inputs; the unused port word is left open

  /* verilator lint_off PINCONNECTEMPTY */
  input  logic        band0_valid,
  input  logic [39:0] band0_data,
  input  logic        band1_valid,
  input  logic [39:0] band1_data,
  input  logic        band2_valid,
  input  logic [39:0] band2_data,

  // trigger
  input  logic        quiet,

  // output
  output logic [55:0] out_data,

  // register port
  input  logic        host_req,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int J = (TAPS + 1) / 2;
  localparam int PW = 22 + $clog2(J + 1);

  logic unused_scan_in;

  // resets
  logic rst;
  logic reg_rst;

  // gated clocks
  logic ana_clk;
  logic wgt_clk;
  logic syn_clk;
  logic ana_en;
  logic wgt_en;
  logic syn_en;

  // datapath
  logic [2:0]        in_valid;
  logic [39:0]       dsk_word [3];
  logic [39:0]       capture_word [3];
  logic [4*PW-1:0]   phase_sum [3];
  logic [3*J*12-1:0] active_flat;
  logic [3*J*12-1:0] shadow_flat;
  logic [2:0]        deskew [3];

  // coefficient bank
  logic              swap_pending;
  logic              swap_due;
  logic              swap_done;
  logic              swap_request;
  logic              swap_cancel;

  // capture
  logic              snap_end;
  logic              capture_active;
  logic [2:0]        snap_we;
  logic [5:0]        snap_waddr [3];
  logic [39:0]       snap_wdata [3];

  // snapshot buffers
  logic [2:0]        corr_snap_re;
  logic [5:0]        corr_snap_raddr;
  logic [2:0]        snap_host_re;
  logic [5:0]        snap_host_raddr;
  logic [2:0]        snap_stall;
  logic [63:0]       snap_rdata [3];

  // noise memory
  logic              corr_noise_en;
  logic              corr_noise_we;
  logic [5:0]        corr_noise_addr;
  logic [27:0]       corr_noise_wdata;
  logic              wgt_noise_en;
  logic [5:0]        wgt_noise_addr;
  logic              noise_eng_en;
  logic              noise_eng_we;
  logic [5:0]        noise_eng_addr;
  logic [27:0]       noise_eng_wdata;
  logic              noise_host_en;
  logic [5:0]        noise_host_addr;
  logic              noise_stall;
  logic [27:0]       noise_rdata;

  // weight memory
  logic              wgt_weight_en;
  logic              wgt_weight_we;
  logic [5:0]        wgt_weight_addr;
  logic [20:0]       wgt_weight_wdata;
  logic              syn_weight_en;
  logic [5:0]        syn_weight_addr;
  logic              weight_eng_en;
  logic              weight_eng_we;
  logic [5:0]        weight_eng_addr;
  logic [20:0]       weight_eng_wdata;
  logic              weight_host_en;
  logic [5:0]        weight_host_addr;
  logic              weight_stall;
  logic [20:0]       weight_rdata;

  // basis memory
  logic              syn_basis_en;
  logic [7:0]        syn_basis_addr;
  logic              basis_host_en;
  logic              basis_host_we;
  logic [7:0]        basis_host_addr;
  logic [31:0]       basis_host_wdata;
  logic              basis_stall;
  logic [31:0]       basis_rdata;

  // update sequence
  logic              update_en;
  logic              update_en_clear;
  logic              load_cmd;
  logic              bins_written;
  logic [3:0]        avg_shift;
  logic [7:0]        region0_start;
  logic [7:0]        region0_step;
  logic [7:0]        region1_start;
  logic [7:0]        region1_step;
  logic [3*J*12-1:0] base_flat;
  logic              armed;
  logic [7:0]        work_start0;
  logic [7:0]        work_step0;
  logic [7:0]        work_start1;
  logic [7:0]        work_step1;
  logic [3:0]        work_shift;
  logic              work_restart;
  logic              restart_req;
  logic              busy;
  logic [7:0]        seq;
  logic [15:0]       update_cycles;
  logic              weights_valid;
  logic              corr_start;
  logic              wgt_start;
  logic              syn_start;
  logic              sel_weight;
  logic              sel_synth;
  logic              cancel;
  logic              ana_hold;
  logic              wgt_hold;
  logic              syn_hold;
  logic              corr_busy;
  logic              wgt_busy;
  logic              syn_busy;

  // synthesizer shadow writes
  logic              shadow_we;
  logic [1:0]        shadow_band;
  logic [2:0]        shadow_index;
  logic [11:0]       shadow_data;

  // register port
  logic              access_valid;
  logic              access_we;
  logic [11:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic              host_ana_hold;
  logic              host_wgt_hold;
  logic              host_syn_hold;

  // reset synchronizers

  brc_sync u_core_rst_sync (
    .clk (core_clk),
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

  // clock gates

  // Every gate is held open during the core reset, so the flops behind it
  // see reset edges with the engine idle.
  assign ana_en = rst | capture_active | ana_hold | corr_busy | host_ana_hold;
  assign wgt_en = rst | wgt_hold | wgt_busy | host_wgt_hold;
  assign syn_en = rst | syn_hold | syn_busy | host_syn_hold;

  brc_clock_gate u_gate_ana (
    .clk         (core_clk),
    .enable      (ana_en),
    .test_enable (scan_en),
    .gated_clk   (ana_clk)
  );

  brc_clock_gate u_gate_wgt (
    .clk         (core_clk),
    .enable      (wgt_en),
    .test_enable (scan_en),
    .gated_clk   (wgt_clk)
  );

  brc_clock_gate u_gate_syn (
    .clk         (core_clk),
    .enable      (syn_en),
    .test_enable (scan_en),
    .gated_clk   (syn_clk)
  );

  // band inputs

  brc_band_input u_band0 (
    .clk          (core_clk),
    .valid        (band0_valid),
    .data         (band0_data),
    .deskew       (deskew[0]),
    .in_valid     (in_valid[0]),
    .in_word      (),
    .capture_word (capture_word[0]),
    .dsk_word     (dsk_word[0])
  );

  brc_band_input u_band1 (
    .clk          (core_clk),
    .valid        (band1_valid),
    .data         (band1_data),
    .deskew       (deskew[1]),
    .in_valid     (in_valid[1]),
    .in_word      (),
    .capture_word (capture_word[1]),
    .dsk_word     (dsk_word[1])
  );

  brc_band_input u_band2 (
    .clk          (core_clk),
    .valid        (band2_valid),
    .data         (band2_data),
    .deskew       (deskew[2]),
    .in_valid     (in_valid[2]),
    .in_word      (),
    .capture_word (capture_word[2]),
    .dsk_word     (dsk_word[2])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // filters

  brc_fir_band #(
    .TAPS (TAPS)
  ) u_fir0 (
    .clk       (core_clk),
    .dsk_word  (dsk_word[0]),
    .coef      (active_flat[0 +: J*12]),
    .phase_sum (phase_sum[0])
  );

  brc_fir_band #(
    .TAPS (TAPS)
  ) u_fir1 (
    .clk       (core_clk),
    .dsk_word  (dsk_word[1]),
    .coef      (active_flat[J*12 +: J*12]),
    .phase_sum (phase_sum[1])
  );

  brc_fir_band #(
    .TAPS (TAPS)
  ) u_fir2 (
    .clk       (core_clk),
    .dsk_word  (dsk_word[2]),
    .coef      (active_flat[2*J*12 +: J*12]),
    .phase_sum (phase_sum[2])
  );

  brc_band_sum #(
    .TAPS (TAPS)
  ) u_band_sum (
    .clk        (core_clk),
    .phase_sum0 (phase_sum[0]),
    .phase_sum1 (phase_sum[1]),
    .phase_sum2 (phase_sum[2]),
    .out_data   (out_data)
  );

  // coefficient bank; the frame count is not needed outside it

  /* verilator lint_off PINCONNECTEMPTY */
  brc_coef_bank #(
    .TAPS (TAPS)
  ) u_coef_bank (
    .clk          (core_clk),
    .rst          (rst),
    .shadow_we    (shadow_we),
    .shadow_band  (shadow_band),
    .shadow_index (shadow_index),
    .shadow_data  (shadow_data),
    .swap_request (swap_request),
    .swap_cancel  (swap_cancel),
    .swap_pending (swap_pending),
    .swap_due     (swap_due),
    .swap_done    (swap_done),
    .frame_count  (),
    .active_flat  (active_flat),
    .shadow_flat  (shadow_flat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // capture

  // The snapshot takes each port word one cycle after its port register, as
  // a band at zero deskew, so that a DESKEW write can neither pair a word with
  // another cycle's address nor skip a run cycle.
  brc_capture u_capture (
    .clk            (core_clk),
    .rst            (rst),
    .quiet          (quiet),
    .in_valid       (in_valid),
    .dsk_word0      (capture_word[0]),
    .dsk_word1      (capture_word[1]),
    .dsk_word2      (capture_word[2]),
    .deskew0        (3'd0),
    .deskew1        (3'd0),
    .deskew2        (3'd0),
    .armed          (armed),
    .snap_end       (snap_end),
    .capture_active (capture_active),
    .snap_we        (snap_we),
    .snap_waddr0    (snap_waddr[0]),
    .snap_waddr1    (snap_waddr[1]),
    .snap_waddr2    (snap_waddr[2]),
    .snap_wdata0    (snap_wdata[0]),
    .snap_wdata1    (snap_wdata[1]),
    .snap_wdata2    (snap_wdata[2])
  );

  // snapshot buffers

  brc_snap_ram u_snap0 (
    .clk        (ana_clk),
    .we         (snap_we[0]),
    .waddr      (snap_waddr[0]),
    .wdata      (snap_wdata[0]),
    .eng_re     (corr_snap_re[0]),
    .eng_raddr  (corr_snap_raddr),
    .host_re    (snap_host_re[0]),
    .host_raddr (snap_host_raddr),
    .stall      (snap_stall[0]),
    .rdata      (snap_rdata[0])
  );

  brc_snap_ram u_snap1 (
    .clk        (ana_clk),
    .we         (snap_we[1]),
    .waddr      (snap_waddr[1]),
    .wdata      (snap_wdata[1]),
    .eng_re     (corr_snap_re[1]),
    .eng_raddr  (corr_snap_raddr),
    .host_re    (snap_host_re[1]),
    .host_raddr (snap_host_raddr),
    .stall      (snap_stall[1]),
    .rdata      (snap_rdata[1])
  );

  brc_snap_ram u_snap2 (
    .clk        (ana_clk),
    .we         (snap_we[2]),
    .waddr      (snap_waddr[2]),
    .wdata      (snap_wdata[2]),
    .eng_re     (corr_snap_re[2]),
    .eng_raddr  (corr_snap_raddr),
    .host_re    (snap_host_re[2]),
    .host_raddr (snap_host_raddr),
    .stall      (snap_stall[2]),
    .rdata      (snap_rdata[2])
  );

  // correlator

  brc_correlator u_correlator (
    .clk         (ana_clk),
    .rst         (rst),
    .start       (corr_start),
    .cancel      (cancel),
    .start0      (work_start0),
    .step0       (work_step0),
    .start1      (work_start1),
    .step1       (work_step1),
    .shift       (work_shift),
    .restart     (work_restart),
    .snap_re     (corr_snap_re),
    .snap_raddr  (corr_snap_raddr),
    .snap_stall  (snap_stall),
    .snap_rdata0 (snap_rdata[0]),
    .snap_rdata1 (snap_rdata[1]),
    .snap_rdata2 (snap_rdata[2]),
    .noise_en    (corr_noise_en),
    .noise_we    (corr_noise_we),
    .noise_addr  (corr_noise_addr),
    .noise_wdata (corr_noise_wdata),
    .noise_stall (noise_stall),
    .noise_rdata (noise_rdata),
    .busy        (corr_busy)
  );

  // noise memory, shared by the correlator and the weight unit
  assign noise_eng_en = sel_weight ? wgt_noise_en : corr_noise_en;
  assign noise_eng_we = ~sel_weight & corr_noise_we;
  assign noise_eng_addr = sel_weight ? wgt_noise_addr : corr_noise_addr;
  assign noise_eng_wdata = corr_noise_wdata;

  brc_noise_ram u_noise_ram (
    .clk        (ana_clk),
    .eng_en     (noise_eng_en),
    .eng_we     (noise_eng_we),
    .eng_addr   (noise_eng_addr),
    .eng_wdata  (noise_eng_wdata),
    .host_en    (noise_host_en),
    .host_we    (1'b0),
    .host_addr  (noise_host_addr),
    .host_wdata ('0),
    .stall      (noise_stall),
    .rdata      (noise_rdata)
  );

  // weight unit

  brc_weight_unit u_weight_unit (
    .clk          (wgt_clk),
    .rst          (rst),
    .start        (wgt_start),
    .cancel       (cancel),
    .tag          (seq[4:0]),
    .noise_en     (wgt_noise_en),
    .noise_addr   (wgt_noise_addr),
    .noise_stall  (noise_stall),
    .noise_rdata  (noise_rdata),
    .weight_en    (wgt_weight_en),
    .weight_we    (wgt_weight_we),
    .weight_addr  (wgt_weight_addr),
    .weight_wdata (wgt_weight_wdata),
    .weight_stall (weight_stall),
    .busy         (wgt_busy)
  );

  // weight memory, shared by the weight unit and the synthesizer
  assign weight_eng_en = sel_synth ? syn_weight_en : wgt_weight_en;
  assign weight_eng_we = ~sel_synth & wgt_weight_we;
  assign weight_eng_addr = sel_synth ? syn_weight_addr : wgt_weight_addr;
  assign weight_eng_wdata = wgt_weight_wdata;

  brc_weight_ram u_weight_ram (
    .clk        (wgt_clk),
    .eng_en     (weight_eng_en),
    .eng_we     (weight_eng_we),
    .eng_addr   (weight_eng_addr),
    .eng_wdata  (weight_eng_wdata),
    .host_en    (weight_host_en),
    .host_we    (1'b0),
    .host_addr  (weight_host_addr),
    .host_wdata ('0),
    .stall      (weight_stall),
    .rdata      (weight_rdata)
  );

  // coefficient synthesizer

  brc_coef_synth #(
    .TAPS (TAPS)
  ) u_coef_synth (
    .clk           (syn_clk),
    .rst           (rst),
    .start         (syn_start),
    .cancel        (cancel),
    .base_flat     (base_flat),
    .weights_valid (weights_valid),
    .weight_en     (syn_weight_en),
    .weight_addr   (syn_weight_addr),
    .weight_stall  (weight_stall),
    .weight_rdata  (weight_rdata),
    .basis_en      (syn_basis_en),
    .basis_addr    (syn_basis_addr),
    .basis_stall   (basis_stall),
    .basis_rdata   (basis_rdata),
    .shadow_we     (shadow_we),
    .shadow_band   (shadow_band),
    .shadow_index  (shadow_index),
    .shadow_data   (shadow_data),
    .busy          (syn_busy)
  );

  brc_basis_ram u_basis_ram (
    .clk        (syn_clk),
    .eng_en     (syn_basis_en),
    .eng_we     (1'b0),
    .eng_addr   (syn_basis_addr),
    .eng_wdata  ('0),
    .host_en    (basis_host_en),
    .host_we    (basis_host_we),
    .host_addr  (basis_host_addr),
    .host_wdata (basis_host_wdata),
    .stall      (basis_stall),
    .rdata      (basis_rdata)
  );

  // update sequencer

  brc_update_seq u_update_seq (
    .clk             (core_clk),
    .rst             (rst),
    .update_en       (update_en),
    .update_en_clear (update_en_clear),
    .load_cmd        (load_cmd),
    .start0          (region0_start),
    .step0           (region0_step),
    .start1          (region1_start),
    .step1           (region1_step),
    .avg_shift       (avg_shift),
    .bins_written    (bins_written),
    .snap_end        (snap_end),
    .capture_active  (capture_active),
    .corr_busy       (corr_busy),
    .wgt_busy        (wgt_busy),
    .syn_busy        (syn_busy),
    .swap_due        (swap_due),
    .swap_done       (swap_done),
    .armed           (armed),
    .work_start0     (work_start0),
    .work_step0      (work_step0),
    .work_start1     (work_start1),
    .work_step1      (work_step1),
    .work_shift      (work_shift),
    .work_restart    (work_restart),
    .restart_req     (restart_req),
    .busy            (busy),
    .seq             (seq),
    .update_cycles   (update_cycles),
    .weights_valid   (weights_valid),
    .corr_start      (corr_start),
    .wgt_start       (wgt_start),
    .syn_start       (syn_start),
    .sel_weight      (sel_weight),
    .sel_synth       (sel_synth),
    .swap_request    (swap_request),
    .swap_cancel     (swap_cancel),
    .cancel          (cancel),
    .ana_hold        (ana_hold),
    .wgt_hold        (wgt_hold),
    .syn_hold        (syn_hold)
  );

  // register bank

  brc_reg_bank #(
    .TAPS (TAPS)
  ) u_reg_bank (
    .clk              (core_clk),
    .rst              (rst),
    .access_valid     (access_valid),
    .access_we        (access_we),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .update_en        (update_en),
    .update_en_clear  (update_en_clear),
    .load_cmd         (load_cmd),
    .bins_written     (bins_written),
    .deskew0          (deskew[0]),
    .deskew1          (deskew[1]),
    .deskew2          (deskew[2]),
    .avg_shift        (avg_shift),
    .region0_start    (region0_start),
    .region0_step     (region0_step),
    .region1_start    (region1_start),
    .region1_step     (region1_step),
    .base_flat        (base_flat),
    .busy             (busy),
    .swap_pending     (swap_pending),
    .weights_valid    (weights_valid),
    .restart_req      (restart_req),
    .seq              (seq),
    .update_cycles    (update_cycles),
    .active_flat      (active_flat),
    .shadow_flat      (shadow_flat),
    .basis_host_en    (basis_host_en),
    .basis_host_we    (basis_host_we),
    .basis_host_addr  (basis_host_addr),
    .basis_host_wdata (basis_host_wdata),
    .basis_rdata      (basis_rdata),
    .noise_host_en    (noise_host_en),
    .noise_host_addr  (noise_host_addr),
    .noise_rdata      (noise_rdata),
    .weight_host_en   (weight_host_en),
    .weight_host_addr (weight_host_addr),
    .weight_rdata     (weight_rdata),
    .snap_host_re     (snap_host_re),
    .snap_host_raddr  (snap_host_raddr),
    .snap0_rdata      (snap_rdata[0]),
    .snap1_rdata      (snap_rdata[1]),
    .snap2_rdata      (snap_rdata[2]),
    .host_ana_hold    (host_ana_hold),
    .host_wgt_hold    (host_wgt_hold),
    .host_syn_hold    (host_syn_hold)
  );

  // register port bridge

  brc_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .clk          (core_clk),
    .rst          (rst),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // The scan stage rewires the chain outputs; scan_in has no load before it.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
