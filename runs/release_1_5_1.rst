Release 1.5.1: timing models with the timer's late and setup arcs
===================================================================

Release 1.5.1 is release 1.5's layout (final.def cec9d698) with new timing models. The model
writer's late clock-to-output arcs and setup arcs are set to the timer's own figures on the
routed design (``flow/late_arcs.tcl``, ``flow/model_late_arcs.py``, commit 72fef0b), so that
the chip-level harness agrees with the routed netlist within its 10 ps limit at every corner.
The runs that found the cause are in ``runs/model_arcs_1_5_1.rst``.

The release run ``release_1_5_1`` is ``make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1289412 beside the locked limits and
bench, with an empty build folder. It made the patched copy, synthesized it, ran the flow to the
final DEF and GDS, built the hand-off views, ran ``signoff run signoff/masthead_enc.toml
--release`` and then the project's own checks. Sign-off reads no hand-off view, so the record
of release 1.5's layout (``signoff_record_1_5c``, commit 3ecbb33, ``runs/signoff.csv``) stands
for this one, and the run's ``record`` check compared all 24 figures with it. The run took
4,809 s (80 minutes), its last 15 minutes beside the CI run ``ci_1_5_1a``.

Rebuild
-------

The clean checkout gave release 1.5's layout byte for byte (final.def sha256 cec9d698), and
``final_clock_tree.rpt`` equal to that of the project's build folder. The three models equal
those of run ``handoff_1_5_1a`` byte for byte.

Sign-off
--------

SIGNOFF PASS with 30 checks, the lock and the record among them; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` do not apply to this configuration. From the log (seconds since the
sign-off run began)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  electrical   37 of 37 items passed, 306 s
    PASS  slack        78 of 78 items passed, 326 s
    PASS  exceptions   3 of 3 items passed, 662 s
    PASS  clocks       32 of 32 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 769 s
    PASS  rtl          6 of 6 items passed, 901 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  lvs          11 of 11 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1491 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures, the same as release 1.5's: setup +0.022 ns at slow (``setup_slack_ns=0.022246``),
hold +0.082 ns (``0.081815``), 17 exceptions over 45,964 endpoints, 49,821 synthesized cells,
dense power 58.424 mW.

Project checks
--------------

Every project check ran and passed; the run exited with status 0. ``make
check-floorplan-spares-bad`` passes by its check failing on the copy without spare group 0.

.. code-block:: text

   SCAN PASS 16 chains over 3232 cycles at 50.0 ns: shift, capture and both reset tests, no macro enable
   BIST RUNS PASS build/flow/final.v
   BIST RUNS PASS RTL
   BIST MUTANTS PASS, every mutant of checks/mutants eco/mutants eco/release_1_5/mutants caught
   RESET-X PASS 1846 samples over 928 cycles
   PASS 6 runs summarized; worst current density 47.67% (bist_group2), most loaded pin 14.513 mA (workload)
   34043 passed, 0 failed
   PASS 218 signal pins as placed (south 38, north 38, west 142), each at its released place and shape (218 pins), 12 TopMetal1 supply pins (6 VDD, 6 VSS), obstructions on Metal1 to TopMetal1 only
   PASS corner slow: 132 arcs, 0 over 0.01 ns, worst +0.0034 ns (scan_out[15] output_max rise low)
   PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 3.9 ps against 10 ps
   PASS corner typ: 132 arcs, 0 over 0.01 ns, worst +0.0025 ns (s_axis_tready output_max fall high)
   PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 3.6 ps against 10 ps
   PASS corner fast: 132 arcs, 0 over 0.01 ns, worst +0.0015 ns (s_axis_tready output_max fall low)
   PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 3.3 ps against 10 ps
   LOCKSTEP PASS all 12 runs

The model generator's lines in the same run, at each corner::

   slow: 2746 early and hold table rows equal the timer within 0.0005 ns; 346 late and setup tables moved: late output arcs by -9.80 ps (scan_out[4] fall) to -0.59 ps (scan_out[2] rise), setup arcs by -11.72 ps (s_axil_wstrb[0] fall) to 0.01 ps (scan_in[9] fall); setup arcs kept as written: rst_cfg_n, rst_core_n
   typ:  ... late output arcs by -3.24 ps (scan_out[9] fall) to -0.33 ps, setup arcs by -9.51 ps (s_axil_wstrb[0] fall) to 0.01 ps
   fast: ... late output arcs by -2.12 ps (scan_out[12] fall) to -0.34 ps, setup arcs by -5.74 ps (s_axil_wstrb[0] fall) to 0.01 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.5
   * - harness, slow / typ / fast
     - 3.9 / 3.6 / 3.3 ps
     - 11.2 / 7.7 / 5.3 ps
   * - models against the routed design, worst arc
     - 3.4 ps (slow)
     - 8.4 ps (slow)
   * - every other figure (sign-off, power, drop, current, floorplan, scan)
     - as release 1.5
     - ``runs/release_1_5.rst``

Not run or open
---------------

- The kit's extra DRC rules were not run on this layout.
- The grade's 0.10 ns setup margin is missed on the reset paths into the output stream
  (+0.022 ns), and one gated branch is 0.133 ns off its tap against the 0.125 ns bound, as in
  release 1.5.
- The models' late and setup arcs come from the same timer that ``check-handoff-timing``'s arc
  comparison reads; the harness's netlist view is the independent check, and it gives the
  block's port nets no wire delay (``runs/model_arcs_1_5_1.rst``).
- ``signoff/pending``: ``placed_instances`` only.
