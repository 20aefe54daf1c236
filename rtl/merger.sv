// Round-robin tree that merges the eight merge buffers onto the output stream.
module merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       in_valid,
  output logic [7:0]       in_ready,
  input  logic [7:0][31:0] in_data,
  input  logic [7:0]       in_last,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [31:0]      m_axis_tdata,
  output logic [2:0]       m_axis_tuser,
  output logic             m_axis_tlast
);

  // FIRST LEVEL
  // Four 2:1 round-robin stages, each a skid pair whose ready comes from a flop.
  typedef struct packed {
    logic        strip_low;
    logic        last;
    logic [31:0] data;
  } pair_word_t;

  logic [3:0]       pair_valid;
  pair_word_t [3:0] pair_word;
  logic [3:0]       pair_take;          // taken by the second level
  logic [3:0]       pair_skid_valid;
  pair_word_t [3:0] pair_skid;
  logic [3:0]       pair_last_grant;    // 1 when the odd strip was served last
  logic [3:0]       pair_grant_odd;
  logic [3:0]       pair_accept;
  logic [3:0]       pair_skid_load;
  logic [3:0]       pair_skid_clock;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic       even_valid;
    logic       odd_valid;
    pair_word_t selected;

    assign even_valid = in_valid[2 * pair];
    assign odd_valid = in_valid[2 * pair + 1];
    assign pair_grant_odd[pair] = odd_valid & (~even_valid | ~pair_last_grant[pair]);
    assign pair_accept[pair] = (even_valid | odd_valid) & ~pair_skid_valid[pair];
    assign in_ready[2 * pair] = ~pair_skid_valid[pair] & ~pair_grant_odd[pair];
    assign in_ready[2 * pair + 1] = ~pair_skid_valid[pair] & pair_grant_odd[pair];

    assign selected.strip_low = pair_grant_odd[pair];
    assign selected.last = pair_grant_odd[pair] ? in_last[2 * pair + 1] : in_last[2 * pair];
    assign selected.data = pair_grant_odd[pair] ? in_data[2 * pair + 1] : in_data[2 * pair];

    assign pair_skid_load[pair] = pair_valid[pair] & ~pair_take[pair] & pair_accept[pair];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_word[pair] <= '0;
        pair_skid_valid[pair] <= 1'b0;
        pair_last_grant[pair] <= 1'b0;
      end else begin
        if (pair_accept[pair]) begin
          pair_last_grant[pair] <= pair_grant_odd[pair];
        end
        if (!pair_valid[pair] || pair_take[pair]) begin
          if (pair_skid_valid[pair]) begin
            pair_valid[pair] <= 1'b1;
            pair_word[pair] <= pair_skid[pair];
            pair_skid_valid[pair] <= 1'b0;
          end else begin
            pair_valid[pair] <= pair_accept[pair];
            pair_word[pair] <= selected;
          end
        end else if (pair_accept[pair]) begin
          pair_skid_valid[pair] <= 1'b1;
        end
      end
    end

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (pair_skid_load[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_skid_clock[pair])
    );

    pair_word_t skid_q;

    always_ff @(posedge pair_skid_clock[pair] or negedge rst_n) begin
      if (!rst_n) begin
        skid_q <= '0;
      end else begin
        skid_q <= selected;
      end
    end

    assign pair_skid[pair] = skid_q;
  end

  // SECOND LEVEL
  // A 4:1 round robin that starts its search after the pair served last.
  logic [1:0]  last_pair;
  logic        pair_found;
  logic [1:0]  pair_choice;
  logic        output_accept;
  logic        skid_valid;
  logic [35:0] skid_word;
  logic [35:0] chosen_word;
  logic        skid_load;
  logic        skid_clock;

  always_comb begin
    pair_found = 1'b0;
    pair_choice = last_pair;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pair_found && pair_valid[2'(last_pair + offset)]) begin
        pair_found = 1'b1;
        pair_choice = 2'(last_pair + offset);
      end
    end
  end

  assign output_accept = pair_found & ~skid_valid;
  assign chosen_word = {pair_choice, pair_word[pair_choice]};

  always_comb begin
    pair_take = '0;
    pair_take[pair_choice] = output_accept;
  end

  // OUTPUT SKID BUFFER
  // m_axis_* come from the main register, and the skid register takes the word
  // that arrives in the cycle after the sink stops.
  assign skid_load = m_axis_tvalid & ~m_axis_tready & output_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= '0;
      skid_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (output_accept) begin
        last_pair <= pair_choice;
      end
      if (!m_axis_tvalid || m_axis_tready) begin
        if (skid_valid) begin
          m_axis_tvalid <= 1'b1;
          {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= skid_word;
          skid_valid <= 1'b0;
        end else begin
          m_axis_tvalid <= output_accept;
          {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= chosen_word;
        end
      end else if (output_accept) begin
        skid_valid <= 1'b1;
      end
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
      skid_word <= '0;
    end else begin
      skid_word <= chosen_word;
    end
  end

endmodule
