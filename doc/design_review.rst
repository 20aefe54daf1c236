Design review
=============

The plan has been read against the requirements twelve times, twice before design work and
then for each release. Each finding below has a failing case that was worked through the plan.
The plan was then fixed, and each row names the test, run or check that covers its fix, or
says that none does. The results of the rows up to release 1.3 are listed after the tables,
and later rows name their runs in the table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_cfg_n`` resets the flop that enables the ``clk_cfg`` gate. Held at 0, ``clk_cfg``
       stops and the cfg reset synchronizer never releases. Held at 1, ``cfg_clk`` runs at
       140 MHz.
     - high
     - The enable flop is held at 0 only while both synchronized resets are asserted, and
       both synchronizers run on ``clk_core``.
     - bench ``test=cfg_reset``, ``test=both_resets``; four-state reset simulation
   * - R2
     - A BIST started mid-frame accesses the macros next to a BIST enable change, overwrites
       halves in use and drops beats. Afterwards all-ones state words restore index 63.
     - high
     - BIST waits for the end of the frame and for every strip to drain, the input is held
       during it, and its end raises a statistics restart for the next frame.
     - bench ``test=bist_midframe``
   * - R3
     - A clear written while frames run back to back is overwritten by the pending save of
       tile 31, and a 256-cycle memory clear exceeds the frame's slack.
     - high
     - A per-strip position mask, set at band 0 of the next frame in tile order, makes the
       next restore of each position load the initial states. No memory write, no stall.
     - bench ``test=clear_midframe``; ``FIGURE frame_cycles`` of ``test=workload``
   * - R4
     - A frame that ends after line 40 leaves band 2 unfinished in half 0, so the input
       stalls for good.
     - high
     - Short lines are completed with zeros, extra beats dropped, and a cut frame is
       completed with empty tiles.
     - bench ``test=malformed``, model case ``malformed``
   * - R5
     - A core reset while strip 2 is mid-tile joins two tiles at the receiver.
     - medium
     - A core reset abandons tiles in flight, and the receiver shares ``rst_core_n``
       (integration notes).
     - bench ``test=core_reset``
   * - R6
     - The flush drops a final 0xFF and leaves no word to carry the end-of-tile flag.
     - medium
     - The packer holds the last complete word until the flush decides, flags the word with
       the last kept byte and pads with 0xFF.
     - model case ``flush_ff`` in bench ``test=vectors``
   * - R7
     - Pair positions read as origins put the fourth tile buffer past the core.
     - medium
     - The floorplan gives lower-left origins and finds every macro by query.
     - ``make check-floorplan``; sign-off ``macros``
   * - R8
     - The VSS trunk covers the south memories' ``VDDARRAY`` pins.
     - medium
     - The VSS trunk leaves room for a VDD Metal5 tie, and the grid script counts connected
       macro supply pins.
     - grid script count; sign-off ``macros`` and ``grid``
   * - R9
     - IR sign-off named the throughput run, whose power is below the dense run's.
     - medium
     - The dense run is the power workload, with the bar at 1.6% of it.
     - sign-off ``ir`` with ``test=dense``
   * - R10
     - SRAM input hold of 0.9 to 1.0 ns was missing from the budgets.
     - medium
     - Macro clock pins are tapped early, and delay cells cover the rest.
     - sign-off ``slack`` hold at both corners in every mode

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of one domain alone clears its flops between clock edges, while the other
       domain, which has no synchronizer, samples them. The same holds for
       ``s_axis_tready`` seen by the link receiver.
     - high
     - Both reset synchronizers assert and release on a ``clk_core`` edge, so every flop
       of a domain clears just after one edge.
     - bench ``test=core_reset``, ``test=cfg_reset``; sign-off ``crossings``
   * - S2
     - Software cannot tell whether a clear written near a start of frame applied to that
       frame or the next.
     - medium
     - ``CLEAR_FRAME`` gives the frame from which the statistics last restarted, and
       ``STATUS.CLEAR_PENDING`` shows a clear not yet applied.
     - bench ``test=clear_midframe``, ``test=registers``
   * - S3
     - A lost ``tlast`` on line 511 followed by ``tuser`` drops the new frame's first line,
       and beats after a core reset without ``tuser`` can be coded as band 0.
     - medium
     - ``tuser`` always starts a frame, and beats outside a frame are dropped with one
       error per run.
     - bench ``test=malformed``, model case ``malformed``
   * - S4
     - A BIST start never finds a frame boundary with all halves free while frames run
       back to back.
     - high
     - A pending BIST holds ``s_axis_tready`` low from the end of the current frame until
       the BIST ends.
     - bench ``test=bist_midframe``
   * - S5
     - A core reset during BIST leaves "not busy, no failures" for macros never tested.
     - medium
     - A core reset cancels any BIST, pending or running. ``BIST_DONE`` is cleared by a
       start and by a core reset and set only when all 16 macros have completed.
     - bench ``test=registers``, ``test=core_reset``

Power and area recovery
-----------------------

