First route
===========

Run ``route_first`` at commit 831e0ba, ``make cts route`` with 8 threads, the first run of
the clock tree and routing stages on the ``MERGE_DEPTH`` 8 netlist. Global routing was
clean and timing at global route was near met, so detailed routing ran. It took 18 s for
the whole route stage and stopped with 48 markers, all on TopVia1 of VDD, in four places
at x = 184.35 to 187.31 um: 16 at y = 400.3 to 400.9 um, 16 at y = 627.3 to 627.9 um, and
8 each at y = 468.9 and 559.2 um. The router's report reads:

.. code-block:: text

   violation type: Cut Short
      srcs: net:VDD
      bbox = (184.7700, 400.6800) - (184.7900, 400.8900) on Layer TopVia1
   violation type: Cut Spacing
      srcs: net:VDD
      bbox = (184.3500, 400.2600) - (184.3700, 400.4700) on Layer TopVia1

No signal wire was involved. The VDD strap at x = 181.6 to 197.6 um overlaps the west edge
of the tile buffer pair 0, and the Metal5 VDD ties of both tile buffers run under it. The
rows west of the pair stack their Metal1 rails up to that strap, and four of those stacks
put their TopVia1 cuts into the via arrays that join the ties to the strap. The grid
was wrong, not the router.

Fix: after the grid is built, ``flow/grid.tcl`` removes a rail stack's TopVia1 array where it
lies within 1 um of a larger TopVia1 array of the same net on the same strap. The tie
already joins those rails on Metal5. Run ``route_grid`` at the same commit removed four
arrays and routed with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - route_first
     - route_grid
   * - router markers
     - 48
     - 0
   * - global route overflow
     - 3 gcell edges over the adjusted capacity, each with free tracks
     - 3, as before
   * - setup WNS at global route
     - +0.737 ns
     - +0.737 ns
   * - hold at global route
     - -0.033 ns
     - -0.033 ns

Not checked here: the kit's DRC deck on the grid, which the router's checker does not
replace.
