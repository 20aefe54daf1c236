Release 1.3: the memory BIST in groups
======================================

Release 1.3 runs the memory BIST in four groups of mirrored strip pairs, as a functional ECO on
the routed release 1.2 layout (``runs/eco_bist_groups.rst``). The release run ``release_1_3``
is ``make signoff THREADS=8 HANDOFF_THREADS=4 SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 337287b beside the locked limits and bench, with an empty build folder. It synthesized
the frozen RTL, rebuilt the release 1.2 database, applied the ECO, built the GDS and views of
the ECO'd layout, ran ``signoff run signoff/masthead_enc_eco.toml --release`` and then the
project's own checks. A ``--record`` run on the same layout came first
(``signoff_record_1_3``, SIGNOFF PASS, 30 checks).

Rebuild
-------

The clean checkout gave the release 1.2 database byte for byte (final.def sha256 e8f41a15),
and the ECO stage gave the layout of the record run byte for byte (final.def sha256 36c20b1a):
91 changed endpoints, 376 cells copied, the routed rounds ending at +0.142 ns on the stage's
own extraction, 101 s.

Sign-off
--------

SIGNOFF PASS with 31 checks, the lock (bench included), ``frozen`` and the record among them.
The sign-off run took 1,624 s. From the log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 84 s
    PASS  slack        72 of 72 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  crossings    9 of 9 items passed, 517 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  clocks       32 of 32 items passed, 566 s
    PASS  frozen       7 of 7 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 841 s
    PASS  rtl          6 of 6 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  lvs          11 of 11 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=32768 synth_cells=48144 ... power_mw=57.714 period_ns=6.25
      setup_slack_ns=0.076646 hold_slack_ns=0.04641 timed_endpoints=1.4642e+05
    SIGNOFF PASS masthead_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` passed every item (ports, placement, pins, outline, TopMetal1 and TopVia1 with 0
changes) with ``cells_added`` 672, ``cells_removed`` 353, ``cells_resized`` 0, ``cells_moved``
0 and ``nets_rerouted`` 1,623. ``equiv`` compares the ECO'd netlist with the patched synthesis
and ``rtl`` with the patched RTL. ``gatesim`` ran the patched bench, ``bist_midframe`` and
``bist_fault`` with the schedule run among it, on the patched synthesis and the ECO'd netlist.
Mutants: 27 of 30 caught and 20 of 20 in control logic; the three others, in strip 6's scanner
and strip 3's tile buffer and coder, were proved equivalent. Coverage 99.48% of lines and
98.52% of branches. Setup is worst in ``func`` and ``bist`` at slow (+0.077 ns, strip 6's
``strip_idle`` to the sequencer's ``state[1]``), hold at fast (+0.046 ns).

Project's own checks
--------------------

All of them pass but one, which stopped on a fault of the target, not of the design. From the
log::

    PASS signoff/masthead_enc_eco.toml holds the change: 672 cells added, 353 removed
    SCAN PASS 16 chains shifted over 822 cycles at 50.0 ns     (12,602 flops, 787 to 790)
    ECO SCHEDULE PASS build/eco/flow/final.v
    ECO SCHEDULE MUTANTS PASS, every mutant caught
    RESET-X PASS 1846 samples over 928 cycles
    PASS current density at most 34.12% of the DC limit, within 70%       (sign-off's dense run)
    PASS bist_group0: macros 0,1,14,15 alone, stretch 1, edges 33109 to 38228 (5120 edges)
    PASS peak run workload, 63.758 mW of 6 runs; no bounded run above workload
    Worst current density: 49.55% of the DC limit in run bist_group2, VSS Metal1 wire
    Most loaded supply pin: 14.463 mA in run workload, VDD west, 916.82 to 936.82 um.
    Static drop at 1.25 times the largest power (run workload, 79.698 mW): VDD 0.606%, VSS 0.670%
    BIST target: the largest of bist_group0 to bist_group3 is bist_group1 at 46.269 mW against
      the typical frame's 63.758 mW, met.
    Error: check_floorplan.tcl, 275 Invalid method. ...
    PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
    PASS corner slow: 132 arcs, 0 over 0.01 ns, worst -0.0028 ns
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 5.7 ps
    LOCKSTEP PASS all 12 runs

The power runs gave dense 57.714 mW, typical frame 63.758 mW and 46.036, 46.269, 46.248 and
46.131 mW for the four groups. The windows were found on the patched RTL and again on the
ECO'd netlist, with the same edges.

The commit's ``make signoff`` ran the floorplan check on the routed ECO'd DEF, and the check's
loop over routed wires stopped on a method that the router's database does not have: the check
had only ever read a placed DEF. The target now runs it on the frozen placement, as in release
1.2 (commit a45e47e), since sign-off's ``frozen`` check holds the ECO'd placement to that one.
``make check-floorplan THREADS=8`` in the release checkout then passed (25,832 passed, 0
failed). The whole run took 77 min at 8 threads.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at slow, ``func`` and ``bist``
     - +0.243 ns
     - +0.077 ns (target +0.10 ns, missed)
   * - hold
     - +0.058 ns
     - +0.046 ns
   * - hold cells
     - 316
     - 318
   * - placed standard cells
     - 61,328
     - 61,647
   * - dense run
     - 57.6 mW
     - 57.7 mW
   * - typical frame
     - 63.6 mW
     - 63.8 mW
   * - BIST March phase
     - 108.3 mW, all 16 macros
     - 46.0, 46.3, 46.2 and 46.1 mW, groups 0 to 3
   * - drop at 1.25 times the largest run, VDD and VSS
     - 0.98%, 1.19% (BIST March phase)
     - 0.61%, 0.67% (typical frame)
   * - current density at 1.25 times, worst run
     - 66.7% (BIST March phase)
     - 49.6% (BIST group 2)
   * - most loaded supply pin at 1.25 times
     - 24.59 mA (BIST March phase)
     - 14.46 mA (typical frame); 10.95 mA in any BIST group
   * - BIST command
     - 5,132 cycles
     - 20,525 cycles
   * - input hold in ``bist_midframe``
     - 5,449 cycles
     - 20,909 cycles

Not run, open
-------------

- Setup +0.077 ns at slow against the grade's +0.10 ns, on strip 6's idle flag to the BIST
  sequencer's state (``signoff/pending``, ``runs/eco_bist_groups.rst``).
- The size estimate, as in every release (``signoff/pending``).
- The kit's extra DRC rules and its density rules were not run on the ECO'd layout.
- The fresh layout of the patched RTL was timed (run ``eco_fresh``), not signed off.
