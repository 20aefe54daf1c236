ECO: the memory BIST in groups
==============================

Release 1.2 ran the March C- engines of all eight strips at once, so that all 16 macros were
accessed in every cycle of the March phase. That phase drew 108.3 mW against 63.6 mW for the
typical frame (run ``power_1_2``), and at 1.25 times it the current density read 66.7% of the
DC limit. Release 1.3 runs the engines in four groups of two strips, strips g and 7 - g, one
group after another, and makes the change as a functional ECO on the routed release 1.2
database with every start cell left in its place. The grouping and its cycles are derived in
``doc/plan.rst`` (Memory BIST). Release 1.3.1 lays the same ECO out again from the release 1.2
database with the sequencer's drain test changed (``eco_drain_handover.rst``), and this record
stays as release 1.3's.

We keep the frozen design as it is. ``make finish THREADS=8`` rebuilds the release 1.2
database from the committed files (final.def sha256 e8f41a15), and the ECO stage stops unless
it finds exactly that file. The RTL change is ``eco/rtl_bist_groups.patch`` (``mbist_control``
and the top), the bench's is ``eco/tb_bist_groups.patch``, and ``make eco-source`` applies both
to a copy in ``build/eco/src``, which ``make eco-synth`` synthesizes with the frozen script.

The change
----------

``eco/netlist_diff.py`` compares the two syntheses. Every register input, clock gate enable,
macro input and output port of the patched netlist is simulated over 1,536 patterns from named
leaves (input ports, register and macro outputs, which both netlists share by name). A third
of the patterns is even, a third mostly 1 and a third mostly 0, because uniform patterns left
deep AND terms constant, and the first try matched a net of strip 2's coder to a term of strip
1's BIST that way. 91 endpoints differ: the sequencer's state, result and restart registers,
and in each strip the BIST engine's phase, wait count, done and fail registers and its clock
gate enable. 17 of them only read the removed ``bist_start`` register without depending on it,
and are rebuilt so that nothing reads it. Six registers are new (``group[1:0]``,
``group_start[3:0]``), one is removed (``bist_start``). The cones are copied down to nets whose
function a routed net already has.

``eco/eco_stage.tcl`` applies it to the routed database (``make eco-layout``):

- the copied cells and the new registers, as scan twins, are connected; the pins of the changed
  endpoints are reconnected, and the cells that this leaves without a load are removed;
- new cells are placed on fill sites, outside the placement blockages of the macros' pin
  channels, near the place that a few rounds of averaging over their neighbours give, and
  only the fill under a new cell is taken out;
- each new register joins the nearest clock leaf, reset net and ``scan_en`` net of its own
  domain that has room under the fanout limit of 8, and goes into the scan chain just ahead of
  the nearest scan flop of its clock;
- where new cells read a start cell's net more than 40 um from its driver, a buffer beside the
  driver takes the new loads;
- repairs run with every start cell locked and held and every untouched net held, two rounds on
  global routes and then rounds on routed wires extracted with each corner's capacitance,
  until setup stops gaining;
- the touched nets are routed incrementally, and the fill is put back.

.. include:: eco_bist_groups_tables.rst

The stage took 101 s at 8 threads. The tables are ``make eco-report``'s, from the stage's
``changes.tsv``. The picture ``doc/eco_region.png`` (``make eco-picture``) marks the added
cells in red and the 976 rerouted nets in blue.

.. image:: ../doc/eco_region.png

Sign-off's ``frozen`` check takes fill for no placement change and fails on an ``except`` name
that matches no change. Our first configuration named the 600 fill cells taken out, and the
check failed with "600 frozen.except names that match no change". ``except`` now names the
353 removed cells other than fill, and ``cells_added`` is bounded by the table's total, fill
included. ``make eco-config`` writes both from ``changes.tsv``, and ``make check-eco-config``,
part of ``make signoff``, fails when the configuration does not hold the change.

Sign-off's ``frozen`` check of the record run (``signoff_record_1_3``) read the layer names
of the grid's top, and passed every item: ports, placement, pins and outline with 0 changes,
TopMetal1 and TopVia1 with 0 changes, and no ``except`` name without a change.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 672, the table's added cells other than fill (bound 672)
   * - ``cells_removed``
     - 353
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0 (bound 0)
   * - ``nets_rerouted``
     - 1,623

Sign-off counts 1,623 rerouted nets where the stage changed the pins of 976: the router also
moved wires of neighbouring nets to make room, as it may.

The bench's patch
-----------------

``eco/tb_bist_groups.patch`` changes the locked bench as follows. No expected value, tolerance or
stimulus of a run other than ``bist_schedule`` changes.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - constants ``BIST_GROUPS`` (4), ``BIST_GROUP_CYCLES`` (5,131), ``BIST_COMMAND_CYCLES``
       (20,525) and ``BIST_EXTRA_CYCLES`` (15,393)
     - the stated command length, from which the changes below are derived
   * - ``bist_fault`` watchdog 40,000 to 40,000 + 3 x 15,393 cycles
     - the run issues three BIST commands, each 15,393 cycles longer; the locked bench stops
       at its watchdog on the patched RTL
   * - ``registers``: the wait after the core reset in mid-BIST, 6,000 to 6,000 + 15,393 cycles
     - the wait must outlast a command that survived the reset, so that ``STATUS`` reading 0
       shows the cancel; its watchdog of 60,000 stays (the run takes 45,794 cycles)
   * - the run ``bist_schedule``, and ``+then=`` to run it after ``bist_fault`` in one
       simulation
     - the schedule's test; sign-off's ``design`` check allows 12 runs, so it shares
       ``bist_fault``'s entry in ``eco/design.json``

