// Tile buffer of one strip, a two-port 256 x 32 macro with registered read data.
module tile_buffer_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  output logic [31:0] bist_rd_data
);

  logic [31:0] read_word;     // port B output of the macro
  logic [31:0] read_word_q;

  // Only one port group of a port is enabled at a time, so the macro never sees
  // an access on the group that its BIST enable deselects.
  logic write_enable;
  logic read_enable;
  logic bist_write_enable;
  logic bist_read_enable;
  logic bist_enable;
  logic write_allowed;

  // Test mode blocks every enable at the pins, for shift and capture alike. The scan flops behind
  // the enables hold arbitrary values then, and scan_en would leave capture open.
  assign write_allowed = ~test_mode;
  assign bist_enable = bist_en & ~test_mode;
  assign write_enable = wr_en & ~bist_en & ~test_mode;
  assign read_enable = rd_en & ~bist_en & ~test_mode;
  assign bist_write_enable = bist_wr_en & bist_en & ~test_mode;
  assign bist_read_enable = bist_rd_en & bist_en & ~test_mode;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_allowed),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write_enable),
    .A_BIST_WEN  (write_allowed),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_wr_addr),
    .A_BIST_DIN  (bist_wr_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_word),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_read_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_rd_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA REGISTER
  // Loaded in the cycle after each read at the macro pins, functional or BIST,
  // which is when the macro output changes. It has no reset because the macro
  // output it follows has none.
  logic read_issued;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_issued <= read_enable | bist_read_enable;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word_q <= read_word;
  end

  assign rd_data = read_word_q;
  assign bist_rd_data = read_word_q;

  // TEST MODE CHECK
  no_macro_enable_in_test_mode : assert property (@(posedge clk) test_mode |->
    !(write_enable | write_allowed | read_enable | bist_enable | bist_write_enable | bist_read_enable));

endmodule
