// One strip lane: tile buffer, zero-run scanner, tile coder, state memory, merge buffer and BIST engine.
module strip #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        commit,
  input  logic        commit_half,
  input  logic [4:0]  commit_pos,
  input  logic        commit_clear,
  input  logic        commit_empty,
  input  logic [9:0]  commit_last,
  output logic        release_valid,
  output logic        release_half,
  output logic        strip_idle,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail
);

  // COMMITTED TILES
  // One entry per half, kept in commit order.
  typedef struct packed {
    logic       half;
    logic [4:0] pos;
    logic       clear;
    logic       empty;
    logic [9:0] last;
  } tile_t;

  tile_t       queue [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  tile_t       head;

  logic        busy;               // a tile is started and its states are not yet saved
  logic        busy_next;
  logic        start_now;

  logic        tile_start;
  tile_t       tile;
  logic        scan_idle;
  logic        coder_idle;
  logic        tile_done;

  assign head = queue[queue_read_pointer];
  assign start_now = (queue_count != 2'd0) & ~busy & scan_idle & coder_idle;

  always_comb begin
    queue_count_next = queue_count;
    if (commit && !start_now) begin
      queue_count_next = queue_count + 1'b1;
    end else if (start_now && !commit) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  always_comb begin
    busy_next = busy;
    if (start_now) begin
      busy_next = 1'b1;
    end else if (tile_done) begin
      busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (commit) begin
        queue_write_pointer <= ~queue_write_pointer;
      end
      if (start_now) begin
        queue_read_pointer <= ~queue_read_pointer;
      end
      queue_count <= queue_count_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue_entry
    logic entry_load;
    logic entry_clock;

    assign entry_load = commit & (queue_write_pointer == 1'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    tile_t entry_q;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= '{half: commit_half, pos: commit_pos, clear: commit_clear, empty: commit_empty,
                     last: commit_last};
      end
    end

    assign queue[entry] = entry_q;
  end

  // TILE START AND RELEASE
  logic tile_clock;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (start_now),
    .test_enable (scan_en),
    .gated_clk   (tile_clock)
  );

  always_ff @(posedge tile_clock or negedge rst_n) begin
    if (!rst_n) begin
      tile <= '0;
    end else begin
      tile <= head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tile_start <= 1'b0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
      strip_idle <= 1'b1;
    end else begin
      busy <= busy_next;
      tile_start <= start_now;
      release_valid <= tile_done;
      release_half <= tile.half;
      strip_idle <= (queue_count_next == 2'd0) & ~busy_next;
    end
  end

  // TILE BUFFER
  logic        scan_rd_en;
  logic [7:0]  scan_rd_addr;
  logic [31:0] scan_rd_data;

  logic        bist_en;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic [31:0] bist_data;
  logic [31:0] tile_bist_data;
  logic [31:0] state_bist_data;

  tile_buffer_ram u_tile_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (scan_rd_en),
    .rd_addr      (scan_rd_addr),
    .rd_data      (scan_rd_data),
    .bist_en      (bist_en),
    .bist_wr_en   (bist_write),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_data),
    .bist_rd_en   (bist_read),
    .bist_rd_addr (bist_addr),
    .bist_rd_data (tile_bist_data)
  );

  // SCANNER
  logic       dec_valid;
  logic       dec_ready;
  logic [4:0] dec_ctx;
  logic       dec_bit;
  logic       dec_eot;

  zero_run_scanner u_scanner (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_start (tile_start),
    .tile_half  (tile.half),
    .tile_empty (tile.empty),
    .tile_last  (tile.last),
    .scan_idle  (scan_idle),
    .rd_en      (scan_rd_en),
    .rd_addr    (scan_rd_addr),
    .rd_data    (scan_rd_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_ctx    (dec_ctx),
    .dec_bit    (dec_bit),
    .dec_eot    (dec_eot)
  );

  // CODER AND STATE MEMORY
  logic        sm_en;
  logic        sm_we;
  logic [7:0]  sm_addr;
  logic [31:0] sm_wdata;
  logic [31:0] sm_rdata;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;

  tile_coder u_coder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_start (tile_start),
    .tile_pos   (tile.pos),
    .tile_clear (tile.clear),
    .coder_idle (coder_idle),
    .tile_done  (tile_done),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_ctx    (dec_ctx),
    .dec_bit    (dec_bit),
    .dec_eot    (dec_eot),
    .sm_en      (sm_en),
    .sm_we      (sm_we),
    .sm_addr    (sm_addr),
    .sm_wdata   (sm_wdata),
    .sm_rdata   (sm_rdata),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_last  (word_last)
  );

  state_ram u_state_memory (
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .en             (sm_en),
    .we             (sm_we),
    .addr           (sm_addr),
    .wr_data        (sm_wdata),
    .rd_data        (sm_rdata),
    .bist_en        (bist_en),
    .bist_en_access (bist_write | bist_read),
    .bist_we        (bist_write),
    .bist_addr      (bist_addr),
    .bist_wr_data   (bist_data),
    .bist_rd_data   (state_bist_data)
  );

  // MERGE BUFFER
  merge_buffer #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   (word_data),
    .in_last   (word_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  // BIST ENGINE
  strip_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .tile_rd_data  (tile_bist_data),
    .state_rd_data (state_bist_data)
  );

  // PROTOCOL CHECKS
  commit_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !commit || queue_count != 2'd2);
  bist_only_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bist_start || strip_idle);
  no_tile_in_bist : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bist_en && start_now));

endmodule
