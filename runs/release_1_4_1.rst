Release 1.4.1: the metal-only ECO
=================================

Release 1.4.1 adds ``BIST_COUNT`` and ``REVISION`` to release 1.4 in the metal and via layers
alone, from two flops and ten gates of its spare cells. The change and its stage are recorded in
``runs/eco_metal_1_4_1.rst``, with the tables in ``runs/eco_metal_1_4_1_tables.rst``.

The release run ``release_1_4_1`` is ``make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release`` from a clean checkout of commit fa7d442 beside the locked limits and
bench, with an empty build folder. It synthesized release 1.4's RTL, ran the flow to release
1.4's final DEF and GDS, applied the ECO stage, built the ECO'd GDS and the hand-off views, ran
``signoff run signoff/masthead_enc_eco.toml --release`` and then the project's own checks. The
``--record`` run ``signoff_record_1_4_1`` came first, on the same layout from the working
checkout of commit 1ac112c (SIGNOFF PASS, 30 checks, 2,896 s for the whole target), and wrote
its 22 figures to ``runs/signoff.csv`` (commit 38ab433).

A first release run, ``release_1_4_1a``, on commit fcf0d7b from a clean checkout in the same way,
gave SIGNOFF PASS with 31 checks and passed every project check but the mask comparison and its
bad-input target, which stopped with "FAIL no GDS build/flow/final.gds": ``make signoff``
built release 1.4's database but not its GDS, which a working checkout already held. The target
now builds it (commit fa7d442), and the run was repeated. Nothing else changed between the two.

Rebuild
-------

The clean checkout rebuilt release 1.4's layout byte for byte (final.def sha256 59efe18c), and
the ECO stage checked that checksum before it started. The stages took 2 s (floorplan), 22 s
(placement), 43 s (clock tree), 18 s (route), 14 s (routed repair) and 3 s (finish) at 8
threads, and the ECO stage 12 s, as their logs print them. The ECO'd layout is final.def sha256
47632508, the record run's and the extra DRC run's. Its GDS is sha256 0b0a096e, which differs
from the extra DRC run's only in the merge's time stamps. From the stage's log::

    splice: 28 nets rerouted (10 new), 60738 nets held unchanged
    eco connect: 40 pins, 28 nets changed, 10 new nets, dont_touch lifted on 12 of 879 dont_touch cells
    eco route: 60446 nets held as special wires (1109749 shapes), 28 nets to route
    eco route: 0 router markers left
    eco route: 0 antenna violations
    eco finish: 0 antenna violations
    eco stage: 12 s

The LEF of the hand-off views (sha256 860b0d1a) holds every pin, every shape and every
obstruction of release 1.4's (d505229f). Only the order of the pin blocks differs: VDD and VSS
come first, because the ECO's database is read from its DEF, which lists the supply pins first.

Sign-off
--------

SIGNOFF PASS with 31 checks, the lock (41 locked files, the RTL and the bench top among them),
``frozen`` and the record among them; ``rebuilt``, ``levels`` and ``faults`` do not apply. The
sign-off run took about 700 s of the release run (each line gives the seconds since it began).
From the log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  macros       11 of 11 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   37 of 37 items passed, 145 s
    PASS  corners      18 of 18 items passed, 150 s
    PASS  slack        78 of 78 items passed, 169 s
    PASS  crossings    10 of 10 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  exceptions   3 of 3 items passed, 288 s
    PASS  clocks       32 of 32 items passed, 289 s
    PASS  constrained  33 of 33 items passed, 289 s
    PASS  sdc          38 of 38 items passed, 290 s
    PASS  frozen       4 of 4 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 379 s
    PASS  power        3 of 3 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 411 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  routing      6 of 6 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  lvs          11 of 11 items passed, 638 s
    PASS  drc          3 of 3 items passed, 704 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS masthead_enc_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup +0.562 ns and hold +0.060 ns (release 1.4's paths, unchanged), dense run 58.48
mW, ``frozen`` base layers, pins, pin order and outline with 0 changes, goals cells added,
removed, moved and resized 0 and nets rerouted 28 (at most 28). The bench's 15 runs took 47 s
in the first release run, over the 40 s guidance. ``equiv`` proved 12,625 registers' next
states equal to the patched synthesis and ``rtl`` 12,739 to the patched RTL. Mutants 27 of 30
(90%) with the three survivors in strip 6's scanner, strip 3's tile buffer and strip 0's coder
as in release 1.4, and 20 of 20 in control logic; coverage 99.484% of lines and 98.905% of
branches; DRC 0 markers over 590 rules; LVS clean.

Project checks
--------------

Every project check passed. The whole release run took 2,762 s (19:45 to 20:31 UTC on
2026-12-22). From the log::

    SCAN PASS 16 chains over 3232 cycles at 50.0 ns: shift, capture and both reset tests, no macro enable
    BIST RUNS PASS build/eco/flow/final.v
    BIST RUNS PASS RTL
    BIST RUNS PASS patched RTL
    BIST MUTANTS PASS, every mutant of checks/mutants caught
    BIST MUTANTS PASS, every mutant of eco/mutants caught
    RESET-X PASS 1846 samples over 928 cycles
    Static drop at 1.25 times the largest power (run ``workload``, 80.781 mW): VDD 0.586% (7.03 mV), VSS 0.667% (8.01 mV), against 2%.
    BIST target: the largest of bist_group0, bist_group1, bist_group2, bist_group3 is ``bist_group1`` at 47.051 mW against the typical frame's 64.625 mW, met.
    coverage left for the next change: 9639 cells lie farther than 300 um from a complete spare group (29 of 31 groups complete), worst 734.5 um (FILLER_122_0)
    35273 passed, 0 failed
    FAIL 1450 cells lie farther than 300 um from a complete or used spare group   (the bad input, group 3 removed)
    masks to make again: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 (table build/eco/masks/masks.tsv)
    PASS no base layer differs
    FAIL base layer Activ.drawing (1/0) differs: 3 polygons, 5.080 um2            (the bad input, one filler moved)
    PASS 218 signal pins as placed (south 38, north 38, west 142), each at its released place and shape (218 pins), 12 TopMetal1 supply pins (6 VDD, 6 VSS), obstructions on Metal1 to TopMetal1 only
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 9.5 ps against 10 ps
    PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 7.3 ps against 10 ps
    PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 5.8 ps against 10 ps
    LOCKSTEP PASS all 12 runs

The scan check counts 12,035 flops cleared by ``rst_core_n``, the two used spare flops among
them, against 12,033 on release 1.4. Each BIST group's window was found at the same edges on the
patched RTL and the ECO'd netlist. The power, drop, current density and supply pin currents of
every run, and the worst current density of 60.45% (group 2, one piece of a VSS Metal1 rail), are
release 1.4's to within 0.013 mW and 0.013 mA (``runs/eco_metal_1_4_1_tables.rst``, Before and
after). The clock report of the ECO'd layout (``make eco-clock-report``) gives the worst gated
branch +0.099 ns at slow and +0.052 ns at fast against 0.125 and 0.06 ns, and the ``clk_cfg``
branch -0.075 ns, as in release 1.4. The paths through the changed pins, timed on this run's
parasitics, are at least +1.640 ns setup and +0.333 ns hold (``make eco-new-paths``).

Not run
-------

The kit's extra DRC rules ran in a run of their own on the same ECO'd layout
(``drc_extra_1_4_1``, ``runs/drc_extra.rst``: 862 rules, 0 markers). The density rules are left
to the chip after its fill. No fresh layout of the patched RTL was made.
