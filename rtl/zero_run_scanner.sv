// Reads one tile in raster order and turns it into binarized run/size decisions.
module zero_run_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic        tile_half,
  input  logic        tile_empty,
  input  logic [9:0]  tile_last,
  output logic        scan_idle,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [4:0]  dec_ctx,
  output logic        dec_bit,
  output logic        dec_eot
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    SYMBOL_RUN,
    SYMBOL_ZRL,
    SYMBOL_EOT
  } symbol_t;

  typedef enum logic [2:0] {
    STEP_END,
    STEP_ZRL,
    STEP_RUN,
    STEP_SIZE,
    STEP_AMPLITUDE
  } step_t;

  // TILE SETUP
  logic       half;
  logic [6:0] last_word;
  logic [2:0] last_count;
  logic       setup_clock;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (tile_start),
    .test_enable (scan_en),
    .gated_clk   (setup_clock)
  );

  always_ff @(posedge setup_clock or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      last_word <= '0;
      last_count <= '0;
    end else begin
      half <= tile_half;
      last_word <= tile_last[9:3];
      last_count <= tile_last[2:0];
    end
  end

  // WORD READS
  // Four words of credit cover the loop from a read decision to the pop of that word,
  // so a run of zero words is scanned at one word per cycle.
  logic       read_active;
  logic [6:0] read_word;
  logic [2:0] words_held;    // read and not yet scanned
  logic       read_issue;
  logic       word_pop;
  logic [1:0] read_arrival;
  logic       read_load;
  logic       read_clock;
  logic       address_clock;

  assign read_issue = read_active & ((words_held != 3'(FIFO_DEPTH)) | word_pop);
  assign read_load = tile_start | read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      words_held <= '0;
      rd_en <= 1'b0;
      read_arrival <= '0;
    end else begin
      if (tile_start)
        read_active <= !tile_empty;
      else if (read_issue)
        read_active <= read_word != last_word;

      words_held <= words_held + 3'(read_issue) - 3'(word_pop);
      rd_en <= read_issue;
      read_arrival <= {read_arrival[0], rd_en};
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n)
      read_word <= '0;
    else if (tile_start)
      read_word <= '0;
    else
      read_word <= read_word + 7'd1;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n)
      rd_addr <= '0;
    else
      rd_addr <= {half, read_word};
  end

  // PREFETCH FIFO
  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic        head_valid;
  logic [31:0] head;
  logic        fifo_load [FIFO_DEPTH];
  logic        fifo_clock [FIFO_DEPTH];

  assign head_valid = fifo_write != fifo_read;
  assign head = fifo_word[fifo_read[1:0]];

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_fifo_word
    assign fifo_load[index] = read_arrival[1] & (fifo_write[1:0] == 2'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_load[index]),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock[index])
    );

    logic [31:0] word;

    always_ff @(posedge fifo_clock[index] or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= rd_data;
    end

    assign fifo_word[index] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (read_arrival[1])
        fifo_write <= fifo_write + 3'd1;
      if (word_pop)
        fifo_read <= fifo_read + 3'd1;
    end
  end

  // SYMBOL SEARCH
  logic        scanning;
  logic        eot_only;
  logic [6:0]  scan_word;
  logic [3:0]  scan_count;     // next count of the head word, 8 when none is left
  logic [9:0]  run_length;
  logic        last_here;
  logic [2:0]  limit;
  logic [7:0]  nonzero;
  logic        found;
  logic [2:0]  found_count;
  logic [3:0]  found_value;
  logic [10:0] run_total;
  logic [3:0]  zero_tail;
  logic        symbol_room;
  logic        scan_go;
  logic        push_zrl;
  logic        push_run;
  logic        push_eot;
  logic        search_load;
  logic        search_clock;
  logic        scan_word_load;
  logic        scan_word_clock;

  assign last_here = scan_word == last_word;
  assign limit = last_here ? last_count : 3'd7;

  // First non-zero count from the scan point
  always_comb begin
    for (int j = 0; j < 8; j++)
      nonzero[j] = (head[4*j +: 4] != 4'd0) && (4'(j) >= scan_count) && (3'(j) <= limit);
  end

  always_comb begin
    found_count = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (nonzero[j])
        found_count = 3'(j);
    end
  end

  assign found = |nonzero;
  assign found_value = head[4*found_count +: 4];
  assign run_total = {1'b0, run_length} + 11'({1'b0, found_count} - scan_count);
  assign zero_tail = {1'b0, limit} + 4'd1 - scan_count;

  // Symbol choice
  // A word with no count left to code is skipped even when the queue is full.
  assign scan_go = scanning & head_valid & (symbol_room | (!found & !last_here));
  assign push_zrl = scan_go & found & (run_total >= 11'd16);
  assign push_run = scan_go & found & (run_total < 11'd16);
  assign push_eot = (scan_go & !found & last_here) | (eot_only & symbol_room);
  assign word_pop = scan_go & !found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      eot_only <= 1'b0;
    end else if (tile_start) begin
      scanning <= !tile_empty;
      eot_only <= tile_empty;
    end else if (push_eot) begin
      scanning <= 1'b0;
      eot_only <= 1'b0;
    end
  end

  // Search position
  assign search_load = tile_start | push_zrl | push_run | word_pop;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_load),
    .test_enable (scan_en),
    .gated_clk   (search_clock)
  );

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_count <= '0;
      run_length <= '0;
    end else if (tile_start) begin
      scan_count <= '0;
      run_length <= '0;
    end else if (push_zrl) begin
      run_length <= 10'(run_total - 11'd16);
      scan_count <= {1'b0, found_count};
    end else if (push_run) begin
      run_length <= '0;
      scan_count <= {1'b0, found_count} + 4'd1;
    end else begin
      run_length <= run_length + 10'(zero_tail);
      scan_count <= '0;
    end
  end

  assign scan_word_load = tile_start | word_pop;

  clock_gate u_scan_word_gate (
    .clk         (clk),
    .enable      (scan_word_load),
    .test_enable (scan_en),
    .gated_clk   (scan_word_clock)
  );

  always_ff @(posedge scan_word_clock or negedge rst_n) begin
    if (!rst_n)
      scan_word <= '0;
    else if (tile_start)
      scan_word <= '0;
    else
      scan_word <= scan_word + 7'd1;
  end

  // SYMBOL QUEUE
  symbol_t    queue_kind [2];
  logic [3:0] queue_run [2];
  logic [3:0] queue_value [2];
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_load [2];
  logic       queue_clock [2];

  assign symbol_room = queue_count != 2'd2;
  assign queue_push = push_zrl | push_run | push_eot;

  for (genvar index = 0; index < 2; index++) begin : g_queue_entry
    assign queue_load[index] = queue_push & (queue_write == 1'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[index]),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[index])
    );

    symbol_t    kind;
    logic [3:0] run;
    logic [3:0] value;

    always_ff @(posedge queue_clock[index] or negedge rst_n) begin
      if (!rst_n) begin
        kind <= SYMBOL_RUN;
        run <= '0;
        value <= '0;
      end else begin
        kind <= push_eot ? SYMBOL_EOT : push_zrl ? SYMBOL_ZRL : SYMBOL_RUN;
        run <= run_total[3:0];
        value <= found_value;
      end
    end

    assign queue_kind[index] = kind;
    assign queue_run[index] = run;
    assign queue_value[index] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // BINARIZATION
  logic       symbol_valid;
  symbol_t    symbol_kind;
  logic [3:0] symbol_run;
  logic [3:0] symbol_value;
  step_t      step;
  logic [1:0] run_bit;
  logic [3:0] node;
  logic [1:0] size_step;
  logic [1:0] amplitude_bit;
  logic       first_symbol;
  logic       previous_zrl;
  logic [2:0] size;
  logic [4:0] amplitude_context;
  logic [4:0] size_base;
  logic [4:0] next_ctx;
  logic       next_bit;
  logic       symbol_done;
  logic       out_free;
  logic       symbol_clock;

  // Size class
  always_comb begin
    if (symbol_value[3])
      size = 3'd4;
    else if (symbol_value[2])
      size = 3'd3;
    else if (symbol_value[1])
      size = 3'd2;
    else
      size = 3'd1;
  end

  always_comb begin
    case (size)
      3'd2:    amplitude_context = 5'd29;
      3'd3:    amplitude_context = 5'd30;
      default: amplitude_context = 5'd31;
    endcase
  end

  // Size contexts by run class
  always_comb begin
    if (symbol_run == 4'd0)
      size_base = 5'd19;
    else if (symbol_run < 4'd4)
      size_base = 5'd22;
    else
      size_base = 5'd25;
  end

  // Decision of the current step
  always_comb begin
    next_ctx = 5'd0;
    next_bit = 1'b0;
    symbol_done = 1'b0;
    case (step)
      STEP_END: begin
        next_ctx = first_symbol ? 5'd0 : 5'd1;
        next_bit = symbol_kind == SYMBOL_EOT;
        symbol_done = next_bit;
      end
      STEP_ZRL: begin
        next_ctx = first_symbol ? 5'd2 : previous_zrl ? 5'd3 : 5'd4;
        next_bit = symbol_kind == SYMBOL_ZRL;
        symbol_done = next_bit;
      end
      STEP_RUN: begin
        next_ctx = 5'd4 + {1'b0, node};
        next_bit = symbol_run[run_bit];
      end
      STEP_SIZE: begin
        next_ctx = size_base + {3'd0, size_step};
        next_bit = size > {1'b0, size_step};
        symbol_done = !next_bit & (size_step == 2'd1);
      end
      default: begin
        next_ctx = amplitude_context;
        next_bit = symbol_value[amplitude_bit];
        symbol_done = amplitude_bit == 2'd0;
      end
    endcase
  end

  // Step sequence
  assign out_free = !dec_valid | dec_ready;
  assign queue_pop = (queue_count != 2'd0) & (!symbol_valid | (out_free & symbol_done));

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_kind <= SYMBOL_RUN;
      symbol_run <= '0;
      symbol_value <= '0;
    end else begin
      symbol_kind <= queue_kind[queue_read];
      symbol_run <= queue_run[queue_read];
      symbol_value <= queue_value[queue_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      step <= STEP_END;
      run_bit <= '0;
      node <= '0;
      size_step <= '0;
      amplitude_bit <= '0;
      first_symbol <= 1'b0;
      previous_zrl <= 1'b0;
    end else begin
      if (tile_start) begin
        first_symbol <= 1'b1;
        previous_zrl <= 1'b0;
      end else if (out_free & symbol_valid & symbol_done) begin
        first_symbol <= 1'b0;
        previous_zrl <= symbol_kind == SYMBOL_ZRL;
      end

      if (queue_pop) begin
        symbol_valid <= 1'b1;
        step <= STEP_END;
      end else if (out_free & symbol_valid) begin
        if (symbol_done)
          symbol_valid <= 1'b0;

        case (step)
          STEP_END: begin
            step <= STEP_ZRL;
          end
          STEP_ZRL: begin
            step <= STEP_RUN;
            node <= 4'd1;
            run_bit <= 2'd3;
          end
          STEP_RUN: begin
            node <= {node[2:0], next_bit};
            run_bit <= run_bit - 2'd1;
            if (run_bit == 2'd0) begin
              step <= STEP_SIZE;
              size_step <= 2'd1;
            end
          end
          STEP_SIZE: begin
            size_step <= size_step + 2'd1;
            if (!next_bit | (size_step == 2'd3)) begin
              step <= STEP_AMPLITUDE;
              amplitude_bit <= 2'(size - 3'd2);
            end
          end
          default: begin
            amplitude_bit <= amplitude_bit - 2'd1;
          end
        endcase
      end
    end
  end

  // DECISION OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_ctx <= '0;
      dec_bit <= 1'b0;
      dec_eot <= 1'b0;
    end else if (out_free) begin
      dec_valid <= symbol_valid;
      dec_ctx <= next_ctx;
      dec_bit <= next_bit;
      dec_eot <= (step == STEP_END) & (symbol_kind == SYMBOL_EOT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_idle <= 1'b1;
    else if (tile_start)
      scan_idle <= 1'b0;
    else if (dec_valid & dec_ready & dec_eot)
      scan_idle <= 1'b1;
  end

  // CHECKS
  start_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !tile_start || scan_idle);
  no_word_left_at_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !tile_start || (!head_valid && words_held == 3'd0));
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !queue_push || symbol_room);

endmodule
