Power and hold cells of release 1.0.1
=====================================

Runs ``power_dense`` and ``power_workload`` on the routed layout of release 1.0.1 (commit
e6a6f1b, final.def sha256 5c1c1711), before any change for release 1.1. Each run is the
sign-off power measurement (``make power-runs``): the final netlist simulated with the bench,
typical corner, extracted wires, glitches not counted. ``power_dense`` is the bench's dense
run, which sign-off uses, and ``power_workload`` the typical frame (two 512 x 512 frames of
the workload run). ``make power-report`` breaks each instance's power down by unit and group,
and ``make hold-report`` sorts the hold cells. The generated tables are in
``power_baseline_tables.rst`` and ``hold_baseline_tables.rst``.

Where the power goes
--------------------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - cells
     - dense
     - typical frame
   * - clock tree and gates
     - 3,006
     - 27.1
     - 25.4
   * - flops
     - 12,582
     - 52.3
     - 51.6
   * - logic, repair buffers, hold cells, ties
     - 55,771
     - 6.8
     - 7.0
   * - macros
     - 16
     - 4.8
     - 10.9
   * - total (internal / switching / leakage)
     -
     - 91.1 (70.5 / 20.5 / 0.02)
     - 94.9 (75.2 / 19.7 / 0.02)

Clock and flops make 87% of both runs. The typical frame takes more than the dense run
because its macros are read more often. Logic, repair buffers and hold cells together take
under 7 mW, so removing hold or repair cells saves area, not power.

By unit on the dense run, the coders take 41.0 mW, the scanners 15.1, the distributor 14.5,
the memory wrappers 9.0 (4.8 of it the macros), the strip control 3.9, the merger 2.8, the
BIST engines 2.6 and the merge buffers 1.6. Only the coders' contexts, the merge buffer words
and the register file had clock gates. Of 12,581 flops, 5,328 sat behind a gate, and all the
others were clocked in every cycle.

Registers that hold
-------------------

A register's value changes in a cycle when any of its bits does. The report takes twice the
highest toggle rate of its bits as that share, since a bit of a loaded word toggles in about
half its loads, and estimates the saving from a gate as the flop's internal power and its
share of the leaf clock buffer, times the share of cycles without a change.

On the dense run 165 ungated registers (6,996 flops) change in under half the cycles. If each
had an ideal gate they would save about 46.7 mW. The largest, with the estimated saving:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - change (% of cycles)
     - saving (mW)
   * - distributor strip bus stages 0, 1 and 2
     - 1,440
     - 6.2
     - 9.8
   * - scanners: prefetch words, run length, set-up, addresses, queue
     - 1,640
     - 0 to 2
     - 10.4
   * - coders: save word, restart mask, hold word, partial word, pack bytes, address
     - 1,208
     - 0 to 10
     - 7.9
   * - macro read data (state memory 1.8, tile buffer 1.6)
     - 512
     - 0.6 to 1.1
     - 3.4
   * - strip tile queue and tile register
     - 432
     - 0.3 to 0.5
     - 3.1
   * - BIST engines
     - 320
     - 0
     - 2.4
   * - merger skids
     - 172
     - 0
     - 1.3
   * - distributor skid, last index and counters
     - 242
     - 0 to 2
     - 1.5

Together these are 5,966 flops with an estimated 39.7 mW. They can supply more than the
11.1 mW that an 80 mW dense run needs, so that aim stands. A gate costs its own cell and the tree behind it, and the enables decide how much of
the estimate is kept.

The clock tree
--------------

The tree has 2,669 cells. Its leaf buffers under the ungated register trees (843 of
``sg13g2_buf_4``) take 10.0 mW, the 250 ``sg13g2_buf_16`` of the upper levels 5.3 mW, and
the 685 ``sg13g2_inv_16`` leaves behind the coders' context gates only 2.5 mW, since those
gates open rarely. An ungated flop hangs 6 to 8 tree levels below its tap, and a gated flop
1 to 4 levels below its gate, with the gate 2 to 5 levels below the tap. The cluster size of
8 comes from the library's default maximum fanout of 8, which binds every net. A flop gated
near its leaf saves its leaf buffer too, and a gate placed higher in the tree saves more of
it.

Hold cells
----------

The layout has 3,412 hold cells (``hold`` cells of hold repair, 2,408 of them
``sg13g2_buf_1`` and 902 delay cells). The trunk's 9 delay cells are clock cells and are not
counted.

.. list-table:: Hold cells by endpoint class
   :header-rows: 1

   * - class
     - cells
     - cause
   * - SRAM functional inputs
     - 828
     - the SRAM clock leads the launching flops by 0.21 ns at fast and 0.56 ns at slow,
       against a macro input hold of 0.34 and 0.85 ns
   * - SRAM BIST inputs
     - 190
     - the same lead and hold, on the BIST pins
   * - scan data between gate groups
     - 2,165
     - chains stitched by location pass between flops of different gates, whose unshared
       clock paths get the 5% derate with no common-path credit, 0.145 ns against 0.108 ns
       within one group
   * - flop to flop between tree groups
     - 109
     - capture later than launch, mainly the west tap against the ``clk_cfg`` branch
   * - ports, scan data and flops within a group, reset
     - 120
     - output budgets counted from the mean register arrival, and small misses of the margin

With the trunk's delay cells taken out of the SRAM clock, the SRAM clock lead grows by about 0.28 ns at
fast and 0.68 ns at slow. The report estimates that this frees about 920 of the 1,018 SRAM
cells, costs the write paths 0.7 ns of their 4.2 ns setup slack and the read paths 0.3 ns of
their 1.5 ns hold slack at fast, and gives the read paths 0.66 ns of setup. Chains that keep
the flops of one gate together need a hold cell only where they pass from one gate group to
the next.

Order of the fixes
------------------

1. Clock gates on the registers above, the strip bus stages first.
2. The SRAM clock without the trunk delay cells.
3. Scan chains ordered by clock gate inside each slice.

The power and hold cells after these changes are in ``power_recovery.rst``.
