Release 1.2: the 160 MHz grade
==============================

Release 1.2 closes Masthead-ENC at ``clk_core`` 6.25 ns on the outline, pins, grid and
function of release 1.1. The release run ``release_1_2`` is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 077ffb0 beside the locked
limits and bench. It rebuilt every result from the committed files, synthesis to GDS and the
hand-off views, ran the sign-off command and then the project's own checks, the power runs
of the three workloads and the supply checks at the peak among them. A ``--record`` run on
the same layout came first (``signoff_record_1_2``, SIGNOFF PASS, 29 checks).

Sign-off
--------

SIGNOFF PASS with 30 checks, the lock (bench included) and the record among them. The flow in
the clean checkout gave final.def sha256 e8f41a15, the layout of trial ``grade_r2``, byte for
byte. The run took 3,396 s with the project's checks. From the log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        72 of 72 items passed, 394 s
    PASS  crossings    9 of 9 items passed, 414 s
    PASS  clocks       32 of 32 items passed, 690 s
    PASS  power        3 of 3 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  lvs          11 of 11 items passed, 1483 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_frame_cycles=32768 synth_cells=48155 die_area_um2=4.6623e+06 ... power_mw=57.604
      period_ns=6.25 setup_slack_ns=0.2431 hold_slack_ns=0.058029 timed_endpoints=1.4636e+05
    SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup is worst in ``func`` and ``bist`` at slow (+0.243 ns, the merger's fan-in from strip 6),
hold at fast (+0.058 ns). ``capture`` and ``shift`` hold read +0.058 ns at fast and +0.300 ns at
slow. Port skew is 0.195 ns and the skew over the block 0.335 ns.

Project's own checks
--------------------

All of them pass. From the log::

    SCAN PASS 16 chains shifted over 820 cycles at 50.0 ns
    RESET-X PASS 1846 samples over 928 cycles
    PASS current density at most 34.12% of the DC limit, within 70%          (dense run)
    PASS 12 supply pins solved, peak 13.125 mA a pin                          (dense run)
    bist_march (peak) test=bist_midframe, 207075.000 to 239075.000 ns 108.346 ... 0.782 0.949
    PASS peak run bist_march, 108.346 mW of 3 runs
    PASS current density at most 66.65% of the DC limit, within 70%          (peak)
    PASS 12 supply pins solved, peak 24.588 mA a pin (VDD west at 0.00, 916.82 um), 57.100 mA an end
    25832 passed, 0 failed                                                    (check-floorplan)
    PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
    PASS corner slow: 132 arcs, 0 over 0.01 ns, worst -0.0028 ns
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 5.7 ps against 10 ps
    LOCKSTEP PASS all 12 runs

The power runs (``make power-runs power-peak``) gave the figures of run ``power_1_2``
exactly: dense 57.604 mW, typical frame 63.647 mW, BIST March phase 108.346 mW.

Against release 1.1
-------------------

=================================  ==============  ==============
figure                             release 1.1     release 1.2
=================================  ==============  ==============
``clk_core`` period                7.142 ns        6.25 ns
setup slack, slow                  +0.824 ns       +0.243 ns
hold slack                         +0.066 ns       +0.058 ns
dense run power                    51.9 mW         57.6 mW
typical frame power                57.0 mW         63.6 mW
BIST March phase power             not measured    108.3 mW
drop at 1.25 times the peak        not measured    0.98% / 1.19%
current density at 1.25 x peak     not measured    66.7%
most loaded supply pin             11.7 mA (dense) 24.6 mA (peak)
hold cells                         436             316
synthesized cells                  47,765          48,155
placed standard cells              60,101          61,328
skew over the block, slow          0.934 ns        0.336 ns
``scan_in[15]`` model arc error    13.5 ps         0.7 ps
=================================  ==============  ==============

Not run or not met
------------------

- The kit's extra DRC rules and the density rules were not part of the release run. The
  extra rules ran on the same layout in a run of their own (``make drc-extra``, run
  ``drc_extra_1_2``, ``runs/drc_extra.rst``): 862 rules, no marker, 8,200 s. The density
  rules were not run; the block has no fill of its own.
- The commits after 077ffb0 change notes and records, and make the clock report's two
  searches share one step, which gives the release layout's report byte for byte.
- The power of the typical frame and of the BIST March phase, and the drop and current
  density at the peak, are the project's own runs of sign-off's checks on a configuration
  with only the workload changed, not figures of the sign-off run itself.
- Size: the estimate of about 32,000 placed instances stays missed (``signoff/pending``).
