ECO: the BIST drain test and the hand-over to a held start
=========================================================

Release 1.3.1 is a second round of the BIST ECO (``runs/eco_bist_groups.rst``) on the routed
release 1.2 database. It fixes two faults of release 1.3 at one cause, the sequencer's drain
test, and lays the ECO out again from the frozen database (final.def sha256 e8f41a15), not from
the release 1.3 layout.

Hand-over to a held start
-------------------------

A ``BIST_START`` written while a BIST runs is held and taken in the cycle in which
``BIST_DONE`` is first set. The input is released in the cycle after that. A frame's first beat
can be taken there while ``input_stopped``, sampled a cycle earlier, still reads 1, and the
drain test of releases 1.2 and 1.3 was ``input_stopped`` and every strip idle. The bench's new
``bist_handover`` run (``eco/tb_bist_groups.patch``, chained to ``bist_midframe``) writes a
start while a BIST runs, waits at the held input with a whole frame, and checks that the frame
is taken and coded right, that no BIST enable rises before its last beat, that every macro is
tested and that the held command's ``BIST_RESULT`` is right. It depends on no group count, so
it runs on release 1.2's RTL too.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bist_handover``
     - from the log
   * - release 1.2 (``rtl/``)
     - fails
     - BIST enable of macro 0 rose with 6 of the frame's 32768 beats taken, the input
       released in cycle 5171 (cycle 5176)
   * - release 1.3 (``rtl/`` and the groups patch)
     - fails
     - the same, released in cycle 20564, enable in cycle 20569
   * - patched (both RTL patches)
     - passes
     - beats taken in cycles 20565 to 53332, the held command's first enable in cycle 53665,
       1372 words checked
   * - patched with mutant ``drain_held_across_release``
     - fails
     - the same message as release 1.3, and the distributor's assertion
       ``drained_input_is_empty`` fires in the released cycle

