First synthesis and merge buffer depth
======================================

The whole design was synthesized flat at the slow corner (1.08 V, 125 C) against
``constraints/func.sdc``, with registers kept by name and polarity and four threads. The
first run used the RTL at commit 008719c with ``MERGE_DEPTH`` 16. Trials at 8, 12, 24 and
32 overrode the top parameter in synthesis only. Each build took about 15 s.

Results
-------

Cells count every instance of the netlist, the 16 SRAM macros included. Area is the
standard cell area without the macros (1,166,041 um2 together). The slack estimate is the
one synthesis gives with its model of wires, clock tree and repair buffers. The raw slack is
timed with ideal clocks, wire load by fan-out and no repair.

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - cells
     - buffers
     - cells without buffers
     - registers
     - area (um2)
     - slack estimate (ns)
     - raw slack (ns)
   * - 8
     - 55,081
     - 2,653
     - 52,428
     - 12,581
     - 1,006,909
     - +0.25
     - -0.97
   * - 12
     - 57,086
     - 2,724
     - 54,362
     - 13,653
     - 1,071,552
     - +0.16
     - -0.95
   * - 16
     - 59,097
     - 2,855
     - 56,242
     - 14,717
     - 1,132,957
     - +0.20
     - -0.90
   * - 24
     - 63,640
     - 3,232
     - 60,408
     - 16,845
     - 1,262,549
     - +0.13
     - -1.10
   * - 32
     - 68,045
     - 3,452
     - 64,593
     - 18,965
     - 1,389,823
     - +0.15
     - -1.07

Each word of depth costs about 540 cells (eight merge buffers of 33 flops, their clock gates
and read multiplexers). Sequential cells are 31% of the standard cell area at depth 16.

Size
----

The clock tree, timing repair and hold buffers add about 15 to 25% on IHP, so depth 16 was
expected to place at 68,000 to 74,000 instances. The first placement gave 69,216. No depth
in the accepted range of 8 to 32 comes near the planned 32,000. Depth 8 is the nearest, at
63,000 to 69,000 placed, and the RTL default was set to 8 at commit 6fcc5d7. A synthesis of
that commit gave the same 55,081 cells as the trial above.

A run with the hierarchy kept, at depth 8, shows where the cells are.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
   * - ``tile_coder`` with its three ``mq_state_table`` copies
     - 8
     - 3,596
   * - ``zero_run_scanner``
     - 8
     - 1,328
   * - ``merge_buffer``
     - 8
     - 546
   * - ``strip`` logic, ``strip_bist`` and the memory wrappers
     - 8
     - 658
   * - ``distributor``
     - 1
     - 4,022
   * - ``merger``
     - 1
     - 1,638
   * - ``axil_regs``, ``mbist_control``, ``clock_reset``
     - 1
     - 577

The excess lies in the coder and scanner datapaths, not in the merge buffers, so it stays a
miss against the plan's instance count. The locked limits plan 64,000 cells, and the
synthesized netlist passes the size check there (52,410 logic cells at depth 8, against
at most 96,000).

Timing
------

Synthesis meets 7.142 ns by its own estimate at every depth, with 0.13 to 0.25 ns to spare.
The worst paths end in the tile coder, at its C register or its next-state candidates, so
they are the ones to watch in placement, where the budget is -0.36 ns.

At depth 8 the latest estimated path runs from the scanner's decision context
(``u_scanner.dec_ctx[2]``) to the coder's next-state candidates
(``u_coder.candidate_zeros[2][0]``), with 0.25 ns to spare. The synthesis log excerpt is
kept in ``tools/logs/synth_first.txt``.

At depth 16 the latest estimated path ran through the C register of the coder
(``u_coder.code[1]`` to ``u_coder.code[12]``). Without repair, its raw form from
``u_coder.flush_step`` to ``u_coder.code`` misses by 0.90 ns, through inverters that drive
seven or eight loads each. The raw slack includes the unbuffered reset and enable nets, so it
is a bound and not a prediction.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - equivalence with the RTL (functional mode, ``scan_en`` at 0)
     - depth 16 and depth 8 defaults
     - equivalent, about 20 s each
   * - equivalence with one gate changed (NAND2 to NOR2)
     - depth 16
     - not equivalent at ``m_axis_tdata[19]``, exit 1
   * - early sign-off in ``func``, ``bist`` and ``shift``
     - depth 8 default
     - lock, sdc, constrained and exceptions pass (12 exceptions, 67,332 timed endpoints)
   * - sign-off size
     - depth 16 and depth 8 defaults
     - 56,224 and 52,410 logic cells, at most 96,000

The equivalence proof leaves unknown values of the RTL (``x`` defaults of its case
multiplexers) free, and does not look for glitches on clocks and resets, since ``clk_cfg`` is
a second, gated clock. Slack at the fast corner, hold, and the timing of the layout were not
judged here.
