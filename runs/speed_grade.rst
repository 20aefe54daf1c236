Speed grade of 160 MHz: from the baseline to release 1.2
=========================================================

The baseline (``runs/speed_grade_baseline.rst``) timed the release 1.1 layout at 6.25 ns: the
sensor stream missed by 0.068 ns on the input line count, 19 scan enable pins missed hold in
capture, and everything else passed. Two trial layouts followed, each from the whole flow and
each timed by sign-off's timing checks (``--only corners,parasitics,slack,clocks,sdc,
constrained,crossings,exceptions,electrical``) and by ``make speed-grade-report``.

- ``grade_r1`` (commit 60d5374): the input line count behind a clock gate of its own, the
  flow on sign-off's cell Liberty with 0.15 ns of setup in hand, capture in the repairs, and
  chains that return to the west end. Sign-off ``slack`` passed 72 of 72 items, with setup
  +0.331 ns and hold +0.063 ns.
- ``grade_r2`` (commit ce9b583): the ``clk_cfg`` gate on a feed of its own. Setup +0.243 ns,
  hold +0.058 ns, all 72 items passed. This is the released layout.

Each path class before and after
--------------------------------

Worst slack in ns. Setup and recovery at slow in ``func`` (``bist`` gives the same), hold and
removal at fast, scan enable hold in ``capture`` at fast.

===================================  ========  ========  ========  =========================================
class                                baseline  grade_r1  grade_r2  what moved it
===================================  ========  ========  ========  =========================================
sensor stream ports                  -0.068    +1.011    +1.040    the line count's own gate
coder loop                           +0.068    +0.614    +0.625    setup repair, which had never worked on it
distributor to distributor           +0.073    +0.732    +0.744    setup repair
scanners into the coder              +0.103    +0.615    +0.670    setup repair
clock-gate enables                   +0.110    +0.716    +0.695    setup repair
merger fan-in from the strips        +0.961    +0.331    +0.243    gave slack to the repairs' other ends
output stream ports                  +0.791    +0.833    +0.863
SRAM outputs                         +0.862    +1.103    +1.079
SRAM inputs                          +2.527    +2.373    +2.436
AXI4-Lite ports                      +1.173    +2.457    +2.454    ``clk_cfg`` no longer 0.8 ns late
clk_cfg to clk_core                  +1.341    +1.706    +2.268    ``clk_cfg`` no longer 0.8 ns late
clk_core to clk_cfg                  +1.631    +1.625    +1.903
core reset recovery                  +0.516    +0.912    +0.902
cfg reset recovery                   +4.553    +3.274    +3.522
core reset removal (fast)            +0.224    +0.468    +0.476
cfg reset removal (fast)             +0.103    +0.527    +0.434
scan enable hold in capture (fast)   -0.377    +0.169    +0.118    capture repaired as a second mode
===================================  ========  ========  ========  =========================================

The merger's fan-in lost slack because it is the one class that is set by distance: strip 6
and 7 lie up to 2.2 mm from the merger, and its worst path, from strip 6's merge buffer
``empty`` flag, takes 12 stages and 4.9 ns, most of it wire. It keeps +0.243 ns, above the
0.10 ns that the grade holds back.

Clock tree
----------

=========================================  ===========  ===========  ===========
figure (slow corner)                       release 1.1  grade_r1     grade_r2
=========================================  ===========  ===========  ===========
``clk_cfg`` registers against the mean     +0.78 ns     -0.307 ns    -0.105 ns
worst gated branch against its tap         not bounded  +0.106 ns    +0.106 ns
skew over the block                        0.934 ns     0.448 ns     0.336 ns
=========================================  ===========  ===========  ===========

In ``grade_r1`` the gate hung straight from the west delay cell and clocked its registers
0.3 ns early. Two buffers of feed brought them within the bound of ``doc/plan.rst``.

Flow Liberty
------------

The flow had read the kit's revision 0.1.4 of the cell Liberty since its first release, and
sign-off reads the platform's copy, revision 0.1.3. On the baseline's worst path the flow's
timer read -0.229 ns where sign-off read -0.068 ns. Every stage now reads sign-off's copy,
and the flow's final slack (+0.566 ns in ``grade_r2``) lies above sign-off's (+0.243 ns) by
the extraction's difference alone. Synthesis reads the same file.

Not changed
-----------

The RTL change is the input line count's gate (commit 6de7b49); no port moved its cycle
behaviour, so ``make check-lockstep`` compares with release 1.1's RTL without an offset, and
passes all 12 runs. The outline, pins, layers and grid are those of release 1.1.
