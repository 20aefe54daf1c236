// MQ coder of one strip with its context states, state memory restore and save, and word packer.
module tile_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic [4:0]  tile_pos,
  input  logic        tile_clear,
  output logic        coder_idle,
  output logic        tile_done,
  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [4:0]  dec_ctx,
  input  logic        dec_bit,
  input  logic        dec_eot,
  output logic        sm_en,
  output logic        sm_we,
  output logic [7:0]  sm_addr,
  output logic [31:0] sm_wdata,
  input  logic [31:0] sm_rdata,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RESTORE,
    PHASE_CODE,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [2:0] {
    FLUSH_NONE,
    FLUSH_SETBITS,
    FLUSH_BYTE1,
    FLUSH_BYTE2,
    FLUSH_FINAL
  } flush_t;

  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    leading_zeros = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i])
        leading_zeros = 4'(15 - i);
    end
  endfunction

  phase_t      phase;
  logic        run;
  logic        update_valid;
  logic [4:0]  position;
  logic [31:0] restart_mask;
  logic        initial_states;
  logic        eot_taken;
  logic [3:0]  memory_count;
  logic        load_valid;
  logic [2:0]  load_word;
  logic        last_sent;
  logic        finish_done;

  // CONTEXT STATES
  // Context 4w+j loads from lane j, which carries the initial state, a restored
  // field of word w or the update from the interval stage.
  logic [5:0]  ctx_index [32];
  logic        ctx_mps [32];
  logic [31:0] ctx_enable;
  logic [31:0] ctx_clock;
  logic [6:0]  lane [4];
  logic [4:0]  decision_ctx;
  logic        decision_valid;
  logic [5:0]  new_index;
  logic        new_mps;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (initial_states)
        lane[j] = '0;
      else if (load_valid)
        lane[j] = sm_rdata[8 * j +: 7];
      else
        lane[j] = {new_mps, new_index};
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_context
    logic [6:0] state;

    assign ctx_enable[c] = initial_states | (load_valid & (load_word == 3'(c / 4))) | (update_valid & (decision_ctx == 5'(c)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (ctx_clock[c])
    );

    always_ff @(posedge ctx_clock[c] or negedge rst_n) begin
      if (!rst_n)
        state <= '0;
      else
        state <= lane[c % 4];
    end

    assign ctx_index[c] = state[5:0];
    assign ctx_mps[c] = state[6];
  end

  // TABLE STAGE
  // The state read here misses the update of the decision now in the interval stage.
  // The table rows of both possible successors are looked up as well, and the
  // interval stage picks the right one when the two decisions share a context.
  logic        accept;
  logic [5:0]  read_index;
  logic        read_mps;
  logic [15:0] qe_read [3];
  logic [5:0]  next_mps_read [3];
  logic [5:0]  next_lps_read [3];
  logic        switch_read [3];

  assign dec_ready = (phase == PHASE_CODE) & !eot_taken & run;
  assign accept = dec_valid & dec_ready;
  assign read_index = ctx_index[dec_ctx];
  assign read_mps = ctx_mps[dec_ctx];

  mq_state_table u_table_now (
    .index      (read_index),
    .qe         (qe_read[0]),
    .next_mps   (next_mps_read[0]),
    .next_lps   (next_lps_read[0]),
    .switch_mps (switch_read[0])
  );

  mq_state_table u_table_after_mps (
    .index      (next_mps_read[0]),
    .qe         (qe_read[1]),
    .next_mps   (next_mps_read[1]),
    .next_lps   (next_lps_read[1]),
    .switch_mps (switch_read[1])
  );

  mq_state_table u_table_after_lps (
    .index      (next_lps_read[0]),
    .qe         (qe_read[2]),
    .next_mps   (next_mps_read[2]),
    .next_lps   (next_lps_read[2]),
    .switch_mps (switch_read[2])
  );

  logic        decision_bit;
  logic        decision_eot;
  logic        decision_forward;
  logic [5:0]  decision_index;
  logic        decision_mps;
  logic [15:0] candidate_qe [3];
  logic [3:0]  candidate_zeros [3];
  logic [5:0]  candidate_next_mps [3];
  logic [5:0]  candidate_next_lps [3];
  logic        candidate_switch [3];

  logic        table_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_valid <= 1'b0;
    else if (run)
      decision_valid <= accept;
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      decision_ctx <= '0;
      decision_bit <= 1'b0;
      decision_eot <= 1'b0;
      decision_forward <= 1'b0;
      decision_index <= '0;
      decision_mps <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        candidate_qe[i] <= '0;
        candidate_zeros[i] <= '0;
        candidate_next_mps[i] <= '0;
        candidate_next_lps[i] <= '0;
        candidate_switch[i] <= 1'b0;
      end
    end else begin
      decision_ctx <= dec_ctx;
      decision_bit <= dec_bit;
      decision_eot <= dec_eot;
      decision_forward <= decision_valid & (decision_ctx == dec_ctx);
      decision_index <= read_index;
      decision_mps <= read_mps;
      for (int i = 0; i < 3; i++) begin
        candidate_qe[i] <= qe_read[i];
        candidate_zeros[i] <= leading_zeros(qe_read[i]);
        candidate_next_mps[i] <= next_mps_read[i];
        candidate_next_lps[i] <= next_lps_read[i];
        candidate_switch[i] <= switch_read[i];
      end
    end
  end

  // INTERVAL STAGE
  logic        last_renorm;
  logic        last_lps;
  logic        pick_mps;
  logic        pick_lps;
  logic [15:0] qe;
  logic [3:0]  qe_zeros;
  logic [5:0]  index;
  logic [5:0]  next_mps_index;
  logic [5:0]  next_lps_index;
  logic        switch_mps;
  logic        mps;
  logic        is_mps;
  logic [15:0] interval;
  logic [15:0] difference;
  logic        exchange;
  logic        use_qe;
  logic        renorm;
  logic [15:0] normal_qe;
  logic [15:0] normal_difference;
  logic [1:0]  difference_zeros;
  logic [15:0] interval_next;
  logic [3:0]  shift;

  assign pick_lps = decision_forward & last_lps;
  assign pick_mps = decision_forward & last_renorm & !last_lps;

  always_comb begin
    if (pick_lps) begin
      qe = candidate_qe[2];
      qe_zeros = candidate_zeros[2];
      index = candidate_next_lps[0];
      next_mps_index = candidate_next_mps[2];
      next_lps_index = candidate_next_lps[2];
      switch_mps = candidate_switch[2];
    end else if (pick_mps) begin
      qe = candidate_qe[1];
      qe_zeros = candidate_zeros[1];
      index = candidate_next_mps[0];
      next_mps_index = candidate_next_mps[1];
      next_lps_index = candidate_next_lps[1];
      switch_mps = candidate_switch[1];
    end else begin
      qe = candidate_qe[0];
      qe_zeros = candidate_zeros[0];
      index = decision_index;
      next_mps_index = candidate_next_mps[0];
      next_lps_index = candidate_next_lps[0];
      switch_mps = candidate_switch[0];
    end
  end

  assign mps = decision_mps ^ (pick_lps & candidate_switch[0]);
  assign is_mps = decision_bit == mps;

  // Interval update
  assign difference = interval - qe;
  assign exchange = {1'b0, interval} < {qe, 1'b0};
  assign use_qe = is_mps == exchange;
  assign renorm = !is_mps | !difference[15];

  // Renormalization shift
  // A - Qe is at least 0x29FF, so it never needs more than two shifts.
  assign normal_qe = qe << qe_zeros;
  assign difference_zeros = difference[15] ? 2'd0 : difference[14] ? 2'd1 : 2'd2;
  assign normal_difference = difference << difference_zeros;
  assign interval_next = use_qe ? normal_qe : normal_difference;
  assign shift = use_qe ? qe_zeros : {2'd0, difference_zeros};

  // State update
  assign new_index = !renorm ? index : is_mps ? next_mps_index : next_lps_index;
  assign new_mps = mps ^ (!is_mps & switch_mps);

  assign update_valid = run & decision_valid;

  logic        code_valid;
  logic        code_eot;
  logic [3:0]  code_shift;
  logic [15:0] code_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_renorm <= 1'b0;
      last_lps <= 1'b0;
      code_valid <= 1'b0;
      code_eot <= 1'b0;
      code_shift <= '0;
      code_add <= '0;
    end else if (tile_start) begin
      code_valid <= 1'b0;
      code_eot <= 1'b0;
      code_shift <= '0;
      code_add <= '0;
    end else if (run) begin
      if (decision_valid) begin
        last_renorm <= renorm;
        last_lps <= !is_mps;
      end
      code_valid <= decision_valid;
      code_eot <= decision_valid & decision_eot;
      code_shift <= decision_valid ? shift : 4'd0;
      code_add <= (decision_valid & !use_qe) ? qe : 16'd0;
    end
  end

  // CODE REGISTER STAGE
  // One step shifts C by the renormalization amount and moves out at most two bytes.
  // It is written as the whole shift of C + Qe with the emitted high bits masked off.
  flush_t      flush_step;
  logic [27:0] code;
  logic [3:0]  code_count;
  logic [7:0]  byte_buffer;
  logic        byte_started;
  logic        flush_setbits;
  logic        flush_byte;
  logic        flush_final;
  logic [3:0]  shift_amount;
  logic [27:0] sum;
  logic        no_byte;
  logic [27:0] aligned;
  logic        carry;
  logic        buffer_ff;
  logic        buffer_fe;
  logic [7:0]  out_first;
  logic        short_first;
  logic [7:0]  buffer_first;
  logic        buffer_first_ff;
  logic [7:0]  buffer_second;
  logic [3:0]  remaining;
  logic        two_bytes;
  logic [3:0]  count_one;
  logic [3:0]  count_two;
  logic [3:0]  count_next;
  logic [27:0] shifted;
  logic [27:0] keep;
  logic [27:0] code_next;
  logic [7:0]  buffer_next;
  logic [27:0] code_setbits;

  assign flush_setbits = flush_step == FLUSH_SETBITS;
  assign flush_byte = (flush_step == FLUSH_BYTE1) | (flush_step == FLUSH_BYTE2);
  assign flush_final = flush_step == FLUSH_FINAL;

  assign shift_amount = flush_byte ? code_count : code_shift;
  assign sum = code + {12'd0, code_add};
  assign no_byte = shift_amount < code_count;
  assign remaining = shift_amount - code_count;

  // First byte out
  assign aligned = sum << code_count;
  assign carry = aligned[27];
  assign buffer_ff = byte_buffer == 8'hFF;
  assign buffer_fe = byte_buffer == 8'hFE;
  assign out_first = (carry & !buffer_ff) ? byte_buffer + 8'd1 : byte_buffer;
  assign short_first = buffer_ff | (carry & buffer_fe);

  always_comb begin
    if (buffer_ff)
      buffer_first = aligned[27:20];
    else if (carry & buffer_fe)
      buffer_first = {1'b0, aligned[26:20]};
    else
      buffer_first = aligned[26:19];
  end

  // Second byte out
  // No carry can reach the second byte, because C was cut to 20 bits by the first.
  assign two_bytes = !no_byte & (remaining >= (short_first ? 4'd7 : 4'd8));
  assign buffer_first_ff = buffer_first == 8'hFF;

  always_comb begin
    case ({short_first, buffer_first_ff})
      2'b11:   buffer_second = {1'b0, aligned[19:13]};
      2'b10:   buffer_second = aligned[19:12];
      2'b01:   buffer_second = {1'b0, aligned[18:12]};
      default: buffer_second = aligned[18:11];
    endcase
  end

  // Next C, CT and B
  assign count_one = (short_first ? 4'd7 : 4'd8) - remaining;
  assign count_two = (short_first ? 4'd7 : 4'd8) + (buffer_first_ff ? 4'd7 : 4'd8) - remaining;

  always_comb begin
    if (no_byte)
      count_next = code_count - shift_amount;
    else if (two_bytes)
      count_next = count_two;
    else
      count_next = count_one;
  end

  assign shifted = sum << shift_amount;

  always_comb begin
    for (int i = 0; i < 28; i++)
      keep[i] = no_byte | (5'(i) < 5'd27 - {1'b0, count_next});
  end

  assign code_next = shifted & keep;
  assign buffer_next = no_byte ? byte_buffer : two_bytes ? buffer_second : buffer_first;

  // SETBITS
  // C | 0xFFFF >= C + A reduces to a 16-bit compare of the inverted low half with A.
  assign code_setbits = {code[27:16], (~code[15:0] >= interval) ? 16'h7FFF : 16'hFFFF};

  // Interval and code registers
  logic interval_enable;
  logic interval_clock;

  assign interval_enable = tile_start | (run & (decision_valid | code_valid | flush_setbits | flush_byte));

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_enable),
    .test_enable (scan_en),
    .gated_clk   (interval_clock)
  );

  always_ff @(posedge interval_clock or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      code <= '0;
      code_count <= '0;
      byte_buffer <= '0;
      byte_started <= 1'b0;
    end else if (tile_start) begin
      interval <= 16'h8000;
      code <= '0;
      code_count <= 4'd12;
      byte_buffer <= '0;
      byte_started <= 1'b0;
    end else begin
      if (update_valid)
        interval <= interval_next;
      if (flush_setbits) begin
        code <= code_setbits;
      end else begin
        code <= code_next;
        code_count <= count_next;
        byte_buffer <= buffer_next;
        byte_started <= byte_started | !no_byte;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_step <= FLUSH_NONE;
    else if (tile_start)
      flush_step <= FLUSH_NONE;
    else if (run) begin
      case (flush_step)
        FLUSH_NONE:    flush_step <= (code_valid & code_eot) ? FLUSH_SETBITS : FLUSH_NONE;
        FLUSH_SETBITS: flush_step <= FLUSH_BYTE1;
        FLUSH_BYTE1:   flush_step <= FLUSH_BYTE2;
        FLUSH_BYTE2:   flush_step <= FLUSH_FINAL;
        default:       flush_step <= FLUSH_NONE;
      endcase
    end
  end

  // Bytes kept
  // The byte that INITENC holds is never sent, so the first byte out of a tile is dropped.
  logic [1:0] pack_count;
  logic [7:0] pack_byte0;
  logic [7:0] pack_byte1;
  logic       pack_end;
  logic       pack_enable;
  logic       pack_clock;

  // A byte not counted in pack_count is always 0xFF. The gate shuts only when no byte
  // is kept and none is due, where the bytes would load 0xFF over 0xFF.
  assign pack_enable = run & (flush_final | !no_byte | (pack_count != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pack_end <= 1'b0;
    else if (run)
      pack_end <= flush_final;
  end

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_en),
    .gated_clk   (pack_clock)
  );

  always_ff @(posedge pack_clock or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      pack_byte0 <= 8'hFF;
      pack_byte1 <= 8'hFF;
    end else if (flush_final) begin
      pack_count <= {1'b0, !buffer_ff};
      pack_byte0 <= byte_buffer;
      pack_byte1 <= 8'hFF;
    end else if (byte_started) begin
      pack_count <= 2'(!no_byte) + 2'(two_bytes);
      pack_byte0 <= no_byte ? 8'hFF : out_first;
      pack_byte1 <= two_bytes ? buffer_first : 8'hFF;
    end else begin
      pack_count <= {1'b0, two_bytes};
      pack_byte0 <= two_bytes ? buffer_first : 8'hFF;
      pack_byte1 <= 8'hFF;
    end
  end

  // WORD PACKER
  // A complete word waits in the hold register until a later byte or the end of the
  // flush shows whether it is the last word of the tile, and only then is offered.
  logic [23:0] part_data;
  logic [1:0]  part_count;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_last;
  logic        taken;
  logic [2:0]  total;
  logic [39:0] merged;
  logic        hold_load;
  logic        part_enable;
  logic        part_clock;
  logic        hold_enable;
  logic        hold_clock;

  assign total = {1'b0, part_count} + {1'b0, pack_count};

  always_comb begin
    case (part_count)
      2'd0:    merged = {pack_byte0, pack_byte1, 24'hFFFFFF};
      2'd1:    merged = {part_data[23:16], pack_byte0, pack_byte1, 16'hFFFF};
      2'd2:    merged = {part_data[23:8], pack_byte0, pack_byte1, 8'hFF};
      default: merged = {part_data, pack_byte0, pack_byte1};
    endcase
  end

  assign word_valid = hold_valid & (hold_last | (total != 3'd0));
  assign word_data = hold_data;
  assign word_last = hold_last;
  assign taken = word_valid & word_ready;

  // The pipeline stalls only when a new word is due and the old one is still held.
  assign hold_load = total[2] | (pack_end & (total != 3'd0));
  assign run = !(hold_valid & !taken & hold_load);

  // Bytes past part_count are 0xFF, so with no byte kept the part register would load its
  // own value. Reset and the end of a tile leave other bytes with part_count at zero, so the
  // gate also opens before the first byte of a tile and while the last word is held.
  assign part_enable = run & (total[2] | !pack_end) & ((pack_count != 2'd0) | !byte_started | hold_last);
  assign hold_enable = run & hold_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_count <= '0;
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      if (run) begin
        if (total[2])
          part_count <= 2'(total - 3'd4);
        else if (pack_end)
          part_count <= '0;
        else
          part_count <= total[1:0];
      end

      if (run & hold_load) begin
        hold_valid <= 1'b1;
        hold_last <= pack_end;
      end else if (run & pack_end) begin
        hold_last <= 1'b1;
      end else if (taken) begin
        hold_valid <= 1'b0;
        hold_last <= 1'b0;
      end
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_enable),
    .test_enable (scan_en),
    .gated_clk   (part_clock)
  );

  always_ff @(posedge part_clock or negedge rst_n) begin
    if (!rst_n)
      part_data <= '0;
    else if (total[2])
      part_data <= {merged[7:0], 16'hFFFF};
    else
      part_data <= merged[39:16];
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n)
      hold_data <= '0;
    else
      hold_data <= merged[39:8];
  end

  // TILE CONTROL
  logic start_clock;

  assign initial_states = tile_start & (tile_clear | restart_mask[tile_pos]);
  assign finish_done = (phase == PHASE_FINISH) & (memory_count == 4'd8) & last_sent;
  assign coder_idle = phase == PHASE_IDLE;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (tile_start),
    .test_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      restart_mask <= '1;
    end else begin
      position <= tile_pos;
      restart_mask <= (tile_clear ? '1 : restart_mask) & ~(32'd1 << tile_pos);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      eot_taken <= 1'b0;
      last_sent <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= finish_done;

      if (tile_start) begin
        phase <= initial_states ? PHASE_CODE : PHASE_RESTORE;
        eot_taken <= 1'b0;
        last_sent <= 1'b0;
      end else begin
        if (accept & dec_eot)
          eot_taken <= 1'b1;
        if (taken & hold_last)
          last_sent <= 1'b1;

        if ((phase == PHASE_RESTORE) & load_valid & (load_word == 3'd7))
          phase <= PHASE_CODE;
        if ((phase == PHASE_CODE) & update_valid & decision_eot)
          phase <= PHASE_FINISH;
        if (finish_done)
          phase <= PHASE_IDLE;
      end
    end
  end

  // STATE MEMORY
  // Each access is registered right before the macro, and read data is visible two
  // cycles after the read is presented.
  logic        restore_next;
  logic        save_next;
  logic [1:0]  read_pending;
  logic [2:0]  pending_word;
  logic [31:0] save_word;
  logic        address_enable;
  logic        address_clock;
  logic        save_clock;

  assign restore_next = (phase == PHASE_RESTORE) & (memory_count != 4'd8);
  assign save_next = (phase == PHASE_FINISH) & (memory_count != 4'd8);
  assign load_valid = read_pending[1];

  // The save branch below also needs no tile start and no end of tile, but neither comes
  // in PHASE_FINISH, so save_next alone enables the address and the write data.
  assign address_enable = tile_start | restore_next | save_next;

  always_comb begin
    for (int j = 0; j < 4; j++)
      save_word[8 * j +: 8] = {1'b0, ctx_mps[4 * memory_count[2:0] + j], ctx_index[4 * memory_count[2:0] + j]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_en <= 1'b0;
      sm_we <= 1'b0;
      memory_count <= '0;
      read_pending <= '0;
      pending_word <= '0;
      load_word <= '0;
    end else begin
      if (tile_start) begin
        sm_en <= !initial_states;
        sm_we <= 1'b0;
        memory_count <= initial_states ? 4'd8 : 4'd1;
      end else if (restore_next) begin
        sm_en <= 1'b1;
        memory_count <= memory_count + 4'd1;
      end else if (update_valid & decision_eot) begin
        sm_en <= 1'b0;
        memory_count <= '0;
      end else if (save_next) begin
        sm_en <= 1'b1;
        sm_we <= 1'b1;
        memory_count <= memory_count + 4'd1;
      end else begin
        sm_en <= 1'b0;
        sm_we <= 1'b0;
      end

      read_pending <= {read_pending[0], sm_en & !sm_we};
      pending_word <= sm_addr[2:0];
      load_word <= pending_word;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n)
      sm_addr <= '0;
    else if (tile_start)
      sm_addr <= {tile_pos, 3'd0};
    else
      sm_addr <= {position, memory_count[2:0]};
  end

  clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_next),
    .test_enable (scan_en),
    .gated_clk   (save_clock)
  );

  always_ff @(posedge save_clock or negedge rst_n) begin
    if (!rst_n)
      sm_wdata <= '0;
    else
      sm_wdata <= save_word;
  end

  // CHECKS
  start_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !tile_start || coder_idle);
  interval_stays_normal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !update_valid || interval_next[15]);
  idle_step_adds_nothing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) code_valid || (code_shift == 4'd0 && code_add == 16'd0));
  last_word_waits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(run && pack_end && total == 3'd0) || hold_valid);
  no_word_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(run && hold_load && hold_valid) || taken);
  save_alone_in_finish: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !save_next || !(tile_start || (update_valid && decision_eot)));
  empty_bytes_are_ones: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pack_count != 2'd0 || pack_byte0 == 8'hFF) && (pack_count == 2'd2 || pack_byte1 == 8'hFF));
  part_tail_is_ones: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (part_count != 2'd1 || part_data[15:0] == 16'hFFFF) && (part_count != 2'd2 || part_data[7:0] == 8'hFF));

endmodule
