// March C- engine that tests a strip's tile buffer and state memory through their BIST ports.
module strip_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,       // bit 0 tile buffer, bit 1 state memory
  output logic        bist_en,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_data,
  input  logic [31:0] tile_rd_data,
  input  logic [31:0] state_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    PRE,
    ENTER,
    MARCH,
    DRAIN,
    EXIT
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  phase_t      phase;
  logic [1:0]  wait_count;
  logic        background;     // 0 for 0x00000000, 1 for 0x55555555
  logic [2:0]  element;
  logic        step;
  logic [7:0]  count;

  // MARCH ELEMENT DECODE
  // Elements 0 to 5 are w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down
  // and r0 down. A two-operation element reads in step 0 and writes in step 1.
  logic        single_operation;
  logic        is_read;
  logic        polarity;
  logic        last_step;
  logic [7:0]  address;

  assign single_operation = (element == 3'd0) | (element == LAST_ELEMENT);
  assign is_read = ~step & (element != 3'd0);
  assign polarity = is_read ? ~element[0] : element[0];
  assign last_step = single_operation | step;
  assign address = (element >= 3'd3) ? ~count : count;

  // ENGINE CLOCK
  // Outside a test every register of the engine holds its value, so the whole
  // engine is clocked only from a start until it is back in IDLE.
  logic engine_active;
  logic engine_clock;

  assign engine_active = (phase != IDLE) | bist_start;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (engine_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  // SEQUENCER
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      step <= 1'b0;
      count <= '0;
      bist_en <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (bist_start) begin
            phase <= PRE;
            wait_count <= 2'd1;
            bist_done <= 1'b0;
          end
        end

        PRE: begin
          if (wait_count == '0) begin
            phase <= ENTER;
            wait_count <= 2'd1;
            bist_en <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        ENTER: begin
          if (wait_count == '0) begin
            phase <= MARCH;
            background <= 1'b0;
            element <= '0;
            step <= 1'b0;
            count <= '0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        MARCH: begin
          if (last_step) begin
            step <= 1'b0;
            count <= count + 1'b1;
            if (count == 8'hff) begin
              if (element != LAST_ELEMENT) begin
                element <= element + 1'b1;
              end else if (!background) begin
                element <= '0;
                background <= 1'b1;
              end else begin
                phase <= DRAIN;
                wait_count <= 2'd2;
              end
            end
          end else begin
            step <= 1'b1;
          end
        end

        // The last read is checked, and the macros stay idle for two cycles
        // before and after the BIST enable falls, as their datasheet requires.
        DRAIN: begin
          if (wait_count == '0) begin
            phase <= EXIT;
            wait_count <= 2'd1;
            bist_en <= 1'b0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        EXIT: begin
          if (wait_count == '0) begin
            phase <= IDLE;
            bist_done <= 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  // Every data pattern repeats with a period of two bits, so only one pair is
  // held and spread over the word.
  logic       march_active;
  logic [1:0] data_pair;
  logic [1:0] check_valid;
  logic [1:0] check_pair [2];
  logic [31:0] expected;

  assign march_active = (phase == MARCH);
  assign bist_data = {16{data_pair}};

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      data_pair <= '0;
    end else begin
      bist_write <= march_active & ~is_read;
      bist_read <= march_active & is_read;
      bist_addr <= address;
      data_pair <= {1'b0, background} ^ {2{polarity}};
    end
  end

  // READ CHECK
  // Both wrappers give read data two cycles after the operation registers.
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_pair[0] <= '0;
      check_pair[1] <= '0;
    end else begin
      check_valid <= {check_valid[0], bist_read};
      check_pair[0] <= data_pair;
      check_pair[1] <= check_pair[0];
    end
  end

  assign expected = {16{check_pair[1]}};

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (phase == IDLE && bist_start) begin
      bist_fail <= '0;
    end else if (check_valid[1]) begin
      if (tile_rd_data != expected) begin
        bist_fail[0] <= 1'b1;
      end
      if (state_rd_data != expected) begin
        bist_fail[1] <= 1'b1;
      end
    end
  end

endmodule
