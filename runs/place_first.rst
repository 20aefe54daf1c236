First placement
===============

Run ``place_first`` at commit 008719c, ``make place`` with 4 threads, on the netlist
synthesized at ``MERGE_DEPTH`` 16 (59,097 cells, 14,717 registers). It was the first run
of the whole flow through placement, and it decided the merge buffer depth.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 4,663.68 x 1,039.50 um, aspect 4.49
   * - utilization
     - 51.8% at the floorplan, 53.3% placed
   * - placed instances
     - 69,216 (69,200 cells and 16 macros)
   * - setup WNS, func, slow corner, ideal clocks
     - +0.816 ns, TNS 0
   * - global route overflow
     - 0 after 7 extra passes (8,648 at the first pass)
   * - scan
     - 16 chains of 919 to 920 flops, one lockup latch

The worst path ran from a tile buffer's read data to its read register, as the plan
expects. Timing was well inside the 5% budget (-0.357 ns) that the plan sets before
routing, so no RTL change followed.

The instance count was 2.2 times the 32,000 of the specification. The synthesis record
(``synth_first.rst``) shows that each word of merge buffer depth costs about 540 cells, so
the depth was set to 8, the smallest in the accepted range. That gives about 63,000 to
69,000 placed instances, still far above the plan. Most of the excess lies in the eight tile
coders and scanners (about 4,900 cells a strip), not in the merge buffers. The miss is
listed in ``signoff/pending`` with its figure.

Not checked in this run: hold, the fast corner, the clock tree and any routed figure.
