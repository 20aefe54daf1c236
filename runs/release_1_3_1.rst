Release 1.3.1: the BIST drain test fixed
========================================

Release 1.3.1 changes the BIST sequencer's drain test in a second round of the release 1.3 ECO
on the routed release 1.2 layout (``runs/eco_drain_handover.rst``). The release run
``release_1_3_1`` is ``make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release`` from
a clean checkout of commit a8cf4cd beside the locked limits and bench, with an empty build
folder. It synthesized the frozen RTL, rebuilt the release 1.2 database, applied the ECO, built
the GDS and views of the ECO'd layout, ran ``signoff run signoff/masthead_enc_eco.toml
--release`` and then the project's own checks. A ``--record`` run on the same layout came first
(``signoff_record_1_3_1b``, SIGNOFF PASS).

A first release run (``release_1_3_1a``, commit 4aaaabc) gave SIGNOFF PASS, but the project's
``make power-window`` then failed on the committed windows of release 1.3, and the run was
stopped. The cause and the fix are in ``runs/eco_drain_handover.rst`` (Power windows). The
second (``release_1_3_1b``, commit b9de0ab) failed sign-off's ``record`` check, since the bench
now prints the eight window figures and the record held none of them ("8 figures are not in
runs/signoff.csv (--record writes them)"). Every project check that it reached passed,
``power-window`` on the RTL and the ECO'd netlist among them, and it was stopped during the power
runs. The ``--record`` run ``signoff_record_1_3_1b`` then wrote the figures.

Rebuild
-------

The clean checkout gave the release 1.2 database byte for byte (final.def sha256 e8f41a15) and
the ECO'd layout of the record run byte for byte (final.def sha256 17c3937d): 93 changed
endpoints, one routed round ending at +0.195 ns on the stage's own extraction. The GDS differs
from the record run's only in the time stamps that the merge writes.

Sign-off
--------

SIGNOFF PASS with 31 checks, the lock (bench included), ``frozen`` and the record among them.
The sign-off run took 2,048 s. From the log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  slack        72 of 72 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  gatesim      24 of 24 items passed, 680 s
    PASS  frozen       7 of 7 items passed, 733 s
    PASS  power        3 of 3 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  rtl          6 of 6 items passed, 1134 s
    PASS  lvs          11 of 11 items passed, 1776 s
    PASS  drc          3 of 3 items passed, 2048 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: bench_frame_cycles=32768 ... synth_cells=48177 ... power_mw=57.703 period_ns=6.25
      setup_slack_ns=0.23212 hold_slack_ns=0.045024 timed_endpoints=1.4642e+05
    SIGNOFF PASS masthead_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` passed every item (ports, placement, pins, outline, TopMetal1 and TopVia1 with 0
changes) with ``cells_added`` 673, ``cells_removed`` 335, ``cells_resized`` 0, ``cells_moved``
0 and ``nets_rerouted`` 1,563, and ``goals`` held ``cells_added`` to 673 and ``cells_moved`` to
0. ``equiv`` compares the ECO'd netlist with the patched synthesis and ``rtl`` with the patched
RTL. ``gatesim`` ran the patched bench, ``bist_handover`` and the schedule run among it, on the
patched synthesis and the ECO'd netlist. Mutants: 27 of 30 caught and 20 of 20 in control
logic; the three others, in strip 6's scanner and strip 3's tile buffer and coder, were proved
equivalent. Coverage 99.48% of lines and 98.52% of branches. Setup is worst in ``func`` and
``bist`` at slow (+0.232 ns, release 1.2's merger path from strip 6), hold at fast
(+0.045 ns). The bench's runs took 49 s together, over sign-off's guidance of 40 s.

Project's own checks
--------------------

All of them pass on the ECO'd layout, the floorplan check on its routed DEF among them. The
whole run took 82 min. From the log::

    PASS signoff/masthead_enc_eco.toml holds the change: 673 cells added, 335 removed
    SCAN PASS 16 chains shifted over 823 cycles at 50.0 ns     (12,602 flops, 786 to 791)
    ECO SCHEDULE PASS build/eco/flow/final.v
    ECO SCHEDULE MUTANTS PASS, every mutant caught
    RESET-X PASS 1846 samples over 928 cycles
    PASS bist_group0: macros 0,1,14,15 alone, stretch 1, edges 33163 to 38282 (5120 edges)
    PASS peak run workload, 63.751 mW of 6 runs; no bounded run above workload
    Worst current density: 50.06% of the DC limit in run bist_group2, VSS Metal1 wire
    Most loaded supply pin: 14.463 mA in run workload, VDD west, 916.82 to 936.82 um.
    Static drop at 1.25 times the largest power (run workload, 79.689 mW): VDD 0.606%, VSS 0.670%
    BIST target: the largest of bist_group0 to bist_group3 is bist_group2 at 46.348 mW against
      the typical frame's 63.751 mW, met.
    25842 passed, 0 failed                                      (check_floorplan.tcl, ECO'd DEF)
    PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
    PASS corner slow: 132 arcs, 0 over 0.01 ns, worst -0.0028 ns
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 5.7 ps
    LOCKSTEP PASS all 12 runs, bist_handover left out

The schedule target caught all three mutants, the new one with "command 3 started 2 cycles
after BIST_DONE of command 2, expected 4". The window check passed on the patched RTL and the
ECO'd netlist with the windows that the bench printed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
     - release 1.3
   * - setup at slow, ``func`` and ``bist``
     - +0.232 ns (release 1.2's merger path from strip 6)
     - +0.077 ns (strip 6's idle flag to the sequencer's state)
   * - hold at fast, every mode
     - +0.045 ns
     - +0.046 ns
   * - hold cells
     - 318
     - 318
   * - ``frozen``: added, removed, resized, moved, rerouted nets
     - 673, 335, 0, 0, 1,563
     - 672, 353, 0, 0, 1,623
   * - cells added other than fill, and the goal
     - 673, at most 673
     - 672, at most 672
   * - placed standard cells, utilization of the core
     - 61,650, 54.89%
     - 61,647, 54.88%
   * - synthesized cells
     - 48,177
     - 48,144
   * - scan chains
     - 16 of 786 to 791
     - 16 of 787 to 790
   * - power: dense, typical frame
     - 57.7, 63.8 mW
     - 57.7, 63.8 mW
   * - power of BIST groups 0 to 3
     - 46.1, 46.2, 46.3, 46.2 mW
     - 46.0, 46.3, 46.2, 46.1 mW (windows 65 cycles early)
   * - worst current density at 1.25 times each run
     - 50.1% (group 2)
     - 49.6% (group 2)
   * - most loaded supply pin, and in a BIST group
     - 14.46 mA (typical frame), 10.97 mA
     - 14.46 mA, 10.95 mA
   * - static drop at 1.25 times the typical frame
     - VDD 0.61%, VSS 0.67%
     - VDD 0.61%, VSS 0.67%
   * - mutants, coverage of lines and branches
     - 27 of 30 (3 proved equivalent), 20 of 20 in control; 99.48%, 98.52%
     - the same
   * - bench runs together in sign-off's simulator
     - 49 s
     - 39.5 s
   * - hand-over with a frame's first beat in the released cycle
     - the frame taken and coded, the BIST after it
     - the frame coded wrongly (erratum)
   * - extra DRC rules on the ECO'd layout
     - 862 rules, 0 markers (``drc_extra_1_3_1``)
     - not run
