Power and area recovery
=======================

Release 1.1 against release 1.0.1, at the same function, outline, pins, grid and targets.
The figures before come from ``runs/power_baseline.rst`` (the release 1.0.1 layout, commit
e6a6f1b). The figures after come from the layout of commit 9e36e38, which the release run
``release_1_1`` rebuilt byte for byte (final.def sha256 59cc26d9). Power is sign-off's
measurement on the dense run (``power_dense``) and on the typical frame (``power_workload``),
broken down by ``make power-report``. The generated tables are in
``power_recovery_tables.rst`` and ``hold_recovery_tables.rst``.

Changes
-------

Each change follows a finding of the baseline report.

- Clock gates on the registers that hold in most cycles (commits f980297 to bc38662): 261
  new gates over 5,918 flops, on the existing load conditions, in the distributor (write bus
  stages, skid, last index, counters), the memory wrappers (read data, enabled by a read at
  the macro pins), the strips (tile queue and tile register), the BIST engines, the merger
  skids, the scanners and the coders. ``make check-lockstep`` holds the outputs and every
  readable register to release 1.0.1 in every cycle of every bench run.
- The SRAM clock without the trunk's delay cells, and scan chains that keep each gate's
  flops together (commit 9e36e38).
- Metal3 keeps 55% of its tracks for the global route, since the gated design ended one
  track short at one pin channel mouth. A lower pin channel density (0.4) did not clear it.

Power
-----

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - dense, 1.0.1
     - dense, 1.1
     - typical frame, 1.0.1
     - typical frame, 1.1
   * - clock tree and gates
     - 27.1
     - 18.7
     - 25.4
     - 18.2
   * - flops
     - 52.3
     - 22.1
     - 51.6
     - 21.6
   * - logic, repair buffers, hold cells, ties
     - 6.8
     - 6.3
     - 7.0
     - 6.3
   * - macros
     - 4.8
     - 4.8
     - 10.9
     - 10.9
   * - total
     - 91.1
     - 51.9
     - 94.9
     - 57.0
   * - internal / switching / leakage
     - 70.5 / 20.5 / 0.02
     - 39.4 / 12.5 / 0.02
     - 75.2 / 19.7 / 0.02
     - 44.6 / 12.4 / 0.02

.. list-table:: Power by unit (mW, strip units summed over the eight strips)
   :header-rows: 1

   * - unit
     - dense, 1.0.1
     - dense, 1.1
     - typical frame, 1.0.1
     - typical frame, 1.1
   * - coders
     - 41.0
     - 32.9
     - 37.0
     - 28.8
   * - scanners
     - 15.1
     - 5.1
     - 16.7
     - 6.3
   * - distributor
     - 14.5
     - 3.3
     - 14.6
     - 4.9
   * - memory wrappers, macros included
     - 9.0
     - 5.7
     - 15.5
     - 12.2
   * - strip control
     - 3.9
     - 0.9
     - 3.7
     - 0.9
   * - merger
     - 2.8
     - 1.6
     - 2.8
     - 1.7
   * - BIST engines
     - 2.6
     - 0.1
     - 2.6
     - 0.1
   * - merge buffers
     - 1.6
     - 1.6
     - 1.6
     - 1.6
   * - register file, BIST control, clock and reset, ports
     - 0.6
     - 0.7
     - 0.6
     - 0.7

Flops and the clock tree took the saving. The flops' power fell from 52.3 to 22.1 mW on the
dense run, and the clock from 27.1 to 18.7 mW, though the tree grew from 2,669 to 3,002
cells for the 261 new gated nets. Of 12,597 flops, 11,246 are behind a gate. The baseline
report estimated 39.7 mW for the registers gated, and the flops, gates and tree gave 38.6 mW
on the dense run. Each unit's row shows what its change gained, since every gate
stayed inside one unit. The merge buffers and the register file had gates before and did not
change. The coders keep the largest share: their context flops and the coding loop's
registers (interval, code, byte buffer) load in most cycles.

Hold cells
----------

.. list-table:: Hold cells by endpoint class
   :header-rows: 1

   * - class
     - 1.0.1
     - 1.1
   * - SRAM functional inputs
     - 828
     - 1
   * - SRAM BIST inputs
     - 190
     - 6
   * - scan data, between gate groups
     - 2,165
     - 104
   * - scan data and flop to flop, within a gate group
     - 31
     - 0
   * - flop to flop, between gate groups
     - 109
     - 281
   * - ports
     - 87
     - 43
   * - reset removal
     - 2
     - 1
   * - total
     - 3,412
     - 436

The SRAM lead of 1.0 to 1.2 ns at slow and 0.42 to 0.51 ns at fast took the SRAM inputs
from 1,018 hold cells to 7, and the chains ordered by gate took the scan links from 2,165 to
104. The paths between gated branches rose from 109 to 281, because the write bus stages and
the other new gate groups sit on separate branches whose unshared clock paths get the derate
without common-path credit. The repair margin is the same as before, 0.1 ns at placement and
global route and 0.05 ns in the ECO, which had nothing left to repair.

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
   * - synthesized cells
     - 55,065
     - 47,765
   * - placed standard cells
     - 71,366
     - 60,101
   * - clock gates
     - 337
     - 598
   * - clock tree cells
     - 2,669
     - 3,002
   * - utilization after routing
     - 56%
     - 55%
   * - setup WNS at slow, sign-off
     - +1.103 ns
     - +0.824 ns
   * - hold WNS, sign-off
     - +0.094 ns
     - +0.066 ns

The setup slack fell by 0.28 ns. The worst path is now the sensor stream's input, from
``s_axis_tvalid`` to the distributor's line count of the BIST stop, and the worst register
paths inside the block have 1.4 ns. It stays above the 0.55 ns that the release keeps for a
later speed grade.

Not done
--------

- The changes were measured together in one layout, so their shares come from the unit and
  class rows, not from runs of their own.
- The typical frame's power is the project's own figure from the bench's workload run, not
  a sign-off check.
- 122 ungated registers of 1,126 flops still change in under half the cycles of the dense run
  (about 8 mW by the report's estimate), most of them in the coders, and were left for a
  later release.
