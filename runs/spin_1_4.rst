Release 1.4: the base-layer spin
================================

Release 1.4 lays the block out afresh from the RTL, with the released BIST ECO, the fixes of
W3, W4 and W5, the scan changes and spare cells in it, on release 1.2's outline, pins, macro
places and grid. This record keeps the runs that decided the flow's changes. Every run is
``make finish`` on the commit named, followed by sign-off's ``slack``, ``electrical`` and
``clocks`` checks (``signoff run --only slack,electrical,clocks``) and ``make check-floorplan``
on the routed DEF, unless a row says otherwise. Runs at 4 threads do not repeat at 8; the flow
pins its thread count, and the release is built at 8.

Start: the fresh layouts of release 1.3.1's RTL
-----------------------------------------------

Release 1.3.1 left a fresh layout of its patched RTL (run ``eco_fresh_1_3_1``): setup
+0.216 ns at slow, hold +0.049 ns, 61,413 placed cells. Its worst path ran from strip 6 to the
merger, launched 2.51 ns after the edge and captured at 2.29 ns, so 0.21 ns went to the clock
tree, and at 6.25 ns an insertion delay of about 2.5 ns also costs 5% of itself in derate on
each side.

The same RTL through the flow of this spin's start (run ``base_slack``, 8 threads, final.def
b41c0737) read setup +0.211 ns and hold +0.077 ns. Its worst path, strip 5's coder
(``code_add[9]`` to ``code[14]``), was launched through tap 3's register tree at 2.956 ns and
captured through a gated branch of tap 2 at 2.261 ns: 0.70 ns lost to the tree. Tap 3's mean
latency at slow was 2.62 ns against 2.26 to 2.30 ns at taps 0 to 2; the tree builder had held
tap 3's tree back to spare hold cells (CTS-0957, "tree built up to 277 ps later"). The floorplan
check read 54.92% of the core with 61,395 cells, leaving about 3,600 um2 under the 55% ceiling
before the spares and the new RTL. The clock tree's cells came to about 100,000 um2, most of it
2,606 ``sg13g2_inv_16`` and 389 ``sg13g2_buf_16`` at the leaves.

Ideas taken from these paths:

1. Bound the trees' slew, so that the leaves take smaller cells and tap 3's tree comes out
   shallower; judged by tap latencies, the gated-branch bound and setup on a routed layout.
2. Find area in the layout for the spares: the clock tree, repair buffers and hold cells.
3. Time the new scan paths (the reset bypass in capture) and repair removal on the bypass leg.

Trials on release 1.3.1's RTL
-----------------------------

