Release 1.5: BUSY windows closed and reset clears timed
=======================================================

Release 1.5 lays the block out afresh from release 1.4's RTL with the patches of releases 1.4.1
and 1.5 (``make source``), on release 1.2's outline, pins, macro places and release 1.1's grid.
``STATUS.BUSY`` covers every band from its commit until its strips have coded it, with
``FRAME_OPEN`` in the same cycle and every pending command, ``REVISION`` reads 2, and the paths
from each synchronized reset through the clears of its domain are timed in ``func`` and
``bist`` and met, with each reset net built as a balanced tree in placement. The trials that
led to the flow are in ``runs/spin_1_5.rst``, the RTL change and its bench run in
``runs/busy_and_reset_paths_1_4_1.rst``.

The release run ``release_1_5`` is ``make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release`` from a clean checkout of commit f2bbb59 beside the locked limits and
bench, with an empty build folder. It made the patched copy, synthesized it, ran the flow to the
final DEF and GDS, built the hand-off views, ran ``signoff run signoff/masthead_enc.toml
--release`` and then the project's own checks. The ``--record`` run ``signoff_record_1_5c``
came first, on the same layout from the working checkout at commit 3ecbb33 (SIGNOFF PASS, 29
checks), and wrote its figures to ``runs/signoff.csv`` (commit 23dc7ef).

Rebuild
-------

The clean checkout gave the layout of the record run byte for byte (final.def sha256
cec9d698).

Sign-off
--------

SIGNOFF PASS with 30 checks, the lock and the record among them; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` do not apply to this configuration. From the log (seconds since the
sign-off run began)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  electrical   37 of 37 items passed, 222 s
    PASS  slack        78 of 78 items passed, 250 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  clocks       32 of 32 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  lvs          11 of 11 items passed, 788 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.022 ns at slow (the core reset through the clears of the output stream
registers to ``m_axis_tdata[12]``; +0.153 ns inside the block), hold +0.082 ns, 17 exceptions
over 45,964 endpoints, 49,821 synthesized cells, cell area 1,329,600 um2, dense power 58.4 mW,
static drop VDD 0.417% and VSS 0.504% on the dense run, coverage 99.48% of lines and 98.90% of
branches, mutants 27 of 30 (3 proved equivalent) and 20 of 20 in control logic. The
``exceptions`` check notes that the false path of ``constraints/resets.sdc`` inside
``clk_core`` needs the project's proof, which is in ``doc/verification.rst`` (Reset
exceptions).

Project checks
--------------

Every project check ran; all passed but ``make check-handoff-timing``. The release run took
2,836 s (47 minutes) and exited non-zero on that check alone.

.. code-block:: text

   SCAN PASS 16 chains over 3232 cycles at 50.0 ns: shift, capture and both reset tests, no macro enable
   BIST RUNS PASS build/flow/final.v
   BIST RUNS PASS RTL
   BIST MUTANTS PASS, every mutant of checks/mutants eco/mutants eco/release_1_5/mutants caught
   RESET-X PASS 1846 samples over 928 cycles
   PASS 12 supply pins solved, peak 13.162 mA a pin (VDD west at 0.00, 916.82 um), 30.495 mA an end
   FAIL launch_s_axil_awaddr_2 setup: 9.8394 ns around the model, 9.84973 ns around the netlist
   FAIL harness at slow: 280 register checks compared, 80 without a path, worst difference 11.2 ps against 10 ps
   PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 7.7 ps against 10 ps
   PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 5.3 ps against 10 ps
   LOCKSTEP PASS all 12 runs

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4.1
   * - setup, slow
     - +0.022 ns (reset path into the output stream), +0.153 ns inside
     - +0.562 ns, clears untimed
   * - hold
     - +0.082 ns, 196 hold cells
     - +0.060 ns, 247 hold cells
   * - utilization
     - 54.97%
     - 54.81%
   * - dense, typical frame, BIST groups
     - 58.4, 64.5, 47.04 to 47.15 mW
     - 58.5, 64.6, 46.95 to 47.05 mW
   * - drop at 1.25 times (typical frame), worst of any run
     - VDD 0.577%, VSS 0.688%; 0.674% / 0.738%
     - VDD 0.586%, VSS 0.667%; 0.606% / 0.713%
   * - current density, supply pin
     - 47.67%, 14.513 mA
     - 60.45%, 14.550 mA
   * - harness, slow / typ / fast
     - 11.2 / 7.7 / 5.3 ps
     - 9.5 / 7.3 / 5.8 ps

Not run or open
---------------

- The kit's extra DRC rules were not run on this layout.
- ``make check-handoff-timing`` fails at slow: around the model the harness reads up to 11.2 ps
  less setup slack than around the routed netlist at the output stream captures, against the
  10 ps limit. Release 1.5.1 mends it (``runs/model_arcs_1_5_1.rst``).
- The grade's 0.10 ns setup margin is missed on the reset paths into the output stream
  (+0.022 ns), and one gated branch is 0.133 ns off its tap against the 0.125 ns bound.
- The flow's own final timing reads -0.196 ns on those output paths, against sign-off's
  +0.022 ns.
