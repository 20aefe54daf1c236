// Memory BIST sequencer that drains the input and runs the strips' engines in groups.
module mbist_control (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_req,
  output logic            bist_ack,

  output logic            bist_hold,
  input  logic            input_drained,
  input  logic            frame_open,
  input  logic [7:0]      strip_idle,

  output logic [3:0]      group_start,
  input  logic [7:0]      strip_bist_done,
  input  logic [7:0][1:0] strip_bist_fail,
  output logic            bist_restart,

  output logic            bist_pending,
  output logic            bist_busy,
  output logic            bist_done,
  output logic [15:0]     bist_result,
  output logic [16:0]     bist_previous,     // done flag and fail bits before the last start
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

  // GROUPS
  // Group g holds strips g and 7 - g, one from each half of the block, so that each group draws
  // its current evenly from both ends. Group 0 runs first.
  localparam logic [1:0] LAST_GROUP = 2'd3;

  logic [1:0] group;
  logic [7:0] group_strips;
  logic       group_cleared;
  logic       group_finished;

  assign group_strips = (8'b0000_0001 << group) | (8'b1000_0000 >> group);
  assign group_cleared = !(|(strip_bist_done & group_strips));
  assign group_finished = &(strip_bist_done | ~group_strips);

  // A start that arrives while the input is still draining is merged with
  // the one already taken. During the test it waits for the next run.
  assign take = bist_req && !bist_ack && (state == IDLE || state == DRAIN);

  // The distributor's drain test: the input was stopped, with every strip idle, in the cycle
  // before, and its ready is held low in this one. The strips' idle flags reach the state
  // through that register only; no strip can leave idle while the input stays stopped.
  assign drained = input_drained;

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
      group <= '0;
      bist_hold <= 1'b0;
      group_start <= '0;
      bist_restart <= 1'b0;
      bist_pending <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_result <= '0;
      bist_previous <= '0;
    end else begin
      group_start <= '0;
      bist_restart <= 1'b0;

      // A start taken from idle keeps the outcome that it clears, so that the first command of a
      // pair held during a BIST can still be read. A start merged in the drain copies nothing.
      if (take && state == IDLE)
        bist_previous <= {bist_done, bist_result};

      case (state)
        IDLE: begin
          if (take) begin
            state <= DRAIN;
            group <= '0;
            bist_hold <= 1'b1;
            bist_pending <= 1'b1;
            bist_done <= 1'b0;
            bist_result <= '0;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= CLEAR_WAIT;
            group_start <= 4'b0001;
            bist_pending <= 1'b0;
            bist_busy <= 1'b1;
          end
        end

        // done flags of the group's previous run fall after its start pulse
        CLEAR_WAIT: begin
          if (group_cleared)
            state <= RUN;
        end

        RUN: begin
          if (group_finished) begin
            if (group == LAST_GROUP) begin
              state <= FINISH;
              bist_restart <= 1'b1;
              bist_result <= strip_bist_fail;
            end else begin
              state <= CLEAR_WAIT;
              group <= group + 1'b1;
              group_start <= 4'b0001 << (group + 1'b1);
            end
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|group_start) || (&strip_idle));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(group_start));
  // the first group starts only from the drain test, whose input side the distributor asserts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) group_start[0] |-> $past(drained));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending && bist_busy));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_pending || bist_busy) || bist_hold);

  // PREVIOUS OUTCOME CHECKS
  previous_copied_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take && state == IDLE |=> bist_previous == $past({bist_done, bist_result}));
  previous_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take && state == IDLE) |=> $stable(bist_previous));

endmodule
