Clock tree, gated trees first
=============================

Run ``cts_two_pass`` at commit 6fcc5d7, on the same placement as ``cts_single_pass``, with
the gated nets built in a first call of the tree builder and the tap register trees in a
second. Run ``cts_delay_cells`` at commit 831e0ba followed it with the fix below.

The second call balanced the gates against the flops, and the skew inside each column fell
from about 0.8 ns to 0.12 to 0.17 ns. The register trees grew deeper for it, so two things
moved out of line (placement estimates, slow corner):

.. code-block:: text

   clock    corner  tap        pins   min_ns  mean_ns   max_ns  skew_ns
   clk_core slow    1          4920    2.243    2.339    2.412    0.169
   clk_core slow    west        220    1.294    1.498    2.102    0.808

   macro                                      pin    corner  clock_ns  regs  reg_ns  lead_ns
   g_strip[0].u_strip.u_state_memory.u_macro  A_CLK  slow       1.073    43   2.587    1.514

- The SRAMs were clocked 1.26 to 1.51 ns ahead of their launching registers, against the
  0.5 to 0.7 ns of the plan. Hold repair then padded 2,308 endpoints (2,280 buffers).
- The west end, with 165 sinks, has a shallow tree and came about 0.9 ns ahead of the
  columns.

Fix: a delay cell (``sg13g2_dlygate4sd3_1``, about 0.6 ns at the slow corner) ahead of each
macro buffer, and one between the west tap and its register tree. The trunk and these
cells are marked dont_touch, so that the repairs keep the balance.

.. list-table::
   :header-rows: 1

   * - figure
     - single pass
     - gated first
     - with delay cells
   * - setup WNS after repair
     - +0.185 ns
     - +0.143 ns
     - +0.615 ns
   * - hold buffers
     - 1,472
     - 2,280
     - 2,743
   * - skew inside a column
     - 0.74 to 0.83 ns
     - 0.12 to 0.17 ns
     - 0.12 to 0.18 ns
   * - SRAM lead, slow corner
     - 0.60 to 0.84 ns
     - 1.26 to 1.51 ns
     - 0.54 to 0.93 ns, mean 0.70
   * - design area (macros included)
     - 2,674,089 um2
     - 2,740,126 um2
     - 2,762,731 um2

The hold buffers grew with the fix because most of them sit in front of SRAM inputs, whose
hold of 0.9 to 1.0 ns the plan covers partly by the clock lead and partly by delay cells. The
figures of this record rest on placement estimates. After routing, the extracted lead
of the same structure on the ``MERGE_DEPTH`` 8 netlist is 0.47 to 0.67 ns
(``route_final``).

Not checked here: routing, extraction and the fast-corner lead.
