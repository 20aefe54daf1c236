Power grid on TopMetal1 and Metal5
==================================

Runs ``grid_first`` (commit fc84647 flow, the first grid) and ``grid_comb`` (commit 25cdf92),
each from the floorplan to the final layout with 8 threads. The grid was judged on the
placed design with the project's own checks (``make check-current``) and OpenROAD's static
solution, using the dense run's power per instance from a simulation of the placed netlist
(44.7 mW, plus 31.3 mW estimated for the clock tree, 76 mW in all).

The first grid was a comb whose trunks covered 120 um of rows at each long edge. Rows under
the VSS trunk could reach VDD only through Metal4 extensions and a single via array where
those joined a stack, and rows below the raised south memories only along Metal1 rails.

.. code-block:: text

   VSS Via4 (3414.60, 888.30): 0.540 mA per cut against 0.4 mA, 134.9% of the limit
   VDD static drop 9.5% at 150 mW, worst under the VSS trunk

A second design with east-west TopMetal1 stripes and a Metal4 mesh met both targets, but
put straps on Metal4, which the specification reserves for signals. The grid that was kept
is a comb again, with every strap on TopMetal1 or Metal5. Its trunks lie over the edge rows
of state memories, the rows under them hold no cells, and 12 um fingers alternate every
30 um. The macros get Metal5 ties under TopMetal1 of their own rail.

.. list-table::
   :header-rows: 1

   * - figure
     - grid_first
     - grid_comb
   * - VDD / VSS static drop at 100 mW, placed design
     - 6.17% / 2.12%
     - 1.06% / 1.14%
   * - current density at 125 mW, worst item
     - 109% (Via4)
     - 22% (Metal5 ties)
   * - Metal4 track length blocked by supply shapes
     - 1.2%
     - 1.2%
   * - Metal5 track length blocked by supply shapes
     - 6.3%
     - 5.9%
   * - routed setup WNS / hold, worst of both corners
     - +0.598 / +0.061 ns
     - +0.984 / +0.059 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

The drop figures rest on typical views, placement parasitics and an estimated tree power,
so they are estimates until sign-off's IR run on the routed layout. The kit's extra DRC
rules found Slt.c.TM1 on the trunks of the first grid, and the new trunks are also wider
than 30 um without a slit. That rule is open.
