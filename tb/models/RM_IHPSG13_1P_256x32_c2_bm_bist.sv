// Simulation model of the state memory macro: the kit's memory core with a read-data fault for the BIST bench.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
  wire [31:0] memory_dout;
  wire [31:0] fault_mask;
  wire        fault_value;

  // MEMORY
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_memory (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (memory_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // BIST CHECK AND FAULT
  macro_probe #(.TILE_BUFFER(1'b0)) u_probe (
    .clk           (A_CLK),
    .bist_enable   (A_BIST_EN),
    .access        (A_MEN | A_BIST_MEN),
    .bist_write    (A_BIST_MEN & A_BIST_WEN),
    .bist_read     (A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN),
    .write_address (A_BIST_ADDR),
    .read_address  (A_BIST_ADDR),
    .write_data    (A_BIST_DIN),
    .fault_mask    (fault_mask),
    .fault_value   (fault_value)
  );

  assign A_DOUT = fault_value ? memory_dout | fault_mask : memory_dout & ~fault_mask;
endmodule
