Release 1.1
===========

Run ``release_1_1`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout
of commit 2591d3d beside the project, where the locked limits and the locked bench are
compared, with a build folder of its own. It rebuilt synthesis and every layout stage at 8
threads and gave the ``final.def`` of the record run ``signoff_record_1_1`` byte for byte
(sha256 59cc26d9...), the layout of commit 9e36e38. It took 41 minutes, 30 of them in the
sign-off run. What changed against release 1.0.1 is in ``power_recovery.rst``. The commits
after 2591d3d up to the tag change a comment in ``flow/clock.tcl``, and the clock stage and
those after it, rebuilt from the tag's commit, gave the same ``final.def`` again.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design size placement bench structure grid antenna macros coverage crossings equiv
         parasitics electrical corners slack gatesim exceptions constrained clocks sdc
   PASS  mutants      2 of 2 items passed, 751 s
           note: survivor 1 (all): rtl/zero_run_scanner.sv:409: ... previous_zrl inverted ...
           note: survivor 3 (all): rtl/tile_buffer_ram.sv:80: ... read_issued stuck at 1
           note: survivor 15 (all): rtl/tile_coder.sv:697: ... read_pending is never reset
   PASS  power        3 of 3 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1068 s
           drop/VDD 0.369 % (at most 1.6), drop/VSS 0.41283 % (at most 1.6)
   PASS  lvs          11 of 11 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1794 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=51.938 period_ns=7.142 setup_slack_ns=0.8236 hold_slack_ns=0.066476

The project's own checks in the same make call:

.. code-block:: text

   SCAN PASS 16 chains shifted over 820 cycles at 50.0 ns
   RESET-X PASS 1846 samples over 928 cycles
   PASS current density at most 33.18% of the DC limit, within 70%
   PASS 12 supply pins solved, peak 11.651 mA a pin (VDD west at 0.00, 916.82 um), 27.242 mA an end
   25832 passed, 0 failed                                    (check-floorplan)
   PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
   FAIL corner slow: 132 arcs, 4 over 0.01 ns, worst +0.0135 ns (scan_in[15] setup rise high)
   PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 7.0 ps against 10 ps
   FAIL corner typ: 132 arcs, 4 over 0.01 ns, worst +0.0121 ns (scan_in[15] setup rise high)
   PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 5.3 ps against 10 ps
   FAIL corner fast: 132 arcs, 2 over 0.01 ns, worst +0.0108 ns (scan_in[15] setup rise high)
   PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 4.9 ps against 10 ps
   LOCKSTEP PASS all 12 runs

``make signoff`` therefore ended with an error, and the release is not signed off in full.
The one miss is the setup arc of ``scan_in[15]`` in the three timing models, which is
pessimistic against the routed design by 13.5, 12.1 and 10.8 ps, over the check's 10 ps. Its
hold arc agrees exactly, and every other arc lies within 3.8 ps:

.. code-block:: text

   over tolerance: scan_in[15] setup rise high: timer -0.6206 ns, model -0.6341 ns
   over tolerance: scan_in[15] setup fall high: timer -0.6077 ns, model -0.6212 ns

The port's path runs 4.3 mm from the west edge to the first flop of chain 15, now through
four inverters where release 1.0.1 had nine. Written with the derates taken out, the model is
as far off, so the error lies in the writer's setup arc on long wires and not in the
derates. The model is handed over as the writer gives it, and the item stays in
``signoff/pending``. ``make handoff`` wrote
``132 s_axil_* arcs related to cfg_clk; common clock path credit not taken: up to 0.360 ns``
(slow; 0.234 ns typ, 0.160 ns fast).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup WNS, slow
     - +1.103 ns
     - +0.824 ns
   * - hold WNS, fast
     - +0.094 ns
     - +0.066 ns
   * - dense run power
     - 91.1 mW
     - 51.9 mW
   * - typical frame power (``make power-runs``)
     - 94.9 mW
     - 57.0 mW
   * - hold cells
     - 3,412
     - 436
   * - clock gates
     - 337
     - 598
   * - IR drop VDD / VSS, dense run
     - 0.66% / 0.77%
     - 0.37% / 0.41%
   * - current density at 1.25 times
     - 57.24%
     - 33.18%
   * - peak supply pin current at 1.25 times
     - 20.725 mA
     - 11.651 mA
   * - synthesized cells (sign-off)
     - 55,065
     - 47,765
   * - placed standard cells
     - 71,366
     - 60,101
   * - utilization
     - 55.9%
     - 55.0%
   * - coverage, lines / branches
     - 99.45% / 98.61%
     - 99.47% / 98.52%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 27 of 30 / 20 of 20
   * - port skew
     - 0.252 ns
     - 0.132 ns

Of the three surviving mutants, 1 and 15 are those of release 1.0.1, shown in
``bist_fault.rst`` to change no output. Mutant 3 holds one tile buffer's read gate open, which
loads the same words as the correct gate, so no bench run can see it. The lockstep check's
read gate checker fails on it in every run (``checks/README.rst``).

Not run in this release run: the kit's extra DRC rules and the density rules. The extra rules
ran on the same layout in a run of their own (``drc_extra_1_1``, ``drc_extra.rst``) and found
no marker. The density rules were not run.
