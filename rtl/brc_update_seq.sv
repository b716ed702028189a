// Update sequencer

module brc_update_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        update_en,
  input  logic        update_en_clear,
  input  logic        load_cmd,
  input  logic [7:0]  start0,
  input  logic [7:0]  step0,
  input  logic [7:0]  start1,
  input  logic [7:0]  step1,
  input  logic [3:0]  avg_shift,
  input  logic        bins_written,
  input  logic        snap_end,
  input  logic        capture_active,
  input  logic        corr_busy,
  input  logic        wgt_busy,
  input  logic        syn_busy,
  input  logic        swap_due,
  input  logic        swap_done,
  output logic        armed,
  output logic [7:0]  work_start0,
  output logic [7:0]  work_step0,
  output logic [7:0]  work_start1,
  output logic [7:0]  work_step1,
  output logic [3:0]  work_shift,
  output logic        work_restart,
  output logic        restart_req,
  output logic        busy,
  output logic [7:0]  seq,
  output logic [15:0] update_cycles,
  output logic        weights_valid,
  output logic        corr_start,
  output logic        wgt_start,
  output logic        syn_start,
  output logic        sel_weight,
  output logic        sel_synth,
  output logic        swap_request,
  output logic        swap_cancel,
  output logic        cancel,
  output logic        ana_hold,
  output logic        wgt_hold,
  output logic        syn_hold
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    CORR_START,
    CORR_RUN,
    WGT_START,
    WGT_RUN,
    SYN_START,
    SYN_RUN,
    SWAP_REQUEST,
    SWAP_WAIT,
    CANCEL_1,
    CANCEL_2
  } state_t;

  state_t      state;
  logic        is_update;
  logic        begin_update;
  logic        begin_load;
  logic        abort;
  logic [15:0] cycle_count;

  assign armed = update_en & ~busy;

  // A snapshot end in the cycle of the clearing write starts nothing.
  assign begin_update = (state == IDLE) & snap_end & update_en & ~update_en_clear;
  assign begin_load = (state == IDLE) & load_cmd & ~update_en;
  // A clearing write at the swap edge or the one after it comes too late to
  // cancel: the new set is active, so the update completes.
  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2) & ~swap_due & ~swap_done;

  // step through the units; every wait is on a busy level falling
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      is_update <= 1'b0;
    end else if (abort) begin
      state <= CANCEL_1;
    end else begin
      case (state)
        IDLE: begin
          if (begin_update) begin
            state <= DRAIN;
            busy <= 1'b1;
            is_update <= 1'b1;
          end else if (begin_load) begin
            state <= SYN_START;
            busy <= 1'b1;
            is_update <= 1'b0;
          end
        end
        DRAIN: begin
          if (~capture_active) begin
            state <= CORR_START;
          end
        end
        CORR_START: begin
          state <= CORR_RUN;
        end
        CORR_RUN: begin
          if (~corr_busy) begin
            state <= WGT_START;
          end
        end
        WGT_START: begin
          state <= WGT_RUN;
        end
        WGT_RUN: begin
          if (~wgt_busy) begin
            state <= SYN_START;
          end
        end
        SYN_START: begin
          state <= SYN_RUN;
        end
        SYN_RUN: begin
          if (~syn_busy) begin
            state <= SWAP_REQUEST;
          end
        end
        SWAP_REQUEST: begin
          state <= SWAP_WAIT;
        end
        SWAP_WAIT: begin
          if (swap_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        CANCEL_1: begin
          state <= CANCEL_2;
        end
        CANCEL_2: begin
          state <= IDLE;
          busy <= 1'b0;
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // unit controls
  assign corr_start = state == CORR_START;
  assign wgt_start = state == WGT_START;
  assign syn_start = state == SYN_START;
  assign sel_weight = (state == WGT_START) | (state == WGT_RUN);
  assign sel_synth = (state == SYN_START) | (state == SYN_RUN);
  assign swap_request = state == SWAP_REQUEST;
  assign swap_cancel = update_en_clear;

  // The units see the cancel on two edges with their clocks held open: the
  // first stops them, the second clears the macro launch flops behind them.
  assign cancel = (state == CANCEL_1) | (state == CANCEL_2);

  // gate holds: starts, reads across units, cancel
  assign ana_hold = corr_start | sel_weight | cancel;
  assign wgt_hold = wgt_start | sel_synth | cancel;
  assign syn_hold = syn_start | cancel;

  // working copies at snapshot end
  always_ff @(posedge clk) begin
    if (rst) begin
      work_start0 <= 8'd0;
      work_step0 <= 8'd0;
      work_start1 <= 8'd0;
      work_step1 <= 8'd0;
      work_shift <= 4'd0;
      work_restart <= 1'b0;
      seq <= 8'd0;
    end else if (begin_update) begin
      work_start0 <= start0;
      work_step0 <= step0;
      work_start1 <= start1;
      work_step1 <= step1;
      work_shift <= avg_shift > 4'd8 ? 4'd8 : avg_shift;
      work_restart <= restart_req;
      seq <= seq + 8'd1;
    end
  end

  // host-side restart request, given back when its update is cancelled
  always_ff @(posedge clk) begin
    if (rst | bins_written) begin
      restart_req <= 1'b1;
    end else if (begin_update) begin
      restart_req <= 1'b0;
    end else if (abort & is_update & work_restart) begin
      restart_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weights_valid <= 1'b0;
    end else if ((state == WGT_RUN) & ~wgt_busy) begin
      weights_valid <= 1'b1;
    end
  end

  // Cycles from the one after snap_end up to and including the swap_done
  // cycle, saturating. The count restarts in every idle cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cycle_count <= 16'd1;
    end else if (cycle_count != 16'hFFFF) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_cycles <= 16'd0;
    end else if ((state == SWAP_WAIT) & swap_done & is_update & ~abort) begin
      update_cycles <= cycle_count;
    end
  end

endmodule