Release 1.1 puts rarely loaded registers behind clock gates, clocks the SRAMs from the column
taps without delay cells and keeps each gate's flops together in the scan chains. The draft
of that work was reviewed before it started (P1 to P5), and the changed plan again once it
was written (Q1 to Q8), each time by a reviewer with no part in it and only the requirements
and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A read data register gated by the functional read stays shut for every March C- read,
       because the functional enables are masked while the BIST runs. Every strip compares
       stale words and ``BIST_RESULT`` reads 0xFFFF.
     - high
     - A read data register is clocked in the cycle after a read at the macro pins,
       functional or BIST.
     - bench ``test=bist_midframe``, ``test=bist_fault`` on the RTL and both netlists
   * - P2
     - The power groups of the first count added to 104.7 mW against a total of 91.1 mW,
       since switching power is a component, not a group. Hold and repair cells cannot save
       power, and the idle flops first named could not reach the 80 mW aim.
     - medium
     - The baseline gives each group with internal, switching and leakage columns, names the
       write bus stages, and states what the gateable flops can supply before any change.
     - ``runs/power_baseline.rst``
   * - P3
     - The bench reads ``STALL_COUNT`` only after a reset, so a gate that loses the last cycle
       of each stall passes every bench run and every equivalence check.
     - high
     - An own check runs every bench run with the RTL of release 1.0.1 beside the new one and
       compares the outputs and every readable register in every cycle.
     - ``make check-lockstep``, seen to fail on that gate
   * - P4
     - ``cfg_clk`` stops while both resets are asserted and first rises at the fourth
       ``clk_core`` edge after the release, so a fabric reset released with them is never
       seen by the fabric.
     - medium
     - The interface and the integration notes give the waveform, the stop, the first edge
       and what the fabric reset must do.
     - ``doc/interface.rst`` (Register clock), read against ``rtl/clock_reset.sv`` and a
       simulation of the release
   * - P5
     - The hold cell baseline came from an older layout and counted the trunk's delay cells.
     - low
     - The baseline is counted on the release 1.0.1 layout by master and endpoint class,
       with the trunk's delay cells as clock cells.
     - ``runs/hold_baseline_tables.rst``
   * - Q1
     - A chain link between two gated branches needs a hold cell, and the plan names no hold
       repair in scan shift.
     - medium
     - None needed. The flops' scan data hold check does not depend on ``scan_en``, so the
       repair in ``func`` times and repairs every chain link. The plan says so.
     - sign-off ``slack`` in ``shift`` at both corners; ``make check-scan``
   * - Q2
     - The hold of the read data registers against the larger SRAM lead is not budgeted.
     - medium
     - The plan gives the read path's setup and hold slack on the routed layout.
     - ``make hold-report``; sign-off ``slack``
   * - Q3
     - The plan gave two SRAM input hold figures and two leads, one of them from release
       1.0.1.
     - medium
     - One set of figures from the routed layout and the macros' Liberty, by pin group.
     - ``make hold-report``: 7 hold cells left on SRAM inputs
   * - Q4
     - The setup slack of the paths into the SRAMs was carried over from release 1.0.1 and
       named only the write paths.
     - low
     - The plan gives the functional, BIST and read path slacks of release 1.1.
     - ``make hold-report``; sign-off ``slack``
   * - Q5
     - Metal3's capacity for the global route was raised for the whole die to clear one
       gcell.
     - low
     - Kept, because the layout routes with no overflow and no router marker at 55%.
     - route stage; sign-off ``routing`` and ``drc``
   * - Q6
     - Scan capture is not a timed mode, ``scan_en`` is timed in no mode, and the timing model
       covers ``func`` only.
     - low
     - None in this release. The modes are those of the requirements, and the gates take
       ``scan_en`` as the 337 gates of release 1.0.1 did. Listed as an open weakness.
     - README, weaknesses
   * - Q7
     - Nothing bounds the latency of a gated branch against the free registers of its tap,
       and the ``clk_cfg`` branch comes 0.8 ns late at slow.
     - low
     - None in this release. Every path between the branches is timed and repaired, and the
       lateness is given in ``doc/floorplan.rst``. Listed as an open weakness.
     - sign-off ``slack`` and ``clocks``
   * - Q8
     - The plan's tables mixed figures of two releases and gave no figure before and after.
     - low
     - Every table of the plan and the floorplan holds release 1.1 figures, and the run record
       compares both releases.
     - ``runs/power_recovery.rst``

Speed grade of 160 MHz
----------------------