With the enable check taken out of a scratch copy of the bench, release 1.2 went on to code
the frame wrongly ("mismatch strip 3 tile 0 word 0: expected 809fe93e, got a6ecf13f"), and all
eight strips' ``no_tile_in_bist`` assertions fired. The fix (``eco/rtl_drain_handover.patch``)
makes the drain test ``input_stopped`` AND ``hold_stop``, the distributor's stop register beside
the ready, so the released cycle cannot pass it. The choice and what it moves are in
``doc/plan.rst`` (Memory BIST): every BIST start keeps release 1.2's cycle but one taken in the
cycle after ``BIST_DONE``, which comes four cycles after ``BIST_DONE`` instead of two. The
schedule run measures it ("input released at +20526, held again at +20527, command 3 starts at
+20529"), and failed at the old figure with "command 3 started 4 cycles after BIST_DONE of
command 2, expected 2" before its constant was changed.

The lockstep against release 1.2 leaves ``bist_handover`` out and runs ``bist_midframe`` alone,
since release 1.2 fails the case: with it, the check stopped at "strip 0 output word 1854
differs". It still fails every run that completes a BIST with the offset set to 15,394 ("BIST
command 1 took 20525 cycles, release 5132: 15393 more, stated 15394").

The fail bits of the held command are checked by the bench, where the lockstep leaves them
out: the schedule run's third command is the held one, and its ``BIST_RESULT`` is compared with
the armed fault. A scratch copy with that expected value changed failed ("register 00c reads
00000080, expected 00000100"), and so did one of the hand-over run ("register 00c reads
00001000, expected 00000200").

The setup path
--------------

Release 1.3's worst path ran from strip 6's ``strip_idle`` to the sequencer's ``state[1]``,
+0.077 ns at slow. ``make eco-path-report`` times it cell by cell with sign-off's extraction
and constraints (+0.0768 ns, sign-off +0.0766 ns); the table is ``eco_drain_path_1_3.rst``. The
first six cells are start cells. The launch register, a start-cell inverter and a start-cell
``inv_2`` drive 152, 122 and 114 fF across 2.4 mm, and the ECO's new next-state logic behind the
drain test's ``&strip_idle`` term spends the rest, with a detour of about 1.3 mm through three
new cells. The next ten endpoints were ``state[0]`` from the same flag, the merger's fan-in from
strip 6 (+0.245 ns, a release 1.2 path) and the sequencer's result registers from the engines'
done flags (+0.259 ns and more).

The drain test no longer reads the idle flags, so the far strips reach the state only through
``input_stopped``, a register beside ``hold_stop`` and the sequencer (about 100 um apart).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage's routed slack
     - sign-off setup at slow
     - worst path at sign-off
   * - ``eco_try1`` to ``eco_try6``, ``release_1_3``
     - release 1.3: repair settings only, one attempt at the cause
     - +0.142 ns
     - +0.077 ns
     - strip 6 ``strip_idle`` to ``u_mbist_control.state[1]``
   * - ``eco_r1`` (commit 6411b80)
     - the new drain test
     - +0.115 ns, so no routed round ran
     - +0.098 ns
     - strip 5 ``read_word_q[15]`` to ``u_bist.bist_fail[0]``
   * - ``eco_r2`` (commit c6af1f0)
     - routed rounds until the stage reads +0.165 ns
     - +0.195 ns after one routed round
     - **+0.232 ns**
     - strip 6 ``u_merge_buffer.empty`` to ``u_merger.pair_word[108]``, every cell a start cell

In ``eco_r1`` the drain path was gone, and the worst path was an engine's fail compare, through
four new cells of drive 1 (``a221oi_1``, ``nand4_1``, ``o21ai_1``, ``a21oi_1``) with slews of
0.7 to 0.8 ns, behind a start cell ``buf_1`` with 166 fF. The stage had read +0.115 ns there,
and its routed rounds ran only on a negative slack. Release 1.3 recorded the stage's routed
figure 65 ps better than sign-off's, so the routed rounds now go on until the stage reads the
+0.10 ns target plus those 65 ps, and aim at +0.20 ns (``eco/eco_stage.tcl``). One routed round
took the stage to +0.195 ns, and sign-off read +0.232 ns. The worst path is now release 1.2's
merger path from strip 6 (+0.243 ns in release 1.2); the fail compare of ``eco_r1`` reads
+0.383 ns. The table of the final path and its next ten endpoints is
``eco_drain_path_1_3_1.rst``, from the record run. The global-route figure (+0.624 ns in both runs) served as a
screen only.

The change
----------

``eco/netlist_diff.py`` finds 93 changed endpoints, 6 new registers and 1 removed register
(release 1.3: 91). The stage took 99 s at 8 threads.

.. include:: eco_drain_handover_tables.rst

.. image:: ../doc/eco_region.png

The area headroom under the floorplan check's 55% ceiling is small. Release 1.3's layout filled
54.88% of the core, room for about 500 cells of the ECO's mean size (10.65 um2). This layout
fills 54.89% (61,666 cells with the macros, 2,491,961 of 4,540,104 um2), room for about 480.

The floorplan check on the routed layout
----------------------------------------

``flow/check_floorplan.tcl`` stopped on a routed DEF in its loop over routed wires
("Invalid method ... (class dbWire, asked for getShapes)"), since a wire object has no such
method, and CI only runs it on a placement. It now walks each net's shapes with the shape
iterator and counts a via at its top layer. ``make signoff`` runs it on the ECO'd layout again.
On this layout: "25842 passed, 0 failed", utilization 54.89%, 16 chains of 786 to 791. A copy
with the new cell ``eco_bist_1`` moved 3 um west of strip 2's tile buffer, into its hard halo,
fails::

    cell eco_bist_1 lies in the keep-out of g_strip\[2\].u_strip.u_tile_buffer.u_macro
    FAIL 1 cells lie in macro keep-outs
    25841 passed, 1 failed

Power windows
-------------

The first release run of this round (``release_1_3_1a``, stopped) failed ``make power-window``:
the committed window of group 0, 206,925 to 238,925 ns, was no longer the stretch in which
exactly its macros are accessed ("is not the stretch 1, edges 33120 to 38239"). The bench patch
had added processes, and the random frames of ``bist_midframe`` changed in the simulator of
``make power-window`` (the input held 20,844 cycles with release 1.3's bench patch and 20,855
with this one, on the same RTL). In sign-off's simulator the run held the input 20,909 cycles
with both. Built with the sign-off bench's own options and seed and the window probe, that simulator
put group 0's March at edges 33,174 to 38,293, 65 cycles after the committed window. Release
1.3's windows were therefore found in one simulator and applied in the other, and each group's
power in release 1.3 counted 65 cycles before its March and left out its last 65, about 1.3% of
the window.

The bench now prints each group's window as two figures in ``bist_midframe``
(``bist_group0_from_ns`` and so on), from the rise of the group's BIST enables at the probes,
and the power runs name those figures as their window, so each simulator's run measures its
own March phase. ``make power-window`` holds the printed figures to the accessed edges: it
passes on the patched RTL and on the ECO'd netlist, and failed on a copy of the log with one
figure moved by one cycle ("the window 271406.250 to 303400.000 ns is not the stretch 3"). The
power runs give the bench's plusargs, since the design file's ``bist_midframe`` entry now also
runs the hand-over. In sign-off's power run of group 0 the activity was counted from 207,319
to 239,319 ns of the netlist's run.

Fresh layout
------------

``make eco-fresh`` laid the patched RTL out from scratch with ``eco/fresh/flow.patch`` (60% of
Metal3 for the global route), which stays a trial for the next base-layer spin. Sign-off's
``slack``, ``electrical`` and ``clocks`` passed (run ``eco_fresh_1_3_1``): setup +0.216 ns at
slow, hold +0.049 ns, 61,413 placed standard cells. Release 1.3's fresh layout read +0.386 ns,
so the fresh figure moves by 0.17 ns with a small change of the RTL.

Not run, open
-------------

- The bench's runs now take about 48 s together in the sign-off's simulator, over its guidance
  of 40 s: the hand-over run needs a whole frame and two BIST commands (about 8.4 s).
- The fresh layout was timed only.
