// Blend weight unit

module brc_weight_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        cancel,
  input  logic [4:0]  tag,
  output logic        noise_en,
  output logic [5:0]  noise_addr,
  input  logic        noise_stall,
  input  logic [27:0] noise_rdata,
  output logic        weight_en,
  output logic        weight_we,
  output logic [5:0]  weight_addr,
  output logic [20:0] weight_wdata,
  input  logic        weight_stall,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    SETUP,
    DIVIDE,
    WRITE,
    FLUSH
  } state_t;

  state_t             state;
  logic [4:0]         bin;
  logic               side;
  logic [1:0]         wait_count;
  logic [27:0]        noise_a;
  logic [27:0]        noise_b;
  logic [28:0]        divisor;
  logic [28:0]        remainder;
  logic [29:0]        shifted;
  logic [30:0]        trial;
  logic [15:0]        quotient;
  logic [3:0]         bit_count;
  logic               both_zero;
  logic [1:0]         flush_count;

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            busy <= 1'b1;
          end
        end
        READ: begin
          if (~noise_stall) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if ((wait_count == 2'd0) & side) begin
            state <= SETUP;
          end else if (wait_count == 2'd0) begin
            state <= READ;
          end
        end
        SETUP: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (bit_count == 4'd15) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (~weight_stall & (bin == 5'd31)) begin
            state <= FLUSH;
          end else if (~weight_stall) begin
            state <= READ;
          end
        end
        FLUSH: begin
          // keep the clock for the last write to reach the macro
          if (flush_count == 2'd2) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bin and side counters
  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      bin <= 5'd0;
      side <= 1'b0;
    end else if ((state == WAIT) & (wait_count == 2'd0)) begin
      side <= ~side;
    end else if ((state == WRITE) & ~weight_stall) begin
      bin <= bin + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FLUSH) begin
      flush_count <= flush_count + 2'd1;
    end else begin
      flush_count <= 2'd0;
    end
  end

  // read Na then Nb
  always_ff @(posedge clk) begin
    if ((state == READ) & ~noise_stall) begin
      wait_count <= 2'd2;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & (wait_count == 2'd0) & ~side) begin
      noise_a <= noise_rdata;
    end
    if ((state == WAIT) & (wait_count == 2'd0) & side) begin
      noise_b <= noise_rdata;
    end
  end

  assign noise_en = state == READ;
  assign noise_addr = {bin[4], side, bin[3:0]};

  // Restoring division of Nb * 2^16 by Na + Nb, one quotient bit a cycle.
  // At Na = 0 the remainder stays equal to the divisor, so every bit is set
  // and the quotient saturates at 0xFFFF by itself.
  assign shifted = {remainder, 1'b0};
  assign trial = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        divisor <= 29'(noise_a) + 29'(noise_b);
        both_zero <= (noise_a == 28'd0) & (noise_b == 28'd0);
        remainder <= 29'(noise_b);
        quotient <= 16'd0;
        bit_count <= 4'd0;
      end
      DIVIDE: begin
        bit_count <= bit_count + 4'd1;
        if (trial[30]) begin
          remainder <= shifted[28:0];
          quotient <= {quotient[14:0], 1'b0};
        end else begin
          remainder <= trial[28:0];
          quotient <= {quotient[14:0], 1'b1};
        end
      end
      default: begin
      end
    endcase
  end

  // weight memory port; Na + Nb = 0 gives one half
  assign weight_en = state == WRITE;
  assign weight_we = 1'b1;
  assign weight_addr = {1'b0, bin};
  assign weight_wdata = {tag, both_zero ? 16'h8000 : quotient};

endmodule
