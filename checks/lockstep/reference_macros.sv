// Macro models of the reference copy: the kit's memory cores with the bench's armed read-data faults.

// READ FAULT
// Follows the bench's probe: BIST reads count from 1 at each rise of the enable, and the fault
// of a read in the armed window is set at the falling edge before the wrapper registers the word.
module reference_fault (
  input  logic        clk,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  int          number,
  output logic [31:0] fault_mask,
  output logic        fault_value
);
  bit   tracking = 1'b0;
  int   reads = 0;
  logic enable_before = 1'b0;

  initial begin
    fault_mask = '0;
    fault_value = 1'b0;
  end

  always @(posedge clk) begin
    if (!macro_faults::watching || macro_faults::reset_near) begin
      tracking = 1'b0;
    end else if (bist_enable === 1'b1 && enable_before !== 1'b1) begin
      tracking = 1'b1;
      reads = 0;
    end else if (bist_enable !== 1'b1) begin
      tracking = 1'b0;
    end
    if (tracking && bist_read === 1'b1)
      reads++;
    enable_before = bist_enable;
  end

  always @(negedge clk) begin
    logic [31:0] mask;
    logic        value;
    mask = '0;
    value = 1'b0;
    if (number >= 0 && macro_faults::armed[number] && tracking && bist_enable === 1'b1
        && reads >= macro_faults::first_read[number] && reads <= macro_faults::last_read[number]) begin
      mask = 32'(1) << macro_faults::stuck_bit[number];
      value = macro_faults::stuck_value[number];
    end
    fault_mask = mask;
    fault_value = value;
  end
endmodule

// TILE BUFFER
module ref_RM_IHPSG13_2P_256x32_c2_bm_bist (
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
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
  wire  [31:0] memory_dout;
  wire  [31:0] fault_mask;
  wire         fault_value;
  int          number = -1;         // set by lockstep_check

  reference_fault u_fault (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN & B_BIST_EN),
    .bist_read   (B_BIST_MEN & B_BIST_REN & ~B_BIST_WEN),
    .number      (number),
    .fault_mask  (fault_mask),
    .fault_value (fault_value)
  );

  SRAM_2P_behavioral_bm_bist #(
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
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (memory_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  assign B_DOUT = fault_value ? memory_dout | fault_mask : memory_dout & ~fault_mask;
endmodule

// STATE MEMORY
module ref_RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  wire  [31:0] memory_dout;
  wire  [31:0] fault_mask;
  wire         fault_value;
  int          number = -1;         // set by lockstep_check

  reference_fault u_fault (
    .clk         (A_CLK),
    .bist_enable (A_BIST_EN),
    .bist_read   (A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN),
    .number      (number),
    .fault_mask  (fault_mask),
    .fault_value (fault_value)
  );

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

  assign A_DOUT = fault_value ? memory_dout | fault_mask : memory_dout & ~fault_mask;
endmodule
