// Two-flop synchronizer with no reset of its own.
module sync_stage (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Both flops run free so that assertion and release of a reset input are
  // retimed alike.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
