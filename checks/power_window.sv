`timescale 1ns/1ps

// Bound into the bench and both macro models, in the RTL or in a netlist. Prints each stretch
// of clk_core rising edges at which every macro is accessed, with a power window around it.
package power_window_state;
  int macros = 0;
  int accessed = 0;
endpackage

module power_window_macro (
  input logic clock,
  input logic access
);
  initial power_window_state::macros++;

  // The pins are sampled at the falling edge, half a cycle from the edge at which the macro
  // takes them, so the count does not depend on the order of events at the rising edge.
  always @(negedge clock)
    if (access === 1'b1)
      power_window_state::accessed++;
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
  int  accessed_before = 0;
  int  previous_accessed = 0;

  function automatic void print_stretch(input int accessed_after);
    real from_ns;
    real to_ns;
    stretches++;
    from_ns = first_ns - period_ns / 2.0;
    to_ns = last_ns + period_ns / 2.0;
    $display("POWER WINDOW %0d: edges %0d to %0d, %0d edges with all %0d macros accessed, %0.3f to %0.3f ns",
             stretches, first_edge, last_edge, length, power_window_state::macros, from_ns, to_ns);
    $display("POWER WINDOW %0d: %0d macros accessed at the edge before, %0d at the edge after",
             stretches, accessed_before, accessed_after);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "POWER WINDOW FAIL no +period_ns");
  end

  // STRETCH TRACKING
  // The window runs from the falling edge before the stretch's first rising edge to the one
  // after its last, so that it holds exactly the edges of the stretch and none on its bounds.
  always @(posedge clock) begin
    int count;
    edge_count++;
    count = power_window_state::accessed;
    power_window_state::accessed = 0;
    if (power_window_state::macros > 0 && count == power_window_state::macros) begin
      if (length == 0) begin
        first_edge = edge_count;
        first_ns = $realtime;
        accessed_before = previous_accessed;
      end
      last_edge = edge_count;
      last_ns = $realtime;
      length++;
    end else begin
      if (length >= SHORTEST_STRETCH)
        print_stretch(count);
      length = 0;
    end
    previous_accessed = count;
  end

  final begin
    if (length >= SHORTEST_STRETCH)
      print_stretch(-1);
    $display("POWER WINDOW END %0d stretches, %0d edges, %0d macros, period %0.3f ns",
             stretches, edge_count, power_window_state::macros, period_ns);
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_window_macro u_power_window (
  .clock  (masthead_enc_tb.clk_core),
  .access (A_MEN | A_BIST_MEN | B_MEN | B_BIST_MEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist power_window_macro u_power_window (
  .clock  (masthead_enc_tb.clk_core),
  .access (A_MEN | A_BIST_MEN)
);

bind masthead_enc_tb power_window_report u_power_window (
  .clock (clk_core)
);
