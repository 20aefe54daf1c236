`timescale 1ns/1ps

// Read data gate of a memory wrapper, open exactly in the cycle after a read at the macro pins.
module read_gate_check (
  input logic clk,
  input logic pin_read,       // functional or BIST read at the macro pins
  input logic gate_enable
);

  logic read_before;

  always @(posedge clk) begin
    read_before <= pin_read;
  end

  // Both sides change on the rising edge, so they are compared on the falling one. Before
  // reset the macro pins can be unknown, and such a cycle is not judged.
  always @(negedge clk) begin
    if (!$isunknown(read_before) && gate_enable !== read_before) begin
      $error("READ GATE FAIL %m: gate enable %b in the cycle after a pin read of %b, at %0t", gate_enable,
             read_before, $time);
    end
  end

endmodule

// The macros select their functional or BIST pins by their BIST enable.
bind tile_buffer_ram read_gate_check u_read_gate_check (
  .clk         (clk),
  .pin_read    (u_macro.B_BIST_EN ? (u_macro.B_BIST_MEN & u_macro.B_BIST_REN) : (u_macro.B_MEN & u_macro.B_REN)),
  .gate_enable (u_read_gate.enable)
);

bind state_ram read_gate_check u_read_gate_check (
  .clk         (clk),
  .pin_read    (u_macro.A_BIST_EN ? (u_macro.A_BIST_MEN & u_macro.A_BIST_REN) : (u_macro.A_MEN & u_macro.A_REN)),
  .gate_enable (u_read_gate.enable)
);