These trials ran in an earlier session of this job, each from the placed database of
``base_slack``, at 4 threads. Their databases were not kept; the figures are from their logs.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - ``exp2``
     - ``-max_slew 0.15`` on both tree calls
     - clock stage 15,000 um2 smaller, setup +0.545 ns; hold missed by 6.5 ps
       (``scan_in[12]`` to a west-tree flop's SCD, fast, every mode) and the fast gated bound
       missed at taps 1 and 2 (+0.061, +0.066 ns)
   * - ``expA``
     - ``-max_slew 0.12``
     - 7,300 um2 smaller, setup +0.361 ns, hold +0.053 ns; the ``clk_cfg`` branch 0.251 ns
       (slow) and 0.118 ns (fast) away from the ``clk_core`` registers, over the bound
   * - ``expB``
     - 0.15 on the gated trees only
     - hold missed by 16 ps at ``scan_in``, taps unbalanced
   * - ``exp1``, ``exp4``, ``exp5``
     - ``-buf_list``, ``-no_inverters``, ``-sink_clustering_buffer``
     - no effect: the leaves still took ``sg13g2_buf_16`` and ``sg13g2_inv_16``

Trials on the spin's RTL
------------------------

With the spin's RTL in (the ECO, W3, W5 and the SRAM enables blocked on ``test_mode``), the
picture changed: the trees came out balanced without a slew bound, and the area, not the
setup, was short.

.. list-table::
   :header-rows: 1

   * - run (commit, threads)
     - change
     - setup / hold (sign-off)
     - floorplan check
     - clock tree
     - found
   * - ``spin_a`` (853c878 with the reset bypass repair called, 4)
     - none but the reset bypass repair
     - +0.568 / +0.055 ns; ``electrical`` fails
     - 55.05%, 61,755 cells: over the ceiling with no spare
     - every gated branch within its bound; tap means 2.21 to 2.35 ns at slow
     - 2,124 tie cells (15,400 um2), one for each tied pin; ``test_mode`` left on
       size-1 cells (3.75 to 4.10 ns of slew at slow), since case analysis holds it
   * - ``spin_c`` (f4530d7, 8)
     - ``-max_slew 0.12`` and one ``clk_cfg`` feed buffer
     - +0.454 / +0.065 ns; ``electrical`` fails as above
     - 55.03%, 62,302 cells
     - ``clk_cfg`` registers 0.228 ns early, three of tap 2's branches over the fast bound
     - the slew bound saves 824 um2 here and costs setup: taken back (94cb135)
   * - ``spin_b`` (94cb135 with 351c305, 8)
     - tie cells shared within 30 um, up to 8 pins; ``repair_design -case_ports``
     - +0.549 / +0.036 ns; ``electrical`` still fails (35 pins, 3.89 ns)
     - 54.69%, 59,927 cells
     - 24 of tap 1's branches over the fast bound by up to 0.013 ns
     - ties 2,124 to 482; ``-case_ports`` buffers only the port's own net
   * - ``spin_d`` (9af570e, 8)
     - 37 spare groups
     - not timed
     - 54.83% with the spares (8,392 um2), 54.65% without them; worst distance 298.1 um
     - every branch within its bound (tap 3 fast +0.059 ns)
     - the spares fit
   * - ``spin_e`` (cec5823, 8)
     - repairs with ``test_mode`` free
     - ``electrical`` fails: 28 pins at slow (4.0 ns)
     - 54.80% with 37 groups, 54.62% without
     - two of tap 3's distributor write gates +0.061 ns at fast
     - the timing repair sized the buffer that carries ``test_mode`` back to size 1; the
       clock stage's estimates named other gates over the bound than the routed extraction
   * - ``spin_e`` routed stage again (99e366b)
     - gated branches near their bound move one buffer higher, on the routed database
     - stage +0.517 / +0.064 ns
     -
     - five gates moved; every branch within its bound (+0.104 slow, +0.055 fast)
     - the fix belongs on the routed database, where latencies are extracted
   * - ``spin_f`` (ce0cea8, 8)
     - the ``test_mode`` repair again after each timing repair; limits counted with it free
     - +0.555 / +0.029 ns; ``slack``, ``electrical``, ``clocks`` pass
     - 55.00% with 33 groups: on the ceiling
     - every branch within its bound after three moves
     - the tree builder planned skew on purpose for the gated trees (CTS-0920): clock stage
       8,400 um2 larger than ``spin_e``'s
   * - ``spin_g`` (ce0cea8 with ``-max_skew 0``, 8)
     - no skew on purpose by the skew limit
     - not timed
     - not reached
     - trees of 146 to 152 ps skew per tap
     - the global route overflowed (19 items), one gcell edge in strip 0's coder
   * - ``spin_g3``, ``spin_g4`` (``spin_f``'s placement)
     - ``-may_skew 0``; ``-useful_skew 0``
     - not timed
     - not reached
     - ``-may_skew 0`` changed nothing (the same clock database); ``-useful_skew 0`` gave
       balanced trees and a clock stage 8,400 um2 smaller
     - with balanced trees the global route ended one track short on one gcell edge of strip
       0's coder (1,318 to 1,325 um east, 641 to 648 um north), as release 1.3.1's fresh
       layout had
   * - ``spin_g2`` (placement only)
     - synthesis buffers removed before the first placement (GPL-9001)
     - placement +0.140 ns against +0.145 ns
     - 52.12% against 52.18% at placement (2,400 um2)
     -
     - taken with the two above (debc247)
   * - ``spin_h`` (debc247, 8)
     - ``-useful_skew 0``, 60% of Metal3 for the global route, synthesis buffers removed
     - +0.365 / +0.042 ns; ``slack``, ``electrical``, ``clocks`` pass
     - 54.82% with 33 groups, 54.65% without
     - every branch within its bound after one move; ``clk_cfg`` -0.109 ns at slow
     - the area is back under the ceiling with 0.18 points to spare
   * - ``spin_i`` (ec3a77d, 8)
     - the spare sweep's fewest groups over five grids: 31 groups
     - +0.156 / +0.022 ns; ``slack``, ``electrical``, ``clocks`` pass
     - 54.88% with 31 groups, 54.73% without
     - four gates moved; ``clk_cfg`` -0.152 ns at slow, over its 0.125 ns bound
     - the worst setup path now runs from the distributor's ``mode[1]`` to strip 6's write
       fields through four size-1 buffers and inverters with 0.8 to 1.1 ns edges, which the
       flow's own extraction read 0.38 ns better than sign-off; the ``clk_cfg`` feed is sized
       on the routed database from here on (5919a24)
   * - ``spin_i`` routed stage again (5919a24)
     - ``clk_cfg_feed_1`` from ``sg13g2_buf_8`` to ``sg13g2_buf_1``
     - stage +0.532 / +0.077 ns
     - 54.88%
     - ``clk_cfg`` -0.115 ns slow, -0.044 ns fast; every branch within its bound
     - the views of this layout failed two project checks: the chip-level harness read the
       model 10.1 ps more pessimistic than the netlist at slow (``s_axil_awvalid`` setup),
       over its 10 ps, since the weak feed buffer slowed the clock edge at the ``clk_cfg``
       gate; and the LEF moved 162 of the 218 signal pins against release 1.2's, since the
       placer set the pins in their windows (3ce44c9)
   * - ``spin_j`` (3ce44c9 with the least-move feed sizing, 8)
     - release 1.2's pins from a table
     - not timed by sign-off
     - not read
     - ``clk_cfg`` -0.174 ns before the repair, -0.113 ns after it (``clk_cfg_feed_1`` as
       ``sg13g2_buf_1``, the only size that fitted)
     - LEF equal to release 1.2's but for the antenna figures; harness 9.9 ps at slow
   * - ``spin_k`` (``spin_j`` with a third ``clk_cfg`` feed buffer, 8)
     - three feed buffers
     - not reached
     - not read
     -
     - the global route ended one track short on Metal2 in strip 2's coder (1,685 um east),
       as ``spin_g4`` had in strip 0's: the Metal3 change of debc247 had been made on the
       wrong layer
   * - ``spin_k2`` (Metal2 at 40%, Metal3 back at 55%, 8)
     - 
     - not reached
     - not read
     -
     - one track short on Metal3 in strip 2's coder (1,656 um east)
   * - ``spin_k3`` (285097a, 8)
     - Metal2 at 40% and Metal3 at 60% of their tracks
     - +0.562 / +0.060 ns; ``slack``, ``electrical`` pass
     - 54.81% with 31 groups, 54.66% without; 60,148 cells
     - every branch within its bound with no move, ``clk_cfg`` -0.076 ns slow
     - harness 9.6 ps at slow, 7.3 at typical, 5.8 at fast; the abstract check with release
       1.2's pin table passes: the layout of the release

Before and after
----------------

Release 1.3.1 is the ECO'd layout of its release run (``release_1_3_1``); release 1.4 is the
layout of commit 285097a (final.def sha256 59efe18c), timed by sign-off in the record run
``signoff_record_1_4`` and the release run ``release_1_4``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1 (ECO)
     - release 1.4 (spin)
   * - setup, slow, ``func`` and ``bist``
     - +0.232 ns (merger path from strip 6)
     - +0.562 ns
   * - hold, every mode
     - +0.045 ns
     - +0.060 ns
   * - gated branches, worst slow / fast
     - +0.107 / +0.055 ns
     - +0.099 / +0.052 ns; ``clk_cfg`` -0.076 ns at slow
   * - hold cells
     - 318
     - 247
   * - placed standard cells
     - 61,650
     - 60,148, 403 of them spares
   * - floorplan check
     - 54.89%, about 480 cells of room, no spares
     - 54.81% with 31 spare groups, 54.66% without
   * - repair buffers
     - 345 of the ECO on top of the release 1.2 database
     - 8,408 of the placement and timing repairs, with synthesis's 1,630 removed first
   * - pins against release 1.2's LEF
     - byte for byte
     - every pin's layer, place and shape kept; antenna lines of 202 pins differ
   * - chip-level harness, worst difference slow / typical / fast
     - 5.7 ps at worst
     - 9.6 / 7.3 / 5.8 ps

What each change of the flow bought, in the order of the trials above: the tie cells shared
by nearby pins gave back 9,300 um2 (0.20 points); balanced trees 8,400 um2 against a tree with
skew on purpose; the removal of synthesis's buffers 2,400 um2 at placement; the 31 spare groups
cost 7,031 um2 (0.15 points). The repairs with ``test_mode`` free cleared sign-off's slew
failures, the routed stage brought the gated branches within their bound where the clock stage
could not, and the third ``clk_cfg`` feed buffer brought that branch within its bound without a
weak cell in the clock path.
