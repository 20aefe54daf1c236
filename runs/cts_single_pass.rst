Clock tree, single pass
=======================

Run ``cts_single_pass`` at commit 6fcc5d7, the first version of ``flow/clock.tcl`` with 8
threads, on the placement of ``place_first`` (``MERGE_DEPTH`` 16, 69,216 instances). The
trunk was drawn by hand as it stands now: root at the ``clk_core`` pin, centre buffer, two
branch buffers, four column taps and a west tap, with the SRAM clock pins one buffer below
each column tap. The tree builder then built the register trees of the five taps and the
401 gated nets in one call.

Figures are from placement estimates at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS after repair
     - +0.185 ns
   * - hold after repair (0.1 ns margin)
     - +0.100 ns, 1,472 hold buffers
   * - register latency in column 1
     - 1.67 to 2.43 ns
   * - skew inside a column
     - 0.74 to 0.83 ns
   * - skew of ``clk_core`` over the block
     - 1.26 ns
   * - SRAM lead on their launching registers
     - 0.60 to 0.84 ns

The register trees were built before the gated trees, so the tree builder balanced the
clock gates' CLK pins against the flops and knew nothing of the latency behind each gate.
The skew report shows the effect:

.. code-block:: text

    2.682 source latency g_strip[1].u_strip.u_coder.code[23]$_DFFE_PP0P_/CLK ^
   -1.584 target latency g_strip[1].u_strip.u_coder.pack_count[1]$_DFFE_PP0P_/CLK ^
    1.239 setup skew

Every gated register came about 0.8 ns after the free-running ones of its column.

Fix: the gated nets get their trees first, in a call of their own, and the register trees
of the taps follow in a second call, which then counts the latency behind each gate
(``cts_two_pass``).
