`timescale 1ns/1ps

// Bound into the bench and both macro models, in the RTL or in a netlist. Prints each stretch
// of clk_core rising edges at which the same set of macros is accessed, with a power window
// around it.
package power_window_state;
  localparam int MACROS = 16;

  bit [MACROS-1:0] accessed = '0;
endpackage

module power_window_macro (
  input logic clock,
  input logic access,
  input int   number          // the bench's macro number, from the macro's probe
);
  // The pins are sampled at the falling edge, half a cycle from the edge at which the macro
  // takes them, so the set does not depend on the order of events at the rising edge.
  always @(negedge clock)
    if (access === 1'b1 && number >= 0)
      power_window_state::accessed[number] = 1'b1;
endmodule

module power_window_report (
  input logic clock
);
  localparam int SHORTEST_STRETCH = 64;

  real period_ns = 0.0;
  int  edge_count = 0;
  int  stretches = 0;
  int  first_edge = 0;
  int  last_edge = 0;
  real first_ns = 0.0;
  real last_ns = 0.0;
  int  length = 0;

  bit [power_window_state::MACROS-1:0] stretch_set = '0;
  bit [power_window_state::MACROS-1:0] set_before = '0;
  bit [power_window_state::MACROS-1:0] previous_set = '0;

  function automatic string macro_list(input bit [power_window_state::MACROS-1:0] set);
    string text = "";
    for (int number = 0; number < power_window_state::MACROS; number++)
      if (set[number])
        text = {text, text.len() ? "," : "", $sformatf("%0d", number)};
    return text.len() ? text : "none";
  endfunction

  function automatic void print_stretch(input bit [power_window_state::MACROS-1:0] set_after, input bit at_end);
    real from_ns;
    real to_ns;
    stretches++;
    from_ns = first_ns - period_ns / 2.0;
    to_ns = last_ns + period_ns / 2.0;
    $display("POWER WINDOW %0d: edges %0d to %0d, %0d edges, macros %s, %0.3f to %0.3f ns",
             stretches, first_edge, last_edge, length, macro_list(stretch_set), from_ns, to_ns);
    $display("POWER WINDOW %0d: macros %s at the edge before, %s at the edge after",
             stretches, macro_list(set_before), at_end ? "end of run" : macro_list(set_after));
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "POWER WINDOW FAIL no +period_ns");
  end

  // STRETCH TRACKING
  // The window runs from the falling edge before the stretch's first rising edge to the one
  // after its last, so that it holds exactly the edges of the stretch and none on its bounds.
  always @(posedge clock) begin
    bit [power_window_state::MACROS-1:0] set;
    edge_count++;
    set = power_window_state::accessed;
    power_window_state::accessed = '0;
    if (length > 0 && set != stretch_set) begin
      if (length >= SHORTEST_STRETCH)
        print_stretch(set, 1'b0);
      length = 0;
    end
    if (set != '0) begin
      if (length == 0) begin
        stretch_set = set;
        first_edge = edge_count;
        first_ns = $realtime;
        set_before = previous_set;
      end
      last_edge = edge_count;
      last_ns = $realtime;
      length++;
    end
    previous_set = set;
  end

  final begin
    if (length >= SHORTEST_STRETCH)
      print_stretch('0, 1'b1);
    $display("POWER WINDOW END %0d stretches, %0d edges, macros %s, period %0.3f ns",
             stretches, edge_count, macro_list(macro_faults::present), period_ns);
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_window_macro u_power_window (
  .clock  (masthead_enc_tb.clk_core),
  .access (A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN),
  .number (u_probe.number)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist power_window_macro u_power_window (
  .clock  (masthead_enc_tb.clk_core),
  .access (A_MEN | A_BIST_MEN),
  .number (u_probe.number)
);

bind masthead_enc_tb power_window_report u_power_window (
  .clock (clk_core)
);
