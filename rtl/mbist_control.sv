// Memory BIST sequencer that drains the input and runs every strip's engine.
module mbist_control (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_req,
  output logic            bist_ack,

  output logic            bist_hold,
  input  logic            input_stopped,
  input  logic            frame_open,
  input  logic [7:0]      strip_idle,

  output logic            bist_start,
  input  logic [7:0]      strip_bist_done,
  input  logic [7:0][1:0] strip_bist_fail,
  output logic            bist_restart,

  output logic            bist_pending,
  output logic            bist_busy,
  output logic            bist_done,
  output logic [15:0]     bist_result,
  output logic            busy
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR_WAIT,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic   take;
  logic   drained;

  // A start that arrives while the input is still draining is merged with
  // the one already taken. During the test it waits for the next run.
  assign take = bist_req && !bist_ack && (state == IDLE || state == DRAIN);

  assign drained = input_stopped && (&strip_idle);

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_ack <= 1'b0;
    else if (take)
      bist_ack <= 1'b1;
    else if (!bist_req)
      bist_ack <= 1'b0;
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_start <= 1'b0;
      bist_restart <= 1'b0;
      bist_pending <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= '0;
    end else begin
      bist_start <= 1'b0;
      bist_restart <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= DRAIN;
            bist_hold <= 1'b1;
            bist_pending <= 1'b1;
            bist_done <= 1'b0;
            bist_result <= '0;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= CLEAR_WAIT;
            bist_start <= 1'b1;
            bist_pending <= 1'b0;
            bist_busy <= 1'b1;
          end
        end

        // done flags of the previous run fall after the start pulse
        CLEAR_WAIT: begin
          if (!(|strip_bist_done))
            state <= RUN;
        end

        RUN: begin
          if (&strip_bist_done) begin
            state <= FINISH;
            bist_restart <= 1'b1;
            bist_result <= strip_bist_fail;
          end
        end

        FINISH: begin
          state <= IDLE;
          bist_hold <= 1'b0;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // STATUS BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= frame_open || !(&strip_idle) || bist_pending || bist_busy;
  end

  // SEQUENCE CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_start || (&strip_idle));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending && bist_busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending || bist_busy) || bist_hold);

endmodule
