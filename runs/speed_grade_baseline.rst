Speed grade baseline: release 1.1 at 6.25 ns
============================================

We timed the routed release 1.1 layout (commit 9e36e38, final.def sha256 59cc26d9) with the
constraints of the 160 MHz grade, before any change to RTL or flow. Sign-off run
``grade_baseline`` (``--only corners,parasitics,slack,clocks,sdc,constrained,crossings,exceptions``
at commit 55d551d) extracted the layout and timed func, bist, shift and capture at the slow,
typical and fast corners. ``make speed-grade-report`` then took every endpoint's worst path from
sign-off's own database and parasitics, in the timer that sign-off runs, and sorted them into
path classes. The full tables are in ``runs/speed_grade_baseline_tables.rst``, written by
``flow/speed_grade_report.py``.

Sign-off's verdict was FAIL on ``slack`` alone::

    fail setup/func/slow_1p08V_125C: -0.068401 ns (at least 0), s_axis_tvalid to u_distributor.input_line[7]$_DFFE_PP0P_/D; 3 of 27171 endpoints miss
    fail setup/bist/slow_1p08V_125C: -0.068401 ns (at least 0), s_axis_tvalid to u_distributor.input_line[7]$_DFFE_PP0P_/D; 3 of 27171 endpoints miss
    fail hold/capture/slow_1p08V_125C: -0.73781 ns (at least 0), scan_en to u_axil_regs.s_axil_bvalid$_DFFE_PP0P_/SCE; 2 of 40360 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.37717 ns (at least 0), scan_en to u_axil_regs.s_axil_bvalid$_DFFE_PP0P_/SCE; 15 of 40360 endpoints miss

Setup by path class
-------------------

Func at the slow corner; bist gives the same figures. Skew is the capture clock's arrival less
the launch clock's. It is left out for ports, whose delay counts from a reference register.

==================================  =========  =======  ===========  ======
class                               endpoints  failing  worst slack  skew
==================================  =========  =======  ===========  ======
sensor stream ports                 237        3        -0.068       -
coder loop                          23755      0        +0.068       +0.358
distributor to distributor          10233      0        +0.073       +0.416
scanners into the coder             14686      0        +0.103       +0.396
clock-gate enables                  1788       0        +0.110       +0.676
core reset recovery                 36024      0        +0.516       +0.445
output stream ports                 228        0        +0.791       -
SRAM outputs                        1536       0        +0.862       -0.830
merger fan-in from the strips       497        0        +0.961       +0.236
AXI4-Lite ports                     272        0        +1.173       -
clk_cfg to clk_core                 111        0        +1.341       -1.703
clk_core to clk_cfg                 7          0        +1.631       -0.282
SRAM inputs                         4464       0        +2.527       +1.400
cfg reset recovery                  168        0        +4.553       -0.234
==================================  =========  =======  ===========  ======

The sensor stream misses on the input line count only: ``s_axis_tvalid`` reaches its D pins
through 13 stages, with the valid at the carry input of the increment (2.69 ns of the 3.35 ns
that the 2.9 ns budget leaves). The coder loop's worst paths run from ``code_add`` through the
interval addition and the renormalizing shift into ``code``, 29 to 31 stages of 5.3 ns, and the
distributor's worst path is the band count into the commit fields. At 7.142 ns these paths had
over 0.9 ns to spare, so the flow had never worked on them. Clock skew helps every register
class at the slow corner (+0.2 to +0.7 ns), so none of the misses is a skew problem.

Recovery and removal
--------------------

The core reset's recovery keeps +0.516 ns. Its tree takes 0.50 to 4.72 ns at slow from the
synchronizer to the 12,008 clears, so the period lost 0.892 ns of a margin of about 1.4 ns.
Removal does not move with the period, and passes beside hold at every corner.

==================  ======  ========  ========  ===========
check               corner  tree min  tree max  worst slack
==================  ======  ========  ========  ===========
core recovery       slow    0.498     4.716     +0.516
core removal        fast    0.185     1.760     +0.224
cfg recovery        slow    0.723     1.244     +4.553
cfg removal         fast    0.258     0.446     +0.103
==================  ======  ========  ========  ===========

Capture
-------

Capture was timed here for the first time. Nineteen scan enable pins miss hold, all on clk_cfg
registers and the distributor's registers at the west end. ``scan_en`` enters at the west
pins, reaches those flops through one port buffer, and its minimum delay of 0 counts from the
mean clk_core arrival, while the clk_cfg registers were clocked 0.78 ns after that mean at slow.
The flow's repairs read func alone, where ``scan_en`` is held at 0 by case analysis.

Worst setup paths
-----------------

Of the twenty worst, six start at ``s_axis_tvalid`` and fourteen are coder loops of strips 4 to
6 (``code_add`` to ``code``). The table with their stage counts and cells is the last one in
the generated file.

A first try of this report timed with the flow's own cell Liberty, the kit's revision 0.1.4,
and read the sensor path at -0.229 ns. Sign-off reads the platform's revision 0.1.3, with which
this report gives exactly sign-off's -0.068 ns. The flow had timed with the kit's copy since
its first release, so its repairs aimed 0.16 ns below what sign-off measured.

What followed
-------------

- The input line count got a clock gate of its own, so that the valid reaches only the gate's
  enable (commit 6de7b49).
- The flow reads the Liberty that sign-off reads, and its setup repairs keep 0.15 ns in hand.
- The repairs after the tree hold capture as a second mode, which repairs the scan enable hold.
- The clk_cfg gate hangs ahead of the west register tree.

Not run here: power, IR drop and the hand-off views, which follow in ``runs/speed_grade.rst``.
