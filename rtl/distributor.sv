// Input stream front end: frame checks, tile buffer writes and band commits for the eight strips.
module distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  output logic [7:0]       strip_wr_en,
  output logic [7:0][7:0]  strip_wr_addr,
  output logic [7:0][31:0] strip_wr_data,
  output logic [7:0]       strip_commit,
  output logic [7:0]       strip_commit_half,
  output logic [7:0][4:0]  strip_commit_pos,
  output logic [7:0]       strip_commit_clear,
  output logic [7:0]       strip_commit_empty,
  output logic [7:0][9:0]  strip_commit_last,
  input  logic [7:0]       strip_release_valid,
  input  logic [7:0]       strip_release_half,
  input  logic [7:0]       strip_idle,
  input  logic             clear_req,
  output logic             clear_ack,
  input  logic             error_clear_req,
  output logic             error_clear_ack,
  input  logic             bist_hold,
  output logic             input_stopped,
  output logic             input_drained,
  input  logic             bist_restart,
  output logic             frame_open,
  output logic             clear_pending,
  output logic [31:0]      frame_count,
  output logic [31:0]      clear_frame,
  output logic [31:0]      error_count,
  output logic [31:0]      stall_count
);

  typedef struct packed {
    logic        cut;     // a tuser that cut the frame while a BIST start was pending
    logic        user;
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    NORMAL,
    FILL,     // zero words complete a short line
    CLOSE     // a cut frame commits its remaining bands
  } mode_t;

  // INPUT SKID BUFFER
  // s_axis_tready is a flop, so one beat can arrive after the head stalls. It
  // waits in the skid register, and the ready stays low while that is full.
  logic  accept;
  logic  cut_for_bist;
  beat_t pin_beat;
  logic  head_valid;
  beat_t head;
  logic  skid_valid;
  beat_t skid;
  logic  consume;
  logic  head_free;
  logic  skid_valid_next;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign pin_beat = '{cut: cut_for_bist, user: s_axis_tuser, last: s_axis_tlast, data: s_axis_tdata};
  assign head_free = ~head_valid | consume;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  logic skid_load;
  logic skid_clock;

  assign skid_load = ~head_free & accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        if (skid_valid) begin
          head_valid <= 1'b1;
          head <= skid;
        end else begin
          head_valid <= accept;
          head <= pin_beat;
        end
      end
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= pin_beat;
    end
  end

  // INPUT STOP FOR THE BIST
  // The frame is followed at the pins as well, by its start and its 512th
  // tlast, so that the ready falls right after the frame's last beat. A frame
  // whose first beat is taken in the cycle the hold rises is completed first.
  logic       input_frame_open;
  logic [8:0] input_line;
  logic       input_frame_open_next;
  logic       stop_next;
  logic       hold_stop;
  logic       cut_accept;
  logic       cut_held;

  // A tuser that cuts the frame while a BIST start is pending ends that frame for the hold, so that
  // a sender that cuts every frame cannot keep the BIST waiting. The ready is a flop and has taken
  // the cutting beat already. That beat opens the next frame at the pins but waits at the head,
  // after the cut frame is closed, until the hold falls with BIST_DONE.
  assign cut_for_bist = bist_hold & input_frame_open & s_axis_tuser;
  assign cut_accept = accept & cut_for_bist;

  always_comb begin
    input_frame_open_next = input_frame_open;
    if (accept && s_axis_tuser) begin
      input_frame_open_next = 1'b1;
    end else if (accept && s_axis_tlast && input_line == 9'd511) begin
      input_frame_open_next = 1'b0;
    end
  end

  assign stop_next = bist_hold & (~input_frame_open_next | cut_held | cut_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_frame_open <= 1'b0;
      hold_stop <= 1'b0;
      cut_held <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      input_frame_open <= input_frame_open_next;
      hold_stop <= stop_next;
      cut_held <= bist_hold & (cut_held | cut_accept);
      s_axis_tready <= ~skid_valid_next & ~stop_next;
    end
  end

  // input line count
  // The count has a clock gate of its own, so that s_axis_tvalid reaches the gate's enable
  // and not the carry chain of the increment.
  logic       input_line_start;
  logic       input_line_step;
  logic       input_line_load;
  logic       input_line_clock;
  logic [8:0] input_line_plus;

  assign input_line_start = accept & s_axis_tuser;
  assign input_line_step = accept & s_axis_tlast & input_frame_open;
  assign input_line_load = input_line_start | input_line_step;
  assign input_line_plus = input_line + 1'b1;

  clock_gate u_input_line_gate (
    .clk         (clk),
    .enable      (input_line_load),
    .test_enable (scan_en),
    .gated_clk   (input_line_clock)
  );

  always_ff @(posedge input_line_clock or negedge rst_n) begin
    if (!rst_n) begin
      input_line <= '0;
    end else if (s_axis_tuser) begin
      input_line <= {8'd0, s_axis_tlast};
    end else begin
      input_line <= input_line_plus;
    end
  end

  // FRAME STATE
  mode_t           mode;
  logic [8:0]      line;          // line of the frame, band in bits 8:4
  logic [5:0]      beat;
  logic            overrun;       // beat 63 was written and the line has not ended
  logic            dropping;      // a beat past the 64th was dropped
  logic            outside_run;   // beats outside a frame were dropped since the last frame
  logic            frame_clear;   // this frame restarts the statistics
  logic            clear_armed;
  logic [7:0][1:0] free;          // half of a strip released and not yet committed

  logic [2:0] target_strip;
  logic       band_half;
  logic       target_free;
  logic       half_free_everywhere;
  logic       head_held;      // the cutting beat, kept out of every frame until the BIST is done

  assign target_strip = beat[5:3];
  assign band_half = line[4];
  assign target_free = free[target_strip][band_half];
  assign head_held = head_valid & head.cut & cut_held;

  always_comb begin
    half_free_everywhere = 1'b1;
    for (int strip = 0; strip < 8; strip++) begin
      half_free_everywhere &= free[strip][band_half];
    end
  end

  // BEAT DECISION
  logic write;
  logic start_frame;
  logic line_end;
  logic close_commit;
  logic short_error;
  logic long_error;
  logic cut_error;
  logic outside_error;
  logic [31:0] write_data;

  always_comb begin
    consume = 1'b0;
    write = 1'b0;
    start_frame = 1'b0;
    line_end = 1'b0;
    close_commit = 1'b0;
    short_error = 1'b0;
    long_error = 1'b0;
    cut_error = 1'b0;
    outside_error = 1'b0;
    if (mode == NORMAL) begin
      if (head_valid) begin
        if (head.user && frame_open) begin
          cut_error = 1'b1;
        end else if (head_held) begin
          // waits for BIST_DONE
        end else if (!head.user && !frame_open) begin
          consume = 1'b1;
          outside_error = ~outside_run;
        end else if (!head.user && overrun) begin
          consume = 1'b1;
          long_error = ~dropping;
          line_end = head.last;
        end else if (target_free) begin
          consume = 1'b1;
          write = 1'b1;
          start_frame = head.user;
          line_end = head.last & (beat == 6'd63);
          short_error = head.last & (beat != 6'd63);
        end
      end
    end else if (mode == FILL) begin
      write = target_free;
      line_end = target_free & (beat == 6'd63);
    end else begin
      close_commit = half_free_everywhere;
    end
  end

  assign write_data = (mode == FILL) ? 32'd0 : head.data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= NORMAL;
      frame_open <= 1'b0;
      line <= '0;
      beat <= '0;
      overrun <= 1'b0;
      dropping <= 1'b0;
      outside_run <= 1'b0;
    end else begin
      if (start_frame) begin
        frame_open <= 1'b1;
        outside_run <= 1'b0;
      end
      if (outside_error) begin
        outside_run <= 1'b1;
      end
      if (long_error) begin
        dropping <= 1'b1;
      end

      if (cut_error) begin
        mode <= CLOSE;
      end else if (short_error) begin
        mode <= FILL;
      end

      if (write && !line_end) begin
        if (beat == 6'd63) begin
          overrun <= 1'b1;
        end else begin
          beat <= beat + 1'b1;
        end
      end

      if (line_end) begin
        mode <= NORMAL;
        beat <= '0;
        overrun <= 1'b0;
        dropping <= 1'b0;
        line <= line + 1'b1;
        if (line == 9'd511) begin
          frame_open <= 1'b0;
        end
      end

      if (close_commit) begin
        beat <= '0;
        overrun <= 1'b0;
        dropping <= 1'b0;
        line <= {line[8:4] + 1'b1, 4'd0};
        if (line[8:4] == 5'd31) begin
          mode <= NORMAL;
          frame_open <= 1'b0;
        end
      end
    end
  end

  // LAST NON-ZERO COUNT OF EACH TILE
  logic            commit;
  logic [2:0]      top_count;         // highest non-zero count of the word
  logic [9:0]      write_index;
  logic [7:0]      count_hit;
  logic [7:0]      nonempty;
  logic [7:0][9:0] last_index;
  logic [7:0]      tile_empty;
  logic [7:0][9:0] tile_last;

  assign commit = (line_end & (line[3:0] == 4'd15)) | close_commit;

  always_comb begin
    top_count = '0;
    for (int count = 0; count < 8; count++) begin
      if (write_data[4 * count +: 4] != 4'd0) begin
        top_count = 3'(count);
      end
    end
  end

  assign write_index = {line[3:0], beat[2:0], top_count};

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      count_hit[strip] = write & (write_data != 32'd0) & (target_strip == 3'(strip));
      tile_empty[strip] = ~(nonempty[strip] | count_hit[strip]);
      tile_last[strip] = count_hit[strip] ? write_index : last_index[strip];
    end
  end

  logic [7:0] index_load;
  logic [7:0] index_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
    end else begin
      for (int strip = 0; strip < 8; strip++) begin
        if (commit) begin
          nonempty[strip] <= 1'b0;
        end else if (count_hit[strip]) begin
          nonempty[strip] <= 1'b1;
        end
      end
    end
  end

  for (genvar strip = 0; strip < 8; strip++) begin : g_last_index
    assign index_load[strip] = ~commit & count_hit[strip];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (index_load[strip]),
      .test_enable (scan_en),
      .gated_clk   (index_clock[strip])
    );

    logic [9:0] index_q;

    always_ff @(posedge index_clock[strip] or negedge rst_n) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        index_q <= write_index;
      end
    end

    assign last_index[strip] = index_q;
  end

  // HALF TRACKING
  // A commit takes a half away at once, and only the strip's release pulse,
  // which cannot arrive before that commit has reached the strip, gives it back.
  logic [7:0] release_valid_q [2];
  logic [7:0] release_half_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid_q[0] <= '0;
      release_valid_q[1] <= '0;
      release_half_q[0] <= '0;
      release_half_q[1] <= '0;
      free <= '1;
    end else begin
      release_valid_q[0] <= strip_release_valid;
      release_valid_q[1] <= release_valid_q[0];
      release_half_q[0] <= strip_release_half;
      release_half_q[1] <= release_half_q[0];
      for (int strip = 0; strip < 8; strip++) begin
        if (commit) begin
          free[strip][band_half] <= 1'b0;
        end
        if (release_valid_q[1][strip]) begin
          free[strip][release_half_q[1][strip]] <= 1'b1;
        end
      end
    end
  end

  // STRIP BUSES
  // The distributor's own register is followed by two more stages for every
  // strip, so that each lane can be spread towards its strip across the core.
  // A stage's address, data and commit fields are clocked only when the stage
  // before it holds a write or a commit for that strip, and its two strobes
  // every cycle.
  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
  } write_fields_t;

  typedef struct packed {
    logic       half;
    logic [4:0] pos;
    logic       clear;
    logic       empty;
    logic [9:0] last;
  } commit_fields_t;

  for (genvar strip = 0; strip < 8; strip++) begin : g_strip_bus
    logic [2:0]     write_q;
    logic [2:0]     commit_q;
    write_fields_t  write_fields_q [3];
    commit_fields_t commit_fields_q [3];
    logic [2:0]     write_load;
    logic [2:0]     commit_load;
    logic [2:0]     write_clock;
    logic [2:0]     commit_clock;
    write_fields_t  write_in [3];
    commit_fields_t commit_in [3];

    assign write_load[0] = write & (target_strip == 3'(strip));
    assign commit_load[0] = commit;
    assign write_in[0] = '{addr: {band_half, line[3:0], beat[2:0]}, data: write_data};
    assign commit_in[0] = '{half: band_half, pos: line[8:4], clear: frame_clear & (line[8:4] == 5'd0),
                            empty: tile_empty[strip], last: tile_last[strip]};

    for (genvar stage = 1; stage < 3; stage++) begin : g_stage_input
      assign write_load[stage] = write_q[stage - 1];
      assign commit_load[stage] = commit_q[stage - 1];
      assign write_in[stage] = write_fields_q[stage - 1];
      assign commit_in[stage] = commit_fields_q[stage - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= '0;
        commit_q <= '0;
      end else begin
        write_q <= {write_q[1:0], write_load[0]};
        commit_q <= {commit_q[1:0], commit_load[0]};
      end
    end

    for (genvar stage = 0; stage < 3; stage++) begin : g_stage
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_load[stage]),
        .test_enable (scan_en),
        .gated_clk   (write_clock[stage])
      );

      clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_load[stage]),
        .test_enable (scan_en),
        .gated_clk   (commit_clock[stage])
      );

      always_ff @(posedge write_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          write_fields_q[stage] <= '0;
        end else begin
          write_fields_q[stage] <= write_in[stage];
        end
      end

      always_ff @(posedge commit_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          commit_fields_q[stage] <= '0;
        end else begin
          commit_fields_q[stage] <= commit_in[stage];
        end
      end
    end

    assign strip_wr_en[strip] = write_q[2];
    assign strip_wr_addr[strip] = write_fields_q[2].addr;
    assign strip_wr_data[strip] = write_fields_q[2].data;
    assign strip_commit[strip] = commit_q[2];
    assign strip_commit_half[strip] = commit_fields_q[2].half;
    assign strip_commit_pos[strip] = commit_fields_q[2].pos;
    assign strip_commit_clear[strip] = commit_fields_q[2].clear;
    assign strip_commit_empty[strip] = commit_fields_q[2].empty;
    assign strip_commit_last[strip] = commit_fields_q[2].last;
  end

  // COMMANDS
  logic clear_take;
  logic error_clear_take;

  assign clear_take = clear_req & ~clear_ack;
  assign error_clear_take = error_clear_req & ~error_clear_ack;
  assign clear_pending = clear_armed;

  logic frame_clock;
  logic clear_frame_load;
  logic clear_frame_clock;

  assign clear_frame_load = start_frame & clear_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      error_clear_ack <= 1'b0;
      clear_armed <= 1'b0;
      frame_clear <= 1'b0;
    end else begin
      clear_ack <= clear_req;
      error_clear_ack <= error_clear_req;
      if (start_frame) begin
        frame_clear <= clear_armed;
        if (clear_armed) begin
          clear_armed <= 1'b0;
        end
      end
      if (clear_take || bist_restart) begin
        clear_armed <= 1'b1;
      end
    end
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 1'b1;
    end
  end

  clock_gate u_clear_frame_gate (
    .clk         (clk),
    .enable      (clear_frame_load),
    .test_enable (scan_en),
    .gated_clk   (clear_frame_clock)
  );

  always_ff @(posedge clear_frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      clear_frame <= '0;
    end else begin
      clear_frame <= frame_count;
    end
  end

  // ERROR AND STALL COUNTERS
  logic [3:0]      error_event;
  logic [3:0][7:0] error_counter;
  logic            stall_seen;

  assign error_event = {outside_error, cut_error, long_error, short_error};
  assign error_count = error_counter;

  logic [3:0] error_load;
  logic [3:0] error_clock;
  logic       stall_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= s_axis_tvalid & ~s_axis_tready;
    end
  end

  for (genvar kind = 0; kind < 4; kind++) begin : g_error_counter
    assign error_load[kind] = error_clear_take | (error_event[kind] & (error_counter[kind] != 8'hff));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (error_load[kind]),
      .test_enable (scan_en),
      .gated_clk   (error_clock[kind])
    );

    logic [7:0] count_q;

    always_ff @(posedge error_clock[kind] or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (error_clear_take) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign error_counter[kind] = count_q;
  end

  clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_seen),
    .test_enable (scan_en),
    .gated_clk   (stall_clock)
  );

  always_ff @(posedge stall_clock or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // BIST HANDOVER
  // The input counts as stopped once the held ready has emptied the skid buffer,
  // the frame is closed and every strip has given both halves back. A cutting
  // beat held at the head belongs to no frame yet and does not count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_stopped <= 1'b0;
    end else begin
      input_stopped <= hold_stop & (~head_valid | head_held) & ~skid_valid & ~frame_open & (&free) & (&strip_idle);
    end
  end

  // The drain test of the BIST sequencer. input_stopped tells of the cycle before; hold_stop
  // tells that the ready is low in this cycle, so that no beat can arrive between the sample and
  // the BIST start. Without it, the cycle in which a hold is released and taken again (a start
  // held during a BIST) could take a frame's first beat while input_stopped still reads 1.
  assign input_drained = input_stopped & hold_stop;

  // PROTOCOL CHECKS
  logic [7:0] release_of_free_half;

  always_comb begin
    for (int strip = 0; strip < 8; strip++) begin
      release_of_free_half[strip] = release_valid_q[1][strip] & free[strip][release_half_q[1][strip]];
    end
  end

  write_to_free_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write || target_free);
  release_of_committed_half : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_of_free_half == 8'd0);
  ready_only_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(s_axis_tready && skid_valid));
  // A drained input holds no beat but, after a cut, the cutting beat, which no frame has taken
  drained_input_is_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    input_drained |-> !accept && !$past(accept) && !skid_valid && !frame_open
                      && (head_valid ? head_held && head.user && input_frame_open : !cut_held && !input_frame_open));
  held_beat_waits : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_held |-> !consume);

endmodule
