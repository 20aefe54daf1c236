Routed design
=============

Runs ``groute_hold`` and ``route_final`` at commit 3c537eb, ``make finish handoff picture``
with 8 threads, the whole flow from the ``MERGE_DEPTH`` 8 netlist to the GDS and the hand-off
views.

In ``tap_fanout`` the ECO had added 2,344 hold buffers to a routed design, because routed
hold came out 0.1 ns below what the clock stage had repaired on placement estimates. Two
changes followed, one run each:

- ``groute_hold`` repairs hold again on the global routes, with the 0.1 ns margin, before
  the detailed route (392 buffers). Routed hold then started at +0.017 ns in place of
  -0.113 ns. The ECO still added 2,214 buffers, since it padded every endpoint under
  0.1 ns, about six buffers for each of 369 endpoints. Most of these endpoints are SRAM
  inputs:

  .. code-block:: text

     endpoints under 0.1 ns of hold, by pin
       macro:A_DIN 115   SCD 65   macro:A_BIST_DIN 50   macro:A_ADDR 41
       macro:A_BIST_ADDR 34   macro:B_ADDR 23   macro:B_BIST_ADDR 16

- ``route_final`` lets the ECO repair to 0.05 ns instead, on extracted wires, which it
  reaches with 704 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - tap_fanout
     - groute_hold
     - route_final
   * - hold buffers, clock stage, global route, ECO
     - 2,452, none, 2,344
     - 2,452, 392, 2,214
     - 2,452, 392, 704
   * - routed hold before the ECO
     - -0.113 ns
     - +0.017 ns
     - +0.017 ns
   * - setup WNS and hold after the ECO
     - +0.602 ns, +0.110 ns
     - +0.598 ns, +0.110 ns
     - +0.598 ns, +0.061 ns
   * - instances, macros included
     - 72,089
     - 72,351
     - 70,841
   * - router markers
     - 0
     - 0
     - 0

The figures come from the extraction with the platform's rules, worst of both corners. These
runs handed the extraction to the timer directly. The final flow reads it back from a
SPEF, and its rerun of ``route_final`` at the same commit gave the same layout and the
same figures.

Sign-off on the layout of ``tap_fanout`` passed its placement, grid, macros, antenna,
electrical, slack (57 of 57, setup 0.711 ns, hold 0.101 ns), clocks (24 of 24, skew
0.421 ns, clock pin slew 58 ps, port skew 0.109 ns) and routing checks. Sign-off on the
layout of ``route_final`` passed the same checks and LVS (11 of 11, the SRAMs as the kit's
black boxes). Its DRC run with the kit's extra rules was stopped after 65 minutes, before
the main deck and one of the six parts of the extra rules had ended. Of the five parts
that ended, four found nothing and one found the TopMetal1 trunks:

.. code-block:: text

   Rule Slt.c.TM1: 2 error(s)
   'Slt.c.TM1' ['polygon: (0,2;0,131.34;4534.56,131.34;4534.56,2)']
   'Slt.c.TM1' ['polygon: (0,896.82;0,1026.16;4534.56,1026.16;4534.56,896.82)']

The kit allows TopMetal1 30 um wide without a slit, and each trunk, with the pins at its
ends, is 129 um wide. The grid is to build each trunk from stripes under 30 um with gaps
between them, and the IR estimate of the floorplan is to be made again for the narrower
metal. That is not done yet.

Not run on this layout: power, IR drop, the gate-level bench, equivalence and the antenna
deck that is stricter than the kit's.
