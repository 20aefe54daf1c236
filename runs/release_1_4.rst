Release 1.4: the base-layer spin
================================

Release 1.4 lays the block out afresh from the RTL of the spin: the grouped BIST and its drain
test, now in ``rtl/`` and ``tb/``, the fixes of W3, W4 and W5, the SRAM enables blocked on
``test_mode``, both resets timed through the test bypass in capture, and 31 groups of spare
cells, on release 1.2's outline, pins, macro places and release 1.1's grid. The trials that
led to the flow are in ``runs/spin_1_4.rst``.

The release run ``release_1_4`` is ``make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 1170bf1 beside the locked limits and
bench, with an empty build folder. It synthesized the RTL, ran the flow to the final DEF and
GDS, built the hand-off views, ran ``signoff run signoff/masthead_enc.toml --release`` and then
the project's own checks. The ``--record`` run ``signoff_record_1_4`` came first, on the same
layout from the working checkout at commit aff0092 (SIGNOFF PASS, 29 checks, 2,068 s), and
wrote its 22 figures, the eight BIST window bounds among them, to ``runs/signoff.csv``
(commit 3eaa819).

A first release run on commit 7f256f3, from a clean checkout in the same way, was lost when its
machine shut down: it had rebuilt final.def 59efe18c byte for byte and its sign-off run had
passed the checks up to routing, and it recorded nothing after that. A run of the kit's extra
DRC rules on the same layout was lost with it. Both were repeated, the release run on commit
1170bf1, which adds only the size row of ``signoff/pending``.

Rebuild
-------

The clean checkout gave the layout of the record run byte for byte (final.def sha256
59efe18c, the layout of trial ``spin_k3`` at commit 285097a). The stages took 4 s
(floorplan), 21 s (placement), 48 s (clock tree), 16 s (route), 15 s (routed repair) and 3 s
(finish) at 8 threads, as their logs print them. The GDS is sha256 13a26d2c; the LEF of the
hand-off views is d505229f, the record run's. The routed repair stage found every gated branch
and the ``clk_cfg`` registers within their bounds and moved none.

Sign-off
--------

SIGNOFF PASS with 30 checks, the lock (bench top included, 24 locked files) and the record
among them; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply to this
configuration. The whole release run took 40 min (09:29 to 10:09 UTC on 2026-12-22), the
sign-off run in it about 840 s (each line gives the seconds since the run began). From the
log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  bench        15 of 15 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  electrical   37 of 37 items passed, 153 s
    PASS  corners      18 of 18 items passed, 157 s
    PASS  slack        78 of 78 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  clocks       32 of 32 items passed, 407 s
    PASS  gatesim      24 of 24 items passed, 484 s
    PASS  rtl          6 of 6 items passed, 490 s
    PASS  power        3 of 3 items passed, 506 s
    PASS  ir           2 of 2 items passed, 639 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 728 s
    PASS  lvs          11 of 11 items passed, 777 s
    PASS  drc          3 of 3 items passed, 837 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: bench_frame_cycles=32768 ... synth_cells=48366 die_area_um2=4.6623e+06 ...
      power_mw=58.473 period_ns=6.25 setup_slack_ns=0.56213 hold_slack_ns=0.060277
      timed_endpoints=1.5588e+05 exceptions=13 excepted_endpoints=16 max_delays_ns=6.25
    SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are the record run's to the last digit. DRC ran 590 rules with 0 markers; LVS
compared 154,010 instances, 61,037 nets and 220 ports with 0 opens and 0 shorts; no net breaks
an antenna rule. ``equiv`` and ``rtl`` compare the final netlist with the synthesis and the RTL
with ``scan_en`` and ``test_mode`` at 0. Mutants: 27 of 30 caught and 20 of 20 in control
logic; the three others, in strip 6's scanner and strip 3's tile buffer and coder, were proved
equivalent. The bench's check took 74 s beside the other checks of the run (65 s in the record
run, 49 s in CI run ``ci_1_4a``), over sign-off's guidance of 40 s.

Project's own checks
--------------------