Release 1.2 closes the block at ``clk_core`` 6.25 ns on the same function, outline and pins.
Three sets of findings shaped it. F1 to F5 came from a review of the released 1.1 project.
G1 to G5 came from a review of the draft of the grade's work, before it started. C1 to C7
came from a reviewer with only the requirements and the changed plan (grade, capture mode,
the ``clk_cfg`` gate's feed, the chains in bands), after the layout changes were made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The grid's margins were recorded at the dense run only, while the typical frame and
       the BIST March phase draw more (all 16 macros every cycle in March).
     - high
     - The peak is the largest of the dense run, the typical frame and the March phase
       alone, each measured by sign-off's ``power`` and ``ir``; the supply checks run at
       1.25 times that peak.
     - ``make power-runs power-peak check-current-peak check-taps-peak``
   * - F2
     - The models' ``scan_in[15]`` setup arc missed the hand-off tolerance on a 4.3 mm port
       net.
     - medium
     - Chains run in bands that leave and return to the west end, so no scan port net crosses
       the block.
     - ``make check-handoff-timing`` at every corner
   * - F3
     - Scan capture was not timed, and ``scan_en`` was timed in no mode.
     - medium
     - A ``capture`` mode in sign-off with its own SDC and crossing entry; the resets held
       by case analysis (specification, Modes) until release 1.4 timed them through the bypass.
     - sign-off ``slack``, ``constrained`` and ``crossings`` in ``capture``
   * - F4
     - Nothing bounded a gated branch's latency, and ``clk_cfg`` came 0.8 ns late at slow.
     - medium
     - The ``clk_cfg`` gate hangs from a feed of its own; the plan bounds every branch and the
       clock report gives each one against the bound.
     - ``final_clock_tree.rpt`` of ``make finish``
   * - F5
     - The review's results said that sign-off ``ir`` was open at 91.1 mW, and R9 took the
       throughput run to draw less than the dense run.
     - low
     - R9 is answered again below with the three workloads of this release.
     - ``make power-runs``
   * - G1
     - The grade never reached the bench: a period in the SDCs alone leaves the bench, the
       power runs and the checks at 7.142 ns.
     - high
     - ``design.json``'s ``period_ns`` and ``target_ns`` follow ``constraints/grade.sdc``.
     - sign-off ``power`` (within 1% of the SDC's period) and ``record``
   * - G2
     - The memory BIST is the peak load, which an average over the whole BIST run hides.
     - high
     - As F1, with a window of the March phase alone.
     - as F1
   * - G3
     - Only the ``clk_cfg`` gate takes ``test_mode``; the other gates open on their functional
       enables in capture, and ``test_mode`` opens the reset bypass.
     - medium
     - The plan states both, and capture has a crossing entry of its own.
     - sign-off ``crossings`` and ``slack`` in ``capture``
   * - G4
     - Capture hold of ``scan_en`` would go unrepaired, since every repair read ``func`` alone.
     - high
     - The repairs after the tree load ``capture`` as a second mode.
     - sign-off ``slack`` hold in ``capture``; ``make hold-report``
   * - G5
     - A baseline that times removal as if it moved with the period.
     - low
     - The baseline lists recovery with the reset tree's delay, and removal beside hold.
     - ``runs/speed_grade_baseline.rst``
   * - C1
     - Every slack in the plan came from 7.142 ns; the worst path must gain 0.33 ns at
       6.25 ns, and the coder loop had no stated budget there.
     - high
     - The flow was rebuilt at 6.25 ns before the grade was adopted. The plan gives the
       measured slack by class.
     - ``runs/speed_grade.rst``; sign-off ``slack``
   * - C2
     - A cfg reset asserts on a ``clk_core`` edge that is not a ``clk_cfg`` edge, so the
       AXI4-Lite ready and valid outputs fall between ``cfg_clk`` edges, and the clear-to-output
       paths are not timed.
     - medium
     - None in the block. The fabric and the output receiver enter reset with the block's
       pins (``integration.rst``), so no change between edges at assertion is captured. The
       clear-to-output arcs stay untimed, as in release 1.1.
     - bench ``test=cfg_reset``, ``test=core_reset``; listed as a weakness
   * - C3
     - Two gated branches of one tap can differ by twice the bound.
     - medium
     - The bound is halved to 0.125 ns at slow and 0.06 ns at fast around the tap's free
       registers, so that two branches differ by at most 4% of the period.
     - ``final_clock_tree.rpt``
   * - C4
     - Figures of the plan still followed 7.142 ns (route gate, SRAM budgets, pin currents).
     - medium
     - The flow's route gate is a share of the SDC's period; the figures were measured again
       at 6.25 ns.
     - ``runs/speed_grade.rst``
   * - C5
     - Shift and capture drive the SRAM enables with scan data, so macro contents and read
       data are unknown in capture.
     - medium
     - None in this release. The macros must be treated as blocked for pattern generation
       (integration notes, Test). Release 1.4 blocks their enables in test mode (M5).
     - listed as a weakness
   * - C6
     - Capture never exercises the clears, and leaving test mode with both synchronizers at
       1 starts ``func`` with scan data in every flop.
     - low
     - Both resets must be asserted while ``test_mode`` falls (integration notes, Test).
       A production reset test is left to the chip.
     - listed as a weakness
   * - C7
     - The rule that keeps a gate's flops together and the rule that puts ``clk_cfg`` flops
       first seemed to conflict, and the links between taps were not counted.
     - low
     - All 56 ``clk_cfg`` flops sit behind one gate, so they stay in one chain and lead it,
       with the only lockup latch. The hold cells of links between taps are counted in the
       hold report.
     - ``make check-scan``, ``make hold-report``

Memory BIST in groups
---------------------

Release 1.3 runs the memory BIST in four groups of mirrored strip pairs, as a functional ECO
on the routed layout of release 1.2. E1 to E5 came from a review of the job's draft, against
the BIST RTL, the locked bench's BIST runs, the power and lockstep checks and sign-off's rules
for ``frozen``, ``equiv`` and goals. V1 to V9 came from a reviewer with only the requirements
and the changed plan (its Memory BIST section).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``bist_fault`` runs three BIST commands under a 40,000-cycle watchdog, which three or
       four groups cannot meet, so the locked bench rules out every grouping that meets the
       power target.
     - high
     - The ECO's bench is the locked bench with ``eco/tb_bist_groups.patch`` (tag v1.3.1), which raises only
       the watchdogs and waits that the longer BIST needs, each derived from the command
       length, and adds the ``bist_schedule`` run. No expected value, tolerance or stimulus of
       another run changes.
     - sign-off ``bench`` and ``gatesim`` under the ECO's configuration; the patch's changes in
       ``runs/eco_bist_groups.rst``
   * - E2
     - The power runs could not see a group's peak: the window check took the stretch in
       which all 16 macros are accessed, and a group at one end can load one pin more than the
       whole frame does.
     - high
     - Each group's March stretch is found on the patched RTL and on the ECO'd netlist, each
       group has a power run of its own, and the current density and supply pin checks run on
       every run at 1.25 times its power.
     - ``make power-window``, ``make power-runs power-peak``
   * - E3
     - A lockstep on shared inputs cannot pass once the BIST lasts longer: the bench holds the
       input, the reference takes beats that the bench never counts, and ``STALL_COUNT``
       differs.
     - high
     - Identity in every cycle until the first BIST start; after it each strip's words in
       order, the registers at each rise of ``BIST_DONE``, and each command exactly 15,393
       cycles longer, against release 1.2's RTL.
     - ``make check-lockstep`` of tag v1.3.1, seen to fail with the offset set to 15,394
   * - E4
     - A ``cells_added`` goal bounded by the netlist difference fails, since repair and hold
       buffers, fill put back and tree buffers count too.
     - medium
     - The change table counts every added instance by class, and the goal takes its total.
       Sign-off's ``frozen`` takes fill for no placement change and fails on an ``except`` name
       that matches none, so ``except`` names the removed cells other than fill, and the fill
       taken out is listed in the change table.
     - sign-off ``frozen`` and ``goals`` under the ECO's configuration
   * - E5
     - CI cannot run a check on the ECO'd netlist, which exists only after the routed flow.
     - medium
     - CI runs the schedule run on the patched RTL and its synthesis; ``make signoff`` runs it
       on the ECO'd final netlist as well.
     - ``make ci``; the release run
   * - V1
     - A dense last band (12 decisions per count) lengthens the drain by up to 12,310 cycles,
       so the hold passes 32,800 cycles with the 20,525-cycle BIST, where all engines at once
       stayed within it.
     - high
     - The bound is stated with its condition: the last tiles within 0.8 decisions per count
       of the throughput target and the output ready. The dense case is given as a limit of
       the grouped BIST (``plan.rst``, ``interface.rst``). No design change: two groups of
       four would draw about 70 mW, over the typical frame.
     - ``bist_midframe`` and ``bist_schedule`` measure the hold; listed in the README
   * - V2
     - A BIST start written while a BIST runs has no stated outcome.
     - medium
     - ``interface.rst`` gives it, unchanged from release 1.2: the start is held and taken
       when the BIST ends, and a second BIST follows.
     - bench ``test=registers`` (a start during a running BIST)
   * - V3
     - ``BUSY`` after a core reset in mid-BIST is not defined.
     - medium
     - ``interface.rst`` defines it: every core-domain bit reads its reset value in reset,
       and ``BUSY``, ``BIST_PENDING`` read 0; the command is cancelled.
     - bench ``test=registers`` (core reset during a running BIST), ``bist_schedule``
       (core reset between two groups)
   * - V4
     - A core reset in the March phase clears an engine's access and enable in one cycle,
       inside the two-cycle guard around an enable change.
     - medium
     - None in this release: the behaviour is that of release 1.2, the contents are then
       unused, since every statistics mask bit is set and the tile buffer is written before
       it is read.
     - bench ``test=registers`` and ``bist_schedule`` with a frame after the reset
   * - V5
     - A cfg reset alone during the BIST, or across its end, could lose ``BIST_DONE``.
     - medium
     - None needed: the core holds done and the fail bits as levels, and the registers show
       them after the cfg reset (``interface.rst``); unchanged from release 1.2.
     - bench ``test=cfg_reset``
   * - V6
     - The ECO's new registers and long start nets are not planned: scan, clock, reset,
       buffering and proof.
     - medium
     - The ECO stage makes the new registers scan flops in the nearest chain, on the nearest
       leaf of their clock and reset with room, and buffers the changed nets. The group
       registers are not gated: they change in every BIST group.
     - ``make check-scan``, sign-off ``equiv``, ``rtl``, ``slack``, ``clocks`` and
       ``routing``; ``runs/eco_bist_groups.rst``
   * - V7
     - The grouping's power argument uses total power, while the centre group loads the
       mid-block drop about 1.5 times as much.
     - medium
     - Each group's power, drop, current density and pin currents are measured in a run of
       its own; the argument in ``plan.rst`` names the run it rests on.
     - ``make power-runs power-peak``
   * - V8
     - The engine's 5,130 cycles were not derived.
     - low
     - ``plan.rst`` lists them: 1, 2, 2, 5,120, 3 and 2.
     - ``bist_schedule`` measures 5,130 and 5,131
   * - V9
     - The power paragraph named the wrong run for the split per strip.
     - low
     - Reworded to the BIST run of ``power_1_2``.
     - none

BIST drain and hand-over
------------------------

Release 1.3.1 changes the drain test of the BIST sequencer, as a second round of the same ECO
on the routed layout of release 1.2. K1 to K5 came from a review of the job's draft, against
the sequencer and distributor RTL, the bench's BIST runs, the lockstep, the floorplan check and
the ECO's recorded figures. W1 to W9 came from a reviewer with only the requirements and the
changed plan (its Memory BIST section).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A start held during a BIST is taken in the cycle after ``BIST_DONE``. The ready is high
       in the cycle after that, a frame's first beat is taken there, and ``input_stopped``,
       sampled a cycle earlier, still reads 1, so the BIST starts while the frame streams
       in. No run offered a beat in that cycle.
     - high
     - The drain test is ``input_stopped`` AND ``hold_stop``, so the released cycle cannot
       pass it (``eco/rtl_drain_handover.patch``, tag v1.3.1). The distributor asserts that a drained
       input has taken no beat in that cycle or the one before and holds nothing. Erratum of
       ``v1.2`` and ``v1.3`` in the README and ``integration.rst``.
     - ``bist_handover`` fails on release 1.2's and release 1.3's RTL (6 of 32,768 beats taken
       when a BIST enable rose) and passes on the patched RTL; the mutant
       ``drain_held_across_release`` fails it and fires the assertion
   * - K2
     - Registering the whole drain test would move every BIST start and the rise of
       ``BIST_BUSY`` by a cycle, so the lockstep, which holds the designs identical up to the
       first BIST start, would fail.
     - high
     - The idle flags enter only through ``input_stopped``, already a register, and
       ``hold_stop`` is a register beside the ready. Every start keeps release 1.2's cycle
       except one taken in the cycle after ``BIST_DONE``, which comes two cycles later; the
       plan states it with all that it touches.
     - ``make check-lockstep`` passes (``bist_handover`` left out, as release 1.2 fails it)
       and fails with the offset at 15,394; ``bist_schedule`` expects the held command four
       cycles after ``BIST_DONE`` and fails at two
   * - K3
     - A ``cells_added`` bound taken from the change table's total (with about 2,000 fill
       cells) would allow 2,000 more cells than sign-off counts.
     - medium
     - The goal is the table's added cells other than fill, which sign-off counts.
     - sign-off ``frozen`` and ``goals``: ``cells_added`` 673, bound 673
   * - K4
     - The floorplan check's bad input could not fail: the macros' pin channels are partial
       blockages where cells may stand, and the check tests the hard halos only. The ECO's
       area headroom under the check's 55% ceiling was not stated.
     - medium
     - The bad input moves a new cell into a macro halo. The headroom is stated: 54.88% on
       release 1.3's layout, room for about 500 cells of the ECO's mean size.
     - ``make check-floorplan`` on the routed ECO'd DEF; the bad input fails with
       "FAIL 1 cells lie in macro keep-outs"
   * - K5
     - A global-route figure cannot decide an attempt: release 1.3 read +0.62 ns there against
       -0.914 ns at sign-off, and +0.142 ns after its routed rounds against +0.077 ns.
     - high
     - Each attempt is judged by sign-off's ``slack`` on the routed ECO'd layout. The stage's
       routed rounds go on until its own slack reaches +0.165 ns, the target plus the 65 ps
       of recorded optimism.
     - ``eco_r1`` (stage +0.115, sign-off +0.098 ns) and ``eco_r2`` (stage +0.195, sign-off
       +0.232 ns)
   * - W1
     - The plan did not say from which cycle the sequencer tests the drain, nor that
       ``hold_stop`` is the register that holds the ready low. Read as the hold alone, a frame
       taken in the released cycle passes the test one cycle later.
     - high
     - The plan defines both: the start is taken in one cycle and the drain tested from the
       next, and the ready is low in every cycle in which ``hold_stop`` is 1.
     - ``bist_handover`` and the distributor's assertion
   * - W2
     - A commit still on its way to a strip seemed not to be covered by the drain test, so a
       BIST could start before band 31 reaches the strips.
     - high
     - No design change: a half stops being free in the cycle its commit is issued, and only
       the strip's release gives it back. The plan now says so.
     - ``bist_midframe``; the start-time assertion that every strip is idle
   * - W3
     - A sender that cuts every frame with ``tuser`` keeps a pending BIST from starting.
     - medium
     - Fixed in release 1.4. While a start is pending, from the cycle after the sequencer
       takes it until ``BIST_DONE``, a cut ends the frame for the hold. The cutting beat is
       taken and held, the cut frame is closed by the rules of malformed input and the BIST
       runs. In the cycle after ``BIST_DONE`` the beat is written as the first beat of a new
       frame (specification, Memory BIST, and interface, Requests that meet). See M1.
     - bench ``bist_cut_frames`` (after ``malformed``), which fails on the RTL without the
       rule; the distributor's assertions ``drained_input_is_empty`` and
       ``held_beat_waits``; mutant ``cut_beat_dropped_at_hold``
   * - W4
     - A start whose request reaches the core in the cycle after ``BIST_DONE`` also moves,
       and a start after a core reset seemed to.
     - medium
     - Release 1.4 keeps release 1.3.1's cycles, and the interface now states them. The core
       takes a start in the cycle that begins at the ``clk_cfg`` edge that accepts it. One
       accepted at the edge that sets ``BIST_DONE``, with none held, is taken in that cycle
       like a held start. One accepted during a core reset, or at the edge at which the core
       leaves it, is taken in the core's first cycle out of reset. Either way the first start
       pulse comes four cycles after the take with no beat offered (interface, Memory BIST
       and Requests that meet).
     - bench ``bist_after_done`` (after ``core_reset``) and ``bist_after_resets`` (after
       ``both_resets``); mutants ``start_after_done_taken_late`` and
       ``start_after_core_reset_held_back``; ``make check-lockstep`` against release 1.3.1,
       in lockstep throughout both runs (commit ab0b35e)
   * - W5
     - The registers' outcomes around a held command and resets are not all given in the
       plan, and a held start leaves the first command's ``BIST_DONE`` set for one cycle.
     - medium
     - Release 1.4 adds the read-only register ``BIST_PREVIOUS`` at 0x020. Every start taken
       from idle copies ``BIST_DONE`` and ``BIST_RESULT`` into it in the cycle that clears
       them, a merged start copies nothing, and a core reset clears it. The first command of a
       held pair is read from ``BIST_PREVIOUS`` and the second from ``BIST_RESULT``. The
       interface gives the outcomes of a held command and of a start after each reset
       (Registers, Requests that meet).
     - bench ``bist_held_results`` (after ``registers``), which fails on release 1.3.1's RTL
       and allows one ``STATUS`` read of the first ``BIST_DONE`` at most, and
       ``bist_after_resets``; the sequencer's assertions ``previous_copied_at_idle_take`` and
       ``previous_held_otherwise``; mutant ``previous_copied_at_merged_start``
   * - W6
     - The four-cycle hand-over holds only with no beat offered, and its reference event was
       unclear.
     - medium
     - The plan gives it from the cycle in which ``BIST_DONE`` is first 1, and the cases
       of a beat without ``tuser`` and of a frame.
     - ``bist_schedule`` (no beat) and ``bist_handover`` (a frame)
   * - W7
     - Two slow last bands make the drain about 23,600 cycles, not 12,310.
     - medium
     - The plan's figure is corrected. No design change, as for V1.
     - none
   * - W8
     - The plan's sentence on what the lockstep compares was ambiguous.
     - medium
     - Reworded: each command's length against release 1.2's plus 15,393 cycles.
     - ``make check-lockstep``
   * - W9
     - A core reset drops a BIST enable and its access at one edge, against the rule of two
       quiet cycles.
     - low
     - The plan excepts a core reset, after which the macros' contents are undefined.
     - none

Review of the base-layer spin (release 1.4)
-------------------------------------------

Release 1.4 lays the block out again from RTL, with the released BIST ECO in the RTL and the
bench. The spin also fixes W3, W4 and W5 above, blocks the SRAM enables in test mode, times
both resets through the test bypass in capture with reset tests in the scan simulation, and
places spare cells for later metal-only changes. The plan for this work was read against the
requirements, and M1 to M5 are the cases that the reading found. Each was worked through the
plan on paper, and none was simulated in the review itself. Each was answered in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A pending BIST cannot stop the input ahead of a cutting beat. Every port is registered
       and the ready is decided a cycle ahead, so the distributor sees a cut only on a beat
       that it has already taken. The next beat then lands in the skid buffer, the drain test
       (head and skid buffer empty) never passes, and the BIST waits for the new frame, which
       is W3 again. Holding the ready low to inspect each beat would halve the input rate
       while a start is pending.
     - high
     - The cutting beat is taken and held at the head, and the ready falls in the next cycle.
       The drain test and the distributor's assertion ``drained_input_is_empty`` allow exactly
       that held beat and nothing else. The beat is written in the cycle after ``BIST_DONE``
       as the first beat of the new frame, and up to the cut the input keeps one beat per
       cycle (specification, Memory BIST).
     - bench ``bist_cut_frames`` (after ``malformed``), which fails on the RTL without the
       rule; the assertions ``drained_input_is_empty`` and ``held_beat_waits``; mutant
       ``cut_beat_dropped_at_hold``; ``make check-lockstep`` against release 1.3.1, every
       port equal up to the cut (commit ab0b35e)
   * - M2
     - Hundreds of spare cells do not fit. The ECO'd layout of release 1.3.1 fills 54.89% of
       the core, about 5,100 um2 under the floorplan check's 55% ceiling, and a group with one
       cell of each kind takes about 180 um2. The 300 um distance rule needs only a few tens
       of groups.
     - high
     - The groups are as many as the distance rule needs, and their area is checked against
       the spin's own placed headroom, not release 1.3.1's. Count, area and utilization are
       given with and without the spares. Every area figure is read from the placed and
       repaired layout, with tie cells shared, and none is computed from the cell list.
     - ``make check-floorplan``, whose spare section holds every placed cell within 300 um
       of a complete group, counts the spares under the 55% ceiling and prints the groups,
       their area and the utilization without them, and fails on a copy without group 0
       (``make check-floorplan-spares-bad``, commit 9af570e); tie cells shared in placement
       (commit 351c305). On the release layout (final.def 59efe18c): 31 groups, 7,030.8 um2,
       54.81% of the core with them and 54.66% without, every cell within 297.1 um of a group;
       the bad-input target fails with 476 cells (``runs/spin_1_4.rst``)
   * - M3
     - Spare flops kept out of the chains would fail the scan checks, which hold every scan
       flop in a chain and on ``scan_en``, and a spare flop used later would be a functional
       flop outside full scan. ``dont_touch`` on a spare flop stops the clock tree builder
       from connecting it.
     - high
     - The spare flop is the netlist's scan flop. It is placed before scan stitching, joins
       a chain with its data input tied off and is clocked from a ``clk_core`` leaf. Only
       the spare gates and their tie cells are ``dont_touch``. After each repair step every
       spare is checked for its master, place and ties.
     - the flow's spare check after each repair in placement, the clock stage and the routed
       ECO stage (commit 9aa5bec); ``make check-floorplan``, whose scan section holds every
       scan flop on ``scan_en`` and whose spare section holds each spare flop's clock, scan
       enable and scan data connected and every other spare input tied in its group (commit
       9af570e); ``make check-scan``, which puts flops with a tied-off clear in no reset
       domain. Both pass on the release layout: the floorplan check with 12,653 scan flops in 16
       chains of 790 to 791, and ``make check-scan`` on its final netlist
   * - M4
     - A reset check that pulses a reset pin and then takes a capture edge fails on a correct
       design. In capture ``test_mode`` holds the ``clk_cfg`` gate open, so one capture edge
       clocks both domains and loads the other domain's flops from their functional inputs.
     - medium
     - The scan simulation loads every chain, stops the clock, pulses one pin low for a tester
       period and shifts the chains out, so the reset is the only event. Exactly the flops of
       that pin's domain must come out cleared, and every other flop must keep its bit
       (specification, Scan).
     - ``make check-scan``, a reset test for each pin, which fails on netlists whose bypass
       select is tied to 0 (commit 150aeea)
   * - M5
     - Blocking the SRAM enables on ``scan_en`` leaves capture open. The last shift edge can
       set a strip's ``bist_en`` scan flop with a BIST access in the next cycle, against the
       rule of two quiet cycles that the bench's SRAM probe checks, and a read issued at the
       capture edge is never observed.
     - high
     - The SRAM wrappers block every chip select, write enable, BIST enable and BIST access at
       the macro pins on ``test_mode``, which is static through shift and capture. The
       specification states what scan then cannot observe (the macros' inputs and the read
       path), what the memory BIST covers of it, and that the functional address, data and
       enable pins are left to a functional test (specification, Scan).
     - the wrappers' assertions ``no_macro_enable_in_test_mode``, which the test-mode pulse of
       bench ``registers`` exercises; mutant ``state_memory_bist_enable_unblocked``, caught
       in ``registers+bist_held_results``; ``make check-scan``, which counts every macro
       enable in each shift and capture cycle and fails with 204,221 on the placed netlist
       without the block (commit 150aeea)

Review of the changed plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed plan and the interface of release 1.4 were read once more against the requirements
alone, with no other file and no simulation, and N1 to N9 are that reading's findings. Each
is answered from the RTL, the bench, the constraints and the flow as they stand. None is a
fault of the design, so the RTL is unchanged. Where the design already did the right thing the
plan or the interface now says so, and N2, which no run covered, has a bench run of its own. The
runs below were made on the RTL of commit 9cf1a24 at ``THREADS=2``, and the mutants on scratch
copies of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - answer and fix
     - covered by
   * - N1
     - With a start pending, a beat after the cutting beat, or the next frame's ``tuser`` after
       line 511, is offered with ``tvalid`` held high. If the ready's next state did not see the
       pins, that beat would land in the skid buffer, the drain test would never pass and the
       input would hang, or every next frame would be taken before the BIST.
     - high
     - No fault. The distributor follows the frame at the pins with its own frame flag and line
       count, and the ready's next state takes ``tvalid``, ``tuser`` and ``tlast`` at the pins,
       so the ready is 0 in the cycle after a cutting beat and after the last beat of line 511
       (the finding's first option). The path from the pins to the ready flop is constrained by
       ``func``'s 2.9 ns input delay on ``s_axis_*`` and timed with every other input path.
       The specification (Memory BIST) and the interface (Sensor stream) now state it.
     - ``bist_cut_frames`` (after ``malformed``), with ``tvalid`` high through the cut, fails on
       a mutant without the cut term in the ready's next state ("beat taken in cycle 47492
       after the cutting beat of cycle 47491"); ``bist_midframe``, whose next frame is offered
       at once after line 511, fails on a mutant with the ready following the registered frame
       flag (watchdog after 100,000 cycles). Both mutants are scratch copies, not kept
   * - N2
     - A start held during a BIST that follows a cut is taken in D, and the kept beat is written
       in D + 1. If the hold for D + 2 were loaded from the frame at the head, the ready would
       stop the new frame after one beat and the held BIST would never start.
     - medium
     - No fault. The kept beat opens its frame at the pins when it is taken, and the beat's own
       hold falls with the sequencer's hold in D. The beat is written in D + 1 and the ready
       stays 1 to the end of that frame or the next cut, whose drain the held BIST follows.
       The specification (Memory BIST) and the interface (Requests that meet) now state it.
     - new bench run ``bist_cut_held`` (after ``cfg_reset``, commit 796b518): 2,048 beats
       taken in cycles 41,476 to 43,523 with ``BIST_DONE`` in 41,475, the held command from
       44,392 to 64,917, pass; mutant ``cut_beat_held_past_done`` fails it ("1 beats taken from
       cycle 41476 to 41476 ... 2048 expected, one a cycle") and passes ``bist_cut_frames``
   * - N3
     - A start written in mid-frame is taken from idle, and a second one written before the
       first start pulse is merged. Software that takes the second for a held command reads an
       older outcome from ``BIST_PREVIOUS`` as the first command's.
     - medium
     - No fault, a gap in the text. The sequencer merges a start that it sees from the cycle
       after the take to the cycle before the first start pulse. From the pulse's cycle, in
       which ``BIST_BUSY`` is set, a start is held. A command count would need new RTL, which
       this release does not take. The interface (Memory BIST) now states the boundary, and
       that software writes the second command only after reading ``BIST_BUSY`` or
       ``BIST_DONE`` at 1, so that it is never merged. Release 1.4.1 takes that RTL as a
       metal-only ECO: ``BIST_COUNT`` counts the takes from idle, so software tells a merged
       pair from a held one by reading it (review of release 1.4.1, T1 and R1 below).
     - ``bist_held_results`` (after ``registers``), a held pair and a merged start;
       assertions ``previous_copied_at_idle_take`` and ``previous_held_otherwise``; mutant
       ``previous_copied_at_merged_start``. The boundary cycle itself is not run
   * - N4
     - The spare flops are all on ``clk_core`` while the registers' slave is on ``clk_cfg``,
       the spare clock gate has its clock and test enable tied, and the plan says that every
       spare input is tied although the flop's clock, scan pins and output are connected.
     - low
     - No change to the spares, which are on ``clk_core`` by design. A metal change can use a
       spare flop in the sequencer, the counters and the registers that the core holds as it
       is, and for the slave as a ``clk_core`` flop that loads only in the cycles that begin at
       a ``clk_cfg`` edge. It cannot move one onto ``clk_cfg``, which would break its chain's
       clock domain and hang it from an unbalanced branch. The scan check follows flops and
       their clears and never looks at a gate's test enable, and the floorplan check counts
       ``scan_en`` at scan flops and requires every input of a spare gate tied in its group,
       so both accept the tied gate. The specification (Spare cells, Scan, Size) now states
       this, the flop's connections, and the spares counted apart (429 cells).
     - ``make check-floorplan`` (spare section, bad input ``make check-floorplan-spares-bad``,
       commit 9af570e) and ``make check-scan``, both read here, not run; on the spin's layout
       they are pending, as in M2 and M3
   * - N5
     - A change of ``test_mode`` while the core runs opens the block on the macro enables at
       once, and an engine that the last shift left in a March phase accesses its macros with
       its BIST enable.
     - low
     - No fault of the design, a missing rule. The interface (Ports) now lets ``test_mode``
       change only under both resets, at least three cycles after their assertion and three
       before their release, since the synchronizers have no reset and hold scan data after a
       shift.
     - none. The scan simulation does not leave test mode, and ``registers`` raises
       ``test_mode`` in a running core only to check the wrappers' assertion. Open
   * - N6
     - A capture can load undefined macro outputs into the read data registers, or leave the
       logic ahead of their gate unobservable.
     - low
     - No fault. The gate's flop registers the read enables after the block, so it loads 0 at
       every capture edge and the logic ahead of it is unobservable like the macros' inputs.
       At the first capture edge the gate follows the bit that the last shift left in that flop,
       so the read data registers are X sources in capture. The specification (Scan) now says
       so, and that patterns shift 0 into these flops or mask the registers.
     - none. ``make check-scan`` does not compare captured bits, and no pattern generation is
       run. Open
   * - N7
     - A kept beat that also has ``tlast`` is a short line and stalls the input in the cycles
       after ``BIST_DONE``, against "one beat per cycle".
     - low
     - No fault. The beat is written in D + 1 as a short line, the beat taken in D + 1 goes to
       the head, the one taken in D + 2 to the skid buffer, and the ready is low from D + 3
       until the 63 zero words are written, as for any short line. No beat is lost. The
       interface (Requests that meet) and the specification (Memory BIST) state the exception.
     - the single-beat short line of ``malformed`` and the assertion ``ready_only_with_room``.
       A kept beat with ``tlast`` is not run
   * - N8
     - The SRAM clock lead and hold, the setup slack into the macros, the slack and size tables
       and the time to close a cut frame are given twice or out of date.
     - low
     - The floorplan bullet, which held release 1.1's clock advance and an older hold, now
       points to Memories. There the clock advance is run ``hold_1_2``'s (commit 6ab2a25, the
       release 1.2 layout), 1.08 to 1.39 ns at slow and 0.44 to 0.58 ns at fast by port, and
       the macros' input hold by pin is the kit's. The "over 3 ns" of release 1.1 is gone.
       The slack table gives release 1.4's clock advance (1.18 to 1.58 ns at slow, 0.50 to
       0.65 ns at fast) and budgets beside release 1.2's; the size table gives the spin's
       cells. A cut in band 0 behind a full band is now estimated at about 1,650 cycles to
       close.
     - run ``hold_1_2``; ``malformed+bist_cut_frames`` measures 1,054 cycles from a cutting
       beat to the first start pulse, 30 empty bands behind two light ones; run ``grade_1_4``
       (hold and speed grade reports on the release run's layout)
   * - N9
     - At a 20 ns input delay the reset release comes long after the capture edge, so the
       removal repair has no stated reason.
     - low
     - Capture gives both reset pins the test inputs' budget, 20 ns at most and 0 ns at least
       against the mean ``clk_core`` arrival. Removal is timed with the 0 ns minimum, against
       clears whose clock arrives later through the tree. The specification (Resets in test
       mode) now states both delays.
     - the flow's reset bypass repair, which adds no delay cell on the current layout: removal
       slack +0.581 ns (``rst_core_n``) and +0.370 ns (``rst_cfg_n``), recovery +23.570 and
       +27.385 ns, in the clock stage of the layout made with the flow of commit f4530d7

The reading found sound the engine and group timing and the start pulse and done flag table,
the start cycles after a take from idle, in D, in D + 1 and D + 2 and after each reset, the hold
lengths with and without a cut and with slow last tiles, the BIST power estimate for groups of
two and three strips, the test-mode block on ``test_mode`` rather than ``scan_en``, the delay
cells on the bypass leg, the generated ``clk_cfg``, the core and die sizes, the sums of the size
tables, the spares' area and the coder's budget at 0.8 decisions per count. It did not judge the
floorplan notes, which it did not read, the setup slack from the last done flag to the next
start pulse, the placed utilization and the headroom under 55% for the spares, the IR drop and
tap currents of each group, the port budgets at 160 MHz, or whether the MQ coder and the
binarization are correct. The spin's runs on its own layout are to cover the layout figures.

Review of the metal-only ECO (release 1.4.1)
--------------------------------------------

Release 1.4.1 adds ``BIST_COUNT`` and ``REVISION`` in the metal layers alone, from release 1.4's
spare cells. Two readings of the draft job against the requirements, the release 1.4 register
slave, sequencer and clock and reset RTL, the interface, the spare cell script and floorplan
check and the earlier ECO records found T1 to T5, and the job was written with their fixes.
The changed plan was then read against the requirements alone, with no other file and no
simulation, and R1 to R5 are that reading's findings. None was simulated in either reading.
Runs are on the patched copy of release 1.4's RTL (``make eco-source``) unless the row says
otherwise, and the layout figures are those of the release record (``runs/release_1_4_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A flag set by the sequencer's merge and cleared at the next take from idle misses the
       register slave's merges (two starts during a BIST or a core reset alone, or one at the
       edge of ``BIST_DONE`` with a held start pending), and the take that absorbs the merge
       clears it.
     - high
     - A count of the takes from idle, which every BIST begins with and no merged start gets,
       read before the writes and after ``BIST_DONE``. No clear falls on a take.
     - ``bist_count_pair`` (the slave's three merges, four held commands in a row with each
       outcome read from ``BIST_PREVIOUS`` after the next take, the count wrapping from 3 to 0)
       and ``bist_count_merges`` (the drain), with mutants ``count_merged_in_slave``,
       ``count_merged_in_drain`` and ``count_saturates_at_three``, each caught; a held pair's
       outcomes read at idle in ``bist_held_results``
   * - T2
     - Incremental routing moves neighbouring nets and clock trunks, and release 1.4's margins
       (gated branch +0.052 ns, hold +0.060 ns, harness 9.6 ps) leave no room for a moved trunk.
     - high
     - Every net without a changed pin is held as special wiring in a scratch session, only
       the changed nets are routed, and their wiring is spliced into the DEF, which must equal
       the start in every other net. A goal caps ``nets_rerouted`` at the table's 28.
     - the stage's splice check (60,738 nets held unchanged), sign-off ``frozen`` and the
       ``nets_rerouted`` goal, the clock and harness checks of the release run
   * - T3
     - Writes reach the core only in cycles that begin at a ``clk_cfg`` edge, one in four
       cycles at most, so a sweep over every cycle cannot be built, and the pulse's cycle, in
       which a start is held, was listed among the merged ones.
     - medium
     - The drain is lengthened by an open frame and swept at every reachable edge, twice with
       drains one cycle apart, so that both the last merged cycle and the pulse's cycle are
       hit, with a mutant for each side of the boundary.
     - ``bist_count_merges`` (drain 0: last merged cycle hit; drain 1: the pulse's cycle hit and
       held), mutants ``drain_last_cycle_held`` and ``start_pulse_cycle_merged``, each caught
   * - T4
     - The floorplan check requires every spare input tied, so it fails on any used spare, and
       relaxing its distance rule would stop its bad-input target from failing.
     - medium
     - The check reads the used spares from the list made from the change table, holds them to
       their listed nets and the unused ones to the tie rules and their base places, counts a
       group with a used spare as incomplete and reports the coverage left. The bad input
       removes an unused group.
     - ``make eco-check-floorplan`` and ``eco-check-floorplan-spares-bad`` (group 3 removed:
       1,450 cells beyond 300 um, FAIL)
   * - T5
     - A renamed spare listed under ``except`` counts as one cell removed and one added, and a
       configuration that keeps only some tables loses the ``[[allow]]`` entries and decks.
     - medium
     - Every spare keeps its name, ``except`` is empty, and the ECO's configuration keeps every
       table of the block's, changing only its files, ``[frozen]`` and goals.
     - sign-off ``structure`` and ``frozen`` under ``signoff/masthead_enc_eco.toml``
   * - R1
     - With a held start, the count reads one more than before in the cycle in which
       ``BIST_DONE`` is set (D), the end state of a merged pair. A read placed there would take
       the first command's outcome for the only one.
     - high
     - No fault in the design, a gap in the rule. In D the held start is still pending in
       ``CONTROL``, so ``STATUS`` reads ``BIST_PENDING`` at 1. The rule reads the count only
       after one ``STATUS`` read gives ``BIST_DONE`` at 1 with ``BIST_PENDING`` and
       ``BIST_BUSY`` at 0, and the interface and plan now say so.
     - ``bist_count_pair`` reads ``STATUS`` around four hand-overs, in both ``clk_cfg`` phases:
       the one read that falls in D gives 0x10000037 (done and pending); assertions
       ``end_status_final`` and ``end_count_final`` over every run hold ``STATUS`` and the count
       after a read that shows the end, and each fails on a scratch mutant
   * - R2
     - A core reset between the two reads clears the count, so the difference is meaningless.
     - medium
     - The rule holds between two reads with no core reset between them, as the interface and
       plan now state. ``CORE_RESET`` or a difference other than one or two shows a reset.
     - ``bist_count_merges`` and ``bist_count_pair`` read 0 during and after a core reset
       (assertion ``count_cleared_by_core_reset``), mutant ``count_kept_at_core_reset`` caught
   * - R3
     - The plan said that a take from idle clears and copies ``BIST_RESULT``, which now holds the
       count.
     - low
     - The plan now says that the take clears and copies the fail bits and ``BIST_DONE`` only.
     - assertion ``count_advanced_by_take`` in every read of ``BIST_RESULT``
   * - R4
     - The plan counted seven new gates where the table has ten, and still claimed every cell
       within 300 um of a complete group.
     - low
     - Corrected: two flops and ten gates; the coverage left is reported and recorded.
     - ``make eco-check-floorplan``
   * - R5
     - The plan gave no slack for the new paths, the loads added to existing nets or the new
       clears in capture.
     - medium
     - The new paths are timed on sign-off's parasitics in every mode at slow and fast, the
       terms take nets with room under the fanout limit, and the clears come from the core
       reset net whose driver lies nearest.
     - ``make eco-new-paths`` (worst setup +1.640 ns, hold +0.333 ns), sign-off ``slack``,
       ``electrical`` and ``crossings``, ``make check-scan`` with both reset tests

The reading found sound the merge and hold boundary at the first start pulse, the register-port
reset leaving the count, the count's modulo-4 width for two commands, the read data bits of the
other addresses, the absence of a new clock crossing and the spare flops' scan domains. It did
not judge the floorplan, the power or the grid.

Results
-------

Bench runs are those of sign-off's ``bench`` check, which passed all eleven runs on the RTL.
The layout checks come from the whole sign-off run of the final layout (``runs/signoff_full.rst``).

.. list-table::
   :header-rows: 1

   * - #
     - result
   * - R1, S1
     - ``cfg_reset``, ``core_reset`` and ``both_resets`` pass; ``make check-reset-x`` passes
       (no X or Z on any output after reset); sign-off ``crossings`` passes
   * - R2, S4
     - ``bist_midframe`` passes, with the input held 5,485 cycles and ``BIST_RESULT`` 0
   * - R3, S2
     - ``clear_midframe`` passes; ``workload`` gives ``frame_cycles`` 32,768
   * - R4, S3
     - ``malformed`` and the model case ``malformed`` pass, 32 tiles per strip per frame
   * - R5
     - ``core_reset`` passes
   * - R6
     - the model case ``flush_ff`` passes in ``vectors``
   * - R7
     - ``make check-floorplan`` and sign-off ``macros`` pass
   * - R8
     - the grid script connects 48 of 48 macro supply pins; sign-off ``macros`` and ``grid``
       pass
   * - R9, F5
     - sign-off ``power`` and ``ir`` pass on ``test=dense`` (57.6 mW at 160 MHz). The
       throughput run is not below it: the typical frame draws 63.6 mW and the BIST March
       phase 108.3 mW, the peak (run ``power_1_2``)
   * - R10
     - sign-off ``slack`` passes hold at both corners in all three modes
   * - S5
     - ``registers`` passes, with a core reset cancelling a pending BIST and one in mid-run
       (no restart after the release and no ``BIST_DONE``); ``core_reset`` passes
   * - P1
     - ``bist_midframe`` and ``bist_fault`` pass on the gated RTL and on both netlists (release
       run ``release_1_1``); the read gate checker of ``make check-lockstep`` passes
   * - P2
     - ``runs/power_baseline.rst``: groups add up to 91.1 mW (dense) and 94.9 mW (typical
       frame); the gateable registers were estimated at 39.7 mW and gave 38.6 mW
   * - P3
     - ``make check-lockstep`` passes all 12 runs on the gated RTL and fails 9 of 12 on the
       stall counter gated on the stall itself
   * - P4
     - ``doc/interface.rst`` (Register clock) agrees with ``rtl/clock_reset.sv``; a short
       simulation of the clock and reset unit alone showed the first rise at the fourth edge
   * - P5
     - ``runs/hold_baseline_tables.rst`` counts 3,412 hold cells on the release 1.0.1 layout,
       with the nine trunk delay cells apart
   * - Q1
     - sign-off ``slack`` passes ``shift`` hold at all three corners (+0.066 ns at fast);
       ``make check-scan`` shifts all 16 chains of the final netlist
   * - Q2, Q3, Q4
     - ``make hold-report`` on the release 1.1 layout: read path setup 1.73 ns and hold
       1.27 ns, functional input setup 3.41 ns and hold 0.12 ns, BIST input setup 3.53 ns
       and hold 0.20 ns, 7 hold cells on SRAM inputs. At 6.25 ns on the release 1.2
       layout: read path 1.10 and 1.17 ns, inputs 2.44 and 0.14 ns, 9 hold cells on SRAM
       inputs
   * - Q5
     - global route overflow 0 and 0 router markers; sign-off ``routing`` and ``drc`` pass
   * - Q6, Q7
     - closed in release 1.2 as F3 and F4
   * - F1, G2
     - ``make power-runs power-peak``: the BIST March phase is the peak at 108.3 mW; at 1.25
       times it the drop is 0.98% (VDD) and 1.19% (VSS), current density 66.7% of the DC
       limit (``make check-current-peak``) and the most loaded pin 24.6 mA
       (``make check-taps-peak``), all on the grid of release 1.1
   * - F2, C7
     - ``make check-handoff-timing`` passes at every corner, scan arcs within 0.7 ps, every
       arc within 2.8 ps, the harness within 5.7 ps; ``make check-scan`` shifts all 16 chains;
       316 hold cells, 65 on scan links between tree groups (``runs/hold_1_2_tables.rst``)
   * - F3, G3, G4
     - sign-off ``slack`` passes ``capture`` at every corner, ``scan_en`` hold +0.118 ns at
       fast; ``crossings`` and ``constrained`` pass with the capture entry
   * - F4, C3
     - worst gated branch +0.106 ns (slow) and +0.054 ns (fast); ``clk_cfg`` -0.105 and
       -0.037 ns against the ``clk_core`` mean; skew over the block 0.336 ns
   * - G1
     - sign-off ``power`` passes at ``period_ns`` 6.25; the record reads 6.25 ns
   * - G5
     - ``runs/speed_grade_baseline.rst``: core recovery +0.516 ns with a tree of up to
       4.72 ns, removal +0.224 ns at fast
   * - C1, C4
     - ``runs/speed_grade.rst``: setup +0.243 ns at slow, every class above +0.10 ns; the
       route gate is 5% of the SDC's period
   * - C2, C5, C6
     - open, listed in the README
   * - Q8
     - ``runs/power_recovery.rst``

   * - E1
     - sign-off ``bench`` and ``gatesim`` pass under the ECO's configuration with the patched
       bench, ``bist_fault`` and ``bist_midframe`` among the runs; the patch's changes are
       listed in ``runs/eco_bist_groups.rst``
   * - E2, V7
     - each group's window found on the patched RTL and the ECO'd netlist; groups 46.0 to
       46.3 mW against 63.8 mW for the typical frame; worst current density 49.6% (group 2),
       most loaded pin 14.46 mA (typical frame)
   * - E3
     - ``make check-lockstep`` passes 12 of 12 runs against release 1.2's RTL, each command
       15,393 cycles longer; it fails 3 of 12 with the offset set to 15,394
   * - E4
     - sign-off ``frozen`` passes: ``cells_added`` 672, ``cells_removed`` 353,
       ``cells_moved`` 0; ``goals`` passes
   * - E5
     - ``make ci`` runs the schedule run on the patched RTL and its synthesis; the release run
       runs it on the ECO'd netlist
   * - V1
     - the input was held 20,909 cycles in ``bist_midframe``; a dense last band is not run
   * - V2, V3, V5
     - the schedule run passes with a start written during a BIST, a cfg reset during a group
       and a core reset between groups, on the patched RTL and both netlists
   * - V4
     - ``registers`` and ``bist_schedule`` pass with frames after the resets
   * - V6
     - ``make check-scan`` shifts 16 chains of 787 to 790 on the ECO'd netlist; sign-off
       ``equiv``, ``rtl``, ``clocks`` and ``routing`` pass; setup +0.077 ns, listed open
   * - V8
     - the schedule run measures 5,130 cycles an engine and 5,131 a group