``bist_midframe`` (57,950 cycles against its 100,000-cycle watchdog) and ``both_resets``
(whose BIST is cancelled before it starts) need no change.

Timing trials
-------------

Each trial is the ECO stage on the same change, judged by sign-off's ``slack``. They are in
``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - trial
     - stage
     - sign-off setup at slow
     - failing path and cause
     - fix in the next trial
   * - ``eco_try1``
     - load-centred placement, one repair on global routes to 0.10 ns
     - -0.500 ns, 14 ends; 367 fF on a start cell's output
     - ``bist_done`` of strip 4 to ``bist_result[13]``: start cells drive new loads across the
       block, and the repairs may not resize them
     - buffers beside the start cells for their new loads
   * - ``eco_try2``
     - as before, with those buffers, repair to 0.15 ns
     - -0.273 ns, 11 ends; electrical and frozen pass
     - ``group[1]`` to ``bist_result[8]``: a cone placed at its loads' mean crossed the block
       three times
     - placement from rounds over all neighbours, two repair rounds
   * - ``eco_try3``
     - as before
     - -0.914 ns, 19 ends
     - ``group_start[0]`` to strip 7: the global routes' estimate read +0.62 ns
     - a repair round on routed, extracted wires
   * - ``eco_try4``
     - one routed round on nominal extraction
     - -0.379 ns, 4 ends
     - ``strip_idle`` of strip 6 to ``state[0]``: the nominal extraction reads the slow
       corner's wires 12% light
     - extraction at each corner's capacitance, area weighed lightly in the repairs
   * - ``eco_try5``
     - as before
     - -0.067 ns, 1 end
     - the same path, repaired on global routes only to 0.4 ns
     - global rounds aim at 1.0 ns, past their measured optimism
   * - ``eco_try6``
     - as before
     - +0.077 ns; every other check run passes
     - ``strip_idle`` of strip 6 to ``state[1]``, the worst path of the layout
     - routed rounds aim at 0.15 ns
   * - released
     - as before
     - +0.077 ns, unchanged
     - the same path: its first five cells, 2.3 ns from strip 6's idle flag across 1.6 mm,
       are start cells, which the ECO may neither move nor resize
     - none; listed in ``signoff/pending``

The target of at least +0.10 ns at slow is missed by 23 ps on the two ``state`` endpoints of
the sequencer's drain test, after three different attempts on that path (``eco_try4`` to the
released stage). The next path is the merger's fan-in from strip 6 at +0.245 ns, as in release
1.2. A fresh layout of the patched RTL meets the target (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (ECO)
   * - setup at slow, ``func`` and ``bist``
     - +0.243 ns
     - +0.077 ns
   * - hold, every mode, fast
     - +0.058 ns
     - +0.046 ns
   * - hold cells
     - 316
     - 318 (``make hold-report`` on the ECO'd layout)
   * - placed standard cells
     - 61,328
     - 61,647
   * - scan chains
     - 16 of 787 to 788
     - 16 of 787 to 790, one lockup latch
   * - clock pins, skew over the block at slow
     - 12,597, 0.336 ns
     - 12,602, 0.345 ns
   * - worst gated branch, slow and fast
     - +0.106, +0.054 ns
     - +0.107, +0.054 ns (bound 0.125, 0.06)
   * - BIST command, start to ``BIST_DONE``
     - 5,132 cycles
     - 20,525 cycles
   * - input hold in ``bist_midframe``
     - 5,449 cycles (lockstep log)
     - 20,909 cycles (sign-off ``bench``)

The power, drop, current density and supply pin figures of each workload are in
``runs/release_1_3.rst``, from the release run.

Fresh layout
------------

The next base-layer spin will lay the patched RTL out from scratch, so ``make eco-fresh`` runs
the whole flow on its synthesis (48,144 cells) in ``build/eco/fresh``. With the frozen flow's
scripts the global route ended one track over capacity in one gcell of strip 0's coder, among
its context registers, at both 4 and 8 threads, and the route stage stopped there. The trial
therefore runs a copy of the flow with ``eco/fresh/flow.patch``, which keeps 60% of Metal3's
tracks for the global route instead of 55%. It routed, and sign-off's ``slack``,
``electrical`` and ``clocks`` passed on it (run ``eco_fresh``): setup +0.386 ns at slow, hold
+0.028 ns at fast, 61,843 placed standard cells. Its hold is 18 ps less than the ECO'd layout's
and was not repaired further. The released layout is the ECO'd one.

Not run, open
-------------

- Setup +0.077 ns against the +0.10 ns target, above.
- The fresh layout was timed only, not taken through the other checks.
- The kit's extra DRC rules were not run on the ECO'd layout; the whole sign-off run's DRC
  passed without them, as for release 1.2.