Every project check that ``make signoff`` runs after the sign-off run passed. From the log::

    SCAN PASS 16 chains over 3232 cycles at 50.0 ns: shift, capture and both reset tests, no macro enable
    PASS 12653 scan flops in 16 chains of 790 to 791, 1 lockup latches
    BIST RUNS PASS build/flow/final.v
    BIST MUTANTS PASS, every mutant caught                           (9 of 9)
    RESET-X PASS 1846 samples over 928 cycles
    PASS current density at most 41.34% of the DC limit, within 70%  (dense)
    PASS 12 supply pins solved, peak 13.162 mA a pin (VDD west at 0.00, 916.82 um), 30.684 mA an end
    PASS bist_group0: macros 0,1,14,15 alone, stretch 1, edges 33119 to 38238 (5120 edges)
    PASS bist_group3: macros 6,7,8,9 alone, stretch 4, edges 48512 to 53631 (5120 edges)
    PASS peak run workload, 64.620 mW of 6 runs; no bounded run above workload
    Worst current density: 60.45% of the DC limit in run bist_group2, VSS Metal1 wire,
      (3145.85, 699.30) to (3146.11, 699.30) 0.266 mA over 0.44 um
    Most loaded supply pin: 14.537 mA in run workload, VDD west, 916.82 to 936.82 um.
    Static drop at 1.25 times the largest power (run workload, 80.775 mW): VDD 0.586% (7.03 mV),
      VSS 0.667% (8.01 mV), against 2%.
    BIST target: the largest of bist_group0 to bist_group3 is bist_group1 at 47.041 mW against
      the typical frame's 64.620 mW, met.
    34039 passed, 0 failed                                           (check_floorplan.tcl, final.def)
    PASS 218 signal pins as placed (south 38, north 38, west 142), each at its released place
      and shape (218 pins), 12 TopMetal1 supply pins (6 VDD, 6 VSS)
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 9.6 ps
    PASS harness at typ: ... worst difference 7.3 ps
    PASS harness at fast: ... worst difference 5.8 ps
    LOCKSTEP PASS all 12 runs

The window check found each group's window on the RTL and on the final netlist at the same
edges. The lockstep ran every simulation up to its stated change: ``bist_cut_held`` up to the
cut with a BIST pending in cycle 19,909 and ``bist_cut_frames`` up to cycle 47,491.

Power and drop of each run, at 1.25 times its own power for drop, density and pins
(``make power-summary``):

.. list-table::
   :header-rows: 1

   * - run
     - power
     - drop VDD, VSS
     - current density
     - most loaded pin
   * - dense
     - 58.473 mW
     - 0.541%, 0.604%
     - 41.34%
     - 13.162 mA
   * - typical frame (``workload``)
     - 64.620 mW
     - 0.586%, 0.667%
     - 46.65%
     - 14.537 mA
   * - BIST group 0
     - 46.986 mW
     - 0.359%, 0.473%
     - 42.27%
     - 11.221 mA
   * - BIST group 1
     - 47.041 mW
     - 0.358%, 0.530%
     - 34.80%
     - 11.124 mA
   * - BIST group 2
     - 46.982 mW
     - 0.606%, 0.713%
     - 60.45%
     - 10.708 mA
   * - BIST group 3
     - 46.942 mW
     - 0.563%, 0.709%
     - 42.02%
     - 10.696 mA

Each pin's worst is on VDD west at 916.82 to 936.82 um. The worst density, 60.45% in group 2,
is one 0.44 um piece of a VSS Metal1 rail at (3,146, 699) um (release 1.3.1: 50.1%,
also group 2): within the 70% bound, with the least margin of the electrical figures.

Extra DRC rules
---------------

The release run's sign-off leaves out the kit's extra rules, as every release of over 10,000
cells does. Run ``drc_extra_1_4`` (``make drc-extra THREADS=8``, ``runs/drc_extra.rst``) ran
them on the release run's own ``final.gds`` (sha256 13a26d2c, of final.def 59efe18c): 862
rules, 0 markers, 2,920 s. The density rules were not run; they apply after the chip's metal
fill.

Abstract
--------

``make check-abstract`` holds the LEF to the routed database and to release 1.2's pin table:
every signal pin keeps release 1.2's layer, place and shape. Against the LEF of release 1.2
(``make handoff`` at tag v1.2, layout final.def e8f41a15, LEF sha256 1c8d7199), the LEF of
release 1.4 (sha256 d505229f) has the same header, outline, supply pins and obstructions byte
for byte. The only differences are the antenna lines (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA`` and the
``ANTENNAMAX*CAR`` ratios) of 202 of the 218 signal pins. They describe the block's own cells
and wires behind each pin, which a new layout changes; the chip's router reads them to check
antennas on the wires it adds.

Not run, open
-------------

- The bench's runs take 49 to 74 s together in sign-off's simulator, by the machine's load
  (see Sign-off), over its guidance of 40 s; 20 full BIST commands are needed by the runs that
  check their outcomes.
- The size estimate stays missed (``signoff/pending``).
- The weaknesses of the README's Status hold for this release: among them the rule that
  ``test_mode`` changes only under both resets (N5) has no run, the read data registers are X
  sources in capture (N6), and the lockstep compares nothing after a cut with a BIST pending.
