// State memory of one strip, a single-port 256 x 32 macro with registered read data.
module state_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_en_access,    // BIST memory enable
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wr_data,
  output logic [31:0] bist_rd_data
);

  logic [31:0] read_word;
  logic [31:0] read_word_q;

  // Only the port group selected by the BIST enable may see an access.
  logic access_enable;
  logic bist_access_enable;
  logic bist_enable;
  logic write_enable;
  logic bist_write_enable;

  // Test mode blocks every enable at the pins, for shift and capture alike. The scan flops behind
  // the enables hold arbitrary values then, and scan_en would leave capture open.
  assign bist_enable = bist_en & ~test_mode;
  assign access_enable = en & ~bist_en & ~test_mode;
  assign bist_access_enable = bist_en_access & bist_en & ~test_mode;
  assign write_enable = we & ~test_mode;
  assign bist_write_enable = bist_we & ~test_mode;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access_enable),
    .A_WEN       (write_enable),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wr_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ DATA REGISTER
  // Loaded in the cycle after each read at the macro pins, functional or BIST,
  // and without reset like the macro output.
  logic read_issued;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_issued <= (access_enable & ~we) | (bist_access_enable & ~bist_we);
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
    !(access_enable | write_enable | bist_enable | bist_access_enable | bist_write_enable));

endmodule
