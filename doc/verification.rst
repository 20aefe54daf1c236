Verification notes
==================

Masthead-ENC is verified by one self-checking testbench (``tb/masthead_enc_tb.sv``) and a
bit-exact Python model (``model/masthead_enc.py``). The bench holds its own SystemVerilog
reference of the encoder, checks every output word and register read against it, and ends
each run with ``BENCH PASS`` or ``BENCH FAIL``. The Python model is written from the
specification apart from the bench and generates the vector cases of ``tests/cases``, which
the ``vectors`` run compares word by word. Sign-off runs every bench run on the RTL and on
both netlists (synthesized and final), and measures coverage and mutants with them.

Runs
----

The design file lists twelve simulations. Ten of them chain a second run after the first
(``+then=NAME``), so the bench has 22 runs in all. A chained run begins with a core reset and
does not depend on the run before it.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``workload``
     - two back-to-back frames with tiles up to 0.8 decisions per count; prints the frame
       time (``FIGURE frame_cycles``) and the power workload's activity
   * - ``dense``
     - dense frames in which every coder codes nearly every cycle and every SRAM is accessed,
       with cut frames so that restores come from the state memory; the power run
   * - ``backpressure``
     - random output ready and input gaps, long stalls, and a ``tuser`` inside a long last line
   * - ``core_reset``
     - a core reset with tiles in flight, and traffic after the release
   * - ``cfg_reset``
     - a register reset during a read and during the stream
   * - ``registers``
     - every register and command, the requests that meet, and core resets while a BIST is
       pending and while it runs. Just before the second of these, test mode is raised for
       three cycles, and the memory wrappers' assertions must find no macro enable at the pins
       there. The macro probes and the ``cfg_clk`` rate check rest from that pulse until the
       reset has ended, because test mode stops the command and opens the ``cfg_clk`` gate
   * - ``bist_midframe``
     - a BIST start in mid-frame, the input hold, and the frame after the BIST
   * - ``bist_handover`` (after ``bist_midframe``)
     - a ``BIST_START`` held across ``BIST_DONE``: the frame whose first beat is taken in the
       cycle after ``BIST_DONE`` is completed, and the held command follows its drain
   * - ``clear_midframe``
     - a statistics clear in mid-frame and ``CLEAR_FRAME``
   * - ``malformed``
     - beats outside a frame, short, single-beat and long lines, and a frame cut in mid-line
   * - ``vectors``
     - the five cases of ``tests/cases``, from the Python model
   * - ``both_resets``
     - both resets together, released in either order
   * - ``bist_fault``
     - three BISTs with failing macros, described below
   * - ``bist_schedule`` (after ``bist_fault``)
     - the order, spacing and overlap of the four groups at the macro pins, a register reset
       and a held start during a command, and a core reset between two groups
   * - ``bist_held_results`` (after ``registers``)
     - the outcomes of a held pair of BIST commands in ``BIST_PREVIOUS`` and ``BIST_RESULT``,
       described below with the other BIST runs of release 1.4
   * - ``bist_cut_frames`` (after ``malformed``)
     - a BIST start among frames that each cut the one before, described below
   * - ``bist_after_done`` (after ``core_reset``)
     - a BIST start whose request reaches the core in the cycle in which ``BIST_DONE`` is
       first 1, with no start held, described below
   * - ``bist_after_resets`` (after ``both_resets``)
     - a BIST start written in the first cycle after each kind of reset, described below
   * - ``bist_cut_held`` (after ``cfg_reset``)
     - a frame cut with a BIST start pending and a second start held during that BIST,
       described below
   * - ``bist_count_merges`` (after ``backpressure``), ``bist_count_pair`` (after
       ``clear_midframe``)
     - the BIST start count of release 1.4.1, described below
   * - ``status_busy`` (after ``workload``)
     - ``STATUS.BUSY`` and ``FRAME_OPEN`` at every read slot around the first and last beats of
       four frames and after each command, described below (Release 1.5)

Memory BIST with failing macros
-------------------------------

The kit's SRAM models never fail, so a bench on them alone cannot show that the BIST finds
a fault. The bench therefore takes its own models of the two macros
(``tb/models/RM_IHPSG13_*_bm_bist.sv``), named as the macros' models in the sign-off
configuration. Each model is the kit's memory core behind a wrapper, and with no fault armed
it behaves as the kit's model. The wrapper finds its macro from the strip and memory names in
its instance path, which are the same in the RTL and in both netlists, so the bench needs no
change for gate-level simulation. The bench arms a fault through variables in a package
(``tb/macro_faults.sv``). The model then forces one bit of the read data (port B of a tile
buffer, port A of a state memory) over a window of BIST reads. The stuck value is the
opposite of that bit in the word that March C- expects.

``bist_fault`` runs three BISTs from an idle core.

.. list-table::
   :header-rows: 1

   * - macros
     - fault
     - ``BIST_RESULT``
   * - all 16
     - one read forced wrong in each, at a different read: the first and last of the test,
       the ends of each background and reads in each of the five read elements
     - 0xFFFF
   * - strip 5 tile buffer
     - bit 13 stuck at 1 through the test
     - 0x0400
   * - strip 2 state memory
     - bit 22 stuck at 0 through the test
     - 0x0020

Each BIST must end with ``BIST_DONE`` and ``BIST_FAIL`` set and exactly these bits in
``BIST_RESULT``. While the next BIST is pending, and at its first read of ``STATUS`` while it
runs, ``BIST_FAIL`` and ``BIST_RESULT`` must read 0. Every macro must have seen 2,560 BIST
reads, and the model must have forced exactly the reads of its window. The fault is then
released, and a frame is coded and checked against the reference.

In every run the models also check each BIST at the macro pins: the 5,120 operations of
March C- in order, with their addresses and write data, and no access in the two cycles
before or after a change of the BIST enable. Windows within four cycles of a core reset are
left out, since a reset stops a running BIST at once.

With a tile buffer model that ignores the armed fault, the run fails at the first BIST
(``register 00c reads 0000aaaa, expected 0000ffff``), since only the state memories fail.

The fault model is a single stuck bit on the read data, applied only while the BIST runs.
Address, coupling and write faults are not modelled, and no fault is injected during normal
streaming.

BIST commands of release 1.4
----------------------------

Release 1.4 adds the register ``BIST_PREVIOUS``, which keeps the outcome of the command before a
BIST start, and lets a ``tuser`` that cuts a frame end that frame for a pending BIST
(``interface.rst``, Registers and Memory BIST). The runs below cover both, and two cases of the
interface's Requests that meet that no run reached before: a start accepted at the edge that
sets ``BIST_DONE`` with none held, and a start written as each reset ends. ``bist_cut_held``
adds a third, a start held during the BIST that follows a cut. Each run starts from
a core reset, so that it does not depend on the run before it, and the design file chains it to
an older run in the same simulation.

These runs see a command only at the ports and at the macro pins, as the schedule run does, so
they run unchanged on both netlists. A command ends once all 16 macros have been tested, and the
next rise of a BIST enable starts the next one. In every command each macro must see 2,560 BIST
reads and be tested once, and the read armed for it must be forced in that command and in no
other. A command's first start pulse comes four cycles before its first enable rise at the
probes, and its ``BIST_DONE`` is first 1 20,525 cycles after that pulse, so both ends of a
command are known from the pins alone.

.. list-table::
   :header-rows: 1

   * - run
     - chained after
     - what it drives and checks
   * - ``bist_held_results``
     - ``registers``
     - A command from a core reset, with one read of the strip 6 state memory forced wrong, and
       a ``BIST_START`` written while it runs, with one read of the strip 0 tile buffer forced
       wrong. ``BIST_PREVIOUS`` reads 0 once the first command has started. ``STATUS`` and
       ``BIST_PREVIOUS`` are then read back to back until the second command ends.
       ``BIST_PREVIOUS`` must read 0 up to the edge that sets the first command's
       ``BIST_DONE`` and 0x0001_2000 from the second edge after it. ``STATUS`` may show that
       ``BIST_DONE`` in one read at most (the interface allows one ``clk_cfg`` edge), and the
       held command must start four cycles after it.
       At the end ``BIST_RESULT`` reads 0x0001 with ``BIST_DONE`` and ``BIST_FAIL`` set, and
       ``BIST_PREVIOUS`` still 0x0001_2000. A start
       written in an open frame then copies 0x0001_0001, and a second start merged into it
       leaves that value. A core reset with that command pending clears ``BIST_PREVIOUS``,
       which reads 0 in and after the reset, and no BIST follows. A frame is then coded and
       checked.
   * - ``bist_cut_frames``
     - ``malformed``
     - Frames of two bands sent back to back, each cut by the next one's ``tuser``, whose first
       beat carries counts, and a ``BIST_START`` written in the second frame with one read of
       the strip 3 tile buffer forced wrong. The first frame start taken after the write must
       be the last beat taken before the BIST, and the first start pulse must come within
       32,800 cycles of the write. While the BIST runs, ``FRAME_OPEN`` reads 0,
       ``FRAME_COUNT`` leaves out the held beat's frame and ``ERROR_COUNT`` has the cut. No beat
       is taken until ``BIST_DONE``, and the next one is taken with the ready of the cycle after
       it (D + 1). By ``BIST_DONE`` every word of the frames before the BIST has been sent. The
       frame after the BIST is coded by the reference as one that starts with the held beat, from
       the initial states, and ``CLEAR_FRAME`` gives its number. ``BIST_RESULT`` reads 0x0040
       with ``BIST_DONE`` and ``BIST_FAIL`` set.
   * - ``bist_after_done``
     - ``core_reset``
     - A command written during a core reset, with one read of the strip 1 state memory forced
       wrong, released so that the core leaves reset between two ``clk_cfg`` edges. It must be
       taken in the core's first cycle out of reset: the input is released in the next cycle
       only and the first start pulse comes four cycles after the edge at which the core left
       reset. Its ``BIST_DONE`` then falls on a ``clk_cfg`` edge (call the cycle that it begins
       D), and a second ``BIST_START`` is accepted exactly at that edge, with no start held and
       one read of the strip 4 tile buffer forced wrong. The input must be released in D + 1
       only and the second command must start in D + 4. While it runs ``STATUS`` reads
       ``BIST_DONE`` 0, ``BIST_RESULT`` 0 and ``BIST_PREVIOUS`` 0x0001_0008. At its end
       ``BIST_RESULT`` reads 0x0100 and ``BIST_PREVIOUS`` still 0x0001_0008. A frame is then
       coded and checked, and no third command runs.
   * - ``bist_after_resets``
     - ``both_resets``
     - A ``BIST_START`` written right after a core reset alone, a register reset alone and both
       resets together, each command with one read of a different state memory forced wrong
       (strips 0, 5 and 7). The write must be taken at the edge at which the core leaves reset,
       at the second ``clk_cfg`` edge after the register reset ends (the slave raises its readies
       at the first), and four edges after both resets end, where it was offered before
       ``cfg_clk`` stopped. Each command must start four cycles after its take, with the input
       released in the cycle after the take and held from the second cycle after it (after both
       resets, released from the cycle after the reset ends). Each runs once (no enable rises in
       the 100 cycles after its end and ``CONTROL`` reads 0) with ``BIST_DONE``, ``BIST_FAIL``
       and its one fail bit. ``BIST_PREVIOUS`` reads 0 after the core reset and after both
       resets, and after the register reset it holds the outcome of the core reset's command
       (0x0001_0002), which that reset leaves alone. A frame after a command stays open and only
       a core reset closes it, so one frame is coded and checked after the register reset's
       command, which follows the core reset's directly, and one after both resets.
   * - ``bist_cut_held``
     - ``cfg_reset``
     - Frames of two bands cut back to back as in ``bist_cut_frames``, with a ``BIST_START``
       written in the second frame and no read forced wrong. Once that command has started at the
       macro pins, a second ``BIST_START`` is written and ``CONTROL`` must read it as pending. No beat is
       taken until the first command's ``BIST_DONE`` (call its cycle D). The kept beat's frame
       runs up to the next cut, and its 2,048 beats must be taken one per cycle in D + 1 to
       D + 2,048. No beat is taken after that cut while the held command is pending, the held
       command's ``BIST_DONE`` must come by D + 53,325 (32,800 cycles for a frame and 20,525 for
       the command), and the next beat must be taken in the cycle after that ``BIST_DONE``. Both commands test every macro with no read
       forced, ``BIST_RESULT`` reads 0 and ``BIST_PREVIOUS`` 0x0001_0000. A cut frame and a
       frame start are then coded and checked. On the RTL the simulator gives D = 41,475, the
       beats in 41,476 to 43,523 and the held command from its first start pulse in 44,392 to
       its ``BIST_DONE`` in 64,917.

The limit on ``BIST_DONE`` reads in ``bist_held_results`` was seen to fail on a copy of the RTL
in which a start taken from idle leaves ``BIST_DONE`` set. Run alone on that copy,
``bist_held_results`` stopped with ``the first command's BIST_DONE read as 1 1283 times``.

BIST mutants
------------

Each mutant in ``checks/mutants`` changes one line of the RTL, says in its ``runs:`` header
which simulations must catch it, and is applied to a copy of ``rtl/`` by ``make bist-mutants``.
The target first runs the seven simulations that hold BIST runs on the unmutated RTL, and
each must pass. A mutant is caught where a named simulation prints ``BENCH FAIL`` or the simulator
reports a failed assertion. The simulator runs on to ``BENCH PASS`` after a failed assertion,
so the target reads its log for one. Sign-off's bench fails a run on a failed assertion too.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by, first failure
   * - ``all_groups_at_once``
     - all four groups start together
     - ``bist_fault+bist_schedule``: group 1 started while macros 0003 were in BIST
   * - ``cut_beat_dropped_at_hold``
     - the cutting beat held for a pending BIST is dropped
     - ``malformed+bist_cut_frames``: word mismatch in strip 5 after the BIST
   * - ``cut_beat_held_past_done``
     - the cutting beat stays held while the ready's own hold is up, so after a start taken at
       ``BIST_DONE`` it also waits through that start's BIST
     - ``cfg_reset+bist_cut_held``: 1 beat taken from cycle 41,476 to 41,476 with
       ``BIST_DONE`` in 41,475, 2,048 expected. ``malformed+bist_cut_frames`` passes on it
       (the simulator run by hand on the target's copy, log
       ``build/verif2_checks/bist_runs/mutants/cut_beat_held_past_done``)
   * - ``drain_held_across_release``
     - the drain test reads the input stopped without the stop register
     - ``bist_fault+bist_schedule``: command 3 started 2 cycles after ``BIST_DONE`` of
       command 2, expected 4
   * - ``previous_copied_at_merged_start``
     - a start merged in the drain also copies ``BIST_DONE`` and ``BIST_RESULT``
     - ``registers+bist_held_results``: ``BIST_PREVIOUS`` reads 0, expected 0x0001_0001
   * - ``stale_done_flags``
     - a group ends on done flags left by the command before
     - ``bist_fault+bist_schedule``: ``BIST_RESULT`` reads 0x03C0, expected 0
   * - ``start_after_core_reset_held_back``
     - the core's BIST acknowledge leaves reset at 1
     - ``both_resets+bist_after_resets``: first start pulse 6 cycles after the write,
       expected 4
   * - ``start_after_done_taken_late``
     - a start is taken once its request has been up for a cycle
     - ``core_reset+bist_after_done``: first start pulse 5 cycles after the core left reset,
       expected 4
   * - ``state_memory_bist_enable_unblocked``
     - the state memory's BIST enable is not blocked in test mode
     - ``registers+bist_held_results``: the state memory wrappers' test-mode assertion fails
       in strips 0 and 7 during the test-mode pulse

All nine were caught in ``build/verif2_checks/bist_runs`` (``make bist-mutants THREADS=2
CHECK_BUILD=build/verif2_checks`` at commit 5baa2fc, on the RTL and bench of commit 796b518),
after the seven simulations had passed on the RTL. The target took 283 s. The first eight had
been caught before in ``build/bench_bist`` (commit b2287ac). Before the test-mode pulse no run
raised test mode, so no run could catch ``state_memory_bist_enable_unblocked``.

Bench time
----------

Sign-off's bench simulates with Verilator and adds up the wall times of the twelve
simulations. Release 1.3.1 took 49 s against sign-off's guidance of 40 s. With the four chained
runs of release 1.4 the bench now takes 64 s in ``bench_rtl`` (commit ea9a5d3, machine load
about 7 on 15 cores) and 76 s in ``bench_rtl_b`` (commit b2287ac, load about 22), for 963,000
cycles of 6.25 ns in all. With ``bist_cut_held`` chained to ``cfg_reset`` (commit 796b518) it
takes 71 s in ``verif2_bench`` (run at commit 5baa2fc, load between 3 and 12), for 1,019,000
cycles. The simulated time does not depend on the load, so the runs that did not change took
less time here only because the machine was less busy.

.. list-table::
   :header-rows: 1

   * - simulation
     - cycles
     - ``bench_rtl``, s
     - ``bench_rtl_b``, s
     - ``verif2_bench``, s
   * - ``vectors``
     - 221,730
     - 12.5
     - 19.7
     - 16.4
   * - ``bist_midframe+bist_handover``
     - 132,236
     - 8.3
     - 10.4
     - 8.6
   * - ``bist_fault+bist_schedule``
     - 132,070
     - 10.0
     - 9.9
     - 9.4
   * - ``registers+bist_held_results``
     - 90,194 (90,196 with the test-mode pulse)
     - 5.1
     - 7.0
     - 6.1
   * - ``malformed+bist_cut_frames``
     - 75,476
     - 4.3
     - 7.2
     - 5.1
   * - ``both_resets+bist_after_resets``
     - 71,655
     - 5.5
     - 6.2
     - 5.4
   * - ``cfg_reset+bist_cut_held``
     - 71,178 (15,192 for ``cfg_reset`` alone)
     - 1.2 (``cfg_reset`` alone)
     - 1.7 (``cfg_reset`` alone)
     - 4.5
   * - ``workload``
     - 66,464
     - 5.1
     - 6.6
     - 5.4
   * - ``backpressure``
     - 52,814
     - 4.5
     - 3.8
     - 3.8
   * - ``core_reset+bist_after_done``
     - 51,980
     - 3.8
     - 4.2
     - 3.6
   * - ``clear_midframe``
     - 28,552
     - 1.8
     - 2.5
     - 1.8
   * - ``dense``
     - 24,904
     - 2.1
     - 1.8
     - 1.7

The bench could not be brought under 40 s without dropping a check, so the bench time stays
open. Most of the time is spent in BIST commands, whose length the design fixes at 20,525
cycles from the first start pulse to ``BIST_DONE``. The runs complete 20 of them, each to check
that command's outcome (three in ``bist_fault``, three in ``bist_schedule``, one in
``bist_midframe``, two in ``bist_handover``, one in ``registers``, the held pair of
``bist_held_results``, one in ``bist_cut_frames``, two in ``bist_after_done``, three in
``bist_after_resets`` and the first and the held command of ``bist_cut_held``), which is
410,500 cycles. The rises of ``BIST_DONE`` of the first eleven simulations were counted with a
scratch copy of the bench, which is not kept, and the two of ``bist_cut_held`` were taken from
the bench's code and its ``INFO bist_cut_held`` line. The wait in ``registers`` after
a core reset in a running command (21,393 cycles) must outlast the rest of that command, or a
command that outlived the reset would not be seen. At the 13,200 cycles per second of
``bench_rtl``'s BIST runs this is 33 s. ``vectors`` plays the five cases of the Python model
(199,230 beats, 12.5 s) and ``workload`` two full frames of 32,768 beats, the frame-time figure
and the power activity (5.1 s). Together these come to 50 s. The bench's other fixed waits are
500 cycles or shorter.

Functional ECO of release 1.3
-----------------------------

Release 1.3 runs the memory BIST in four groups (``doc/plan.rst``, Memory BIST), applied as a
functional ECO on the routed layout of release 1.2. The frozen RTL and the locked bench stay as
they are. ``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco/src`` and applies the
patches of ``eco/`` to the copy, and ``eco/design.json`` points sign-off and the checks at it.
The bench patch ``eco/tb_bist_groups.patch`` changes only what the longer BIST needs, and adds
one run.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``registers``: the wait after a core reset in a running BIST, 6,000 cycles, is raised
       by 15,393
     - a command that outlived the reset would set ``BIST_DONE`` before the read, and the wait
       must now cover the three groups after the first
   * - ``bist_fault``: the watchdog of 40,000 cycles is raised by 3 times 15,393
     - three commands, each 15,393 cycles longer
   * - new run ``bist_schedule``
     - the order, spacing and overlap of the groups at the macro pins, a cfg reset and a held
       start during a command, and a core reset between two groups (``checks/README.rst``, BIST
       schedule)
   * - ``+then=NAME``, a second run in the same simulation
     - the design file runs ``+test=bist_fault +then=bist_schedule``, so the bench keeps the
       twelve runs that sign-off takes

Apart from that wait and that watchdog, no expected value, tolerance or stimulus of another run
changes. The ECO is then verified as follows.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - run by
   * - sign-off ``bench`` and ``gatesim`` under ``signoff/masthead_enc_eco.toml``
     - the patched bench on the patched RTL, its synthesis and the ECO'd final netlist
     - ``make ci`` (``bench``), ``make signoff``
   * - ``make eco-schedule``
     - the schedule run on the patched RTL, on its synthesis and on the ECO'd final netlist
       (``build/eco/flow/final.v``)
     - ``make ci`` (RTL and synthesis), ``make signoff``
   * - ``make eco-schedule-mutants``
     - the schedule run fails on both mutants of ``eco/mutants``
     - ``make signoff``
   * - ``make check-lockstep``
     - the patched RTL against the RTL of release 1.2
     - ``make signoff``
   * - sign-off ``equiv``
     - the ECO'd final netlist proved equal to the patched synthesis (``files.synth``)
     - ``make signoff``
   * - sign-off ``rtl``
     - the ECO'd final netlist against the patched RTL of ``eco/design.json``
     - ``make signoff``
   * - ``make check-scan``
     - every chain of the ECO'd final netlist shifts in its length, with the new registers that
       the ECO stage put into the chains
     - ``make signoff``
   * - ``make check-reset-x``
     - the reset of the patched RTL
     - ``make signoff``

The change itself is derived from the frozen and the patched synthesis, so ``equiv`` and
``rtl`` together hold the ECO'd layout both to the netlist that the change came from and to
the RTL behind it. Sign-off's ``frozen`` and ``goals`` hold the rest of the layout to the
release 1.2 database, within the entries that ``make check-eco-config`` keeps equal to the ECO
stage's change list. The power runs measure each BIST group on its own (``checks/README.rst``).

Release 1.4.1
-------------

Release 1.4.1 adds ``BIST_COUNT`` and ``REVISION`` as a metal-only ECO, and the bench's changes
for it are a patch of their own (``eco/tb_bist_count.patch``), which ``make eco-source`` applies
with the RTL patch to a copy in ``build/eco/src``. The ECO's design file (``eco/design.json``)
names that copy, and sign-off's function checks run on it under
``signoff/masthead_enc_eco.toml``. Two runs are new, each chained after a short existing run
and each ending in a core reset once its answers are readable:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``bist_count_merges`` (after ``backpressure``)
     - the revision; two starts back to back to an idle core (the second held at the first
       start pulse); a register-port reset alone during a command; a start at the edge that
       leaves a core reset; the drain's merge, with a frame open so that the drain lasts, and a
       second start written at every reachable ``clk_cfg`` edge up to one past the first start
       pulse, once with a drain whose pulse comes 641 cycles after the take and once 642, so
       that the last merged cycle (+640) and the pulse's own cycle (+642, held) are both hit
   * - ``bist_count_pair`` (after ``clear_midframe``)
     - the slave's merges (two starts during a core reset alone, two during a BIST, one at the
       ``clk_cfg`` edge of ``BIST_DONE`` with a held start pending); four held commands in a row,
       each outcome read from ``BIST_PREVIOUS`` after the next take; the count wrapping from 3 to
       0; ``STATUS`` read around four hand-overs in both ``clk_cfg`` phases; a register-port
       reset alone (count kept), a core reset (count 0) and a start in the first cycle after each

Assertions on the register port, in every run: ``status_revision`` (every ``STATUS`` read has 1
in bits 31:28 and 0 in 27:8), ``result_high_bits_clear`` (``BIST_RESULT`` bits 31:18 are 0),
``end_status_final`` and ``end_count_final`` (after a ``STATUS`` read that shows ``BIST_DONE``
with neither pending nor busy, ``STATUS`` and the count stay until the next ``BIST_START`` or
core reset), and in the two new runs ``count_advanced_by_take``, ``count_cleared_by_core_reset``
and ``count_kept_by_register_reset``, which hold every ``BIST_RESULT`` read to the count that the
runs expect. The RTL patch adds ``count_advanced_at_idle_take`` and ``count_held_otherwise`` in
the sequencer.

Existing checks change only where a read now sees the new fields. Every ``STATUS`` read expects
the revision in bits 31:28, and these ``BIST_RESULT`` reads expect the count that they see:
``registers`` (1), ``bist_midframe`` (1), ``bist_fault`` (1, 2, 3), ``bist_schedule`` (the
command's number), ``bist_handover`` (2), ``bist_held_results`` (2, 3), ``bist_cut_frames`` (1),
``bist_cut_held`` (2), ``bist_after_done`` (2) and ``bist_after_resets`` (1, 2, 1). No other
expected value, wait or stimulus changed.

Eight mutants of the patched copy (``eco/mutants``) join ``make bist-mutants``, and each is
caught by ``BENCH FAIL``: ``count_merged_in_slave`` and ``count_saturates_at_three`` by
``bist_count_pair``, and ``count_merged_in_drain``, ``drain_last_cycle_held``,
``start_pulse_cycle_merged``, ``count_kept_at_core_reset``, ``count_at_first_pulse`` and
``revision_left_at_zero`` by ``bist_count_merges`` (run ``signoff_record_1_4_1`` and the release
run). Release 1.4's nine mutants of ``checks/mutants`` are still caught on ``rtl/``.

Release 1.5
-----------

Release 1.5 is laid out afresh from release 1.4's RTL with the patches of release 1.4.1 and
``eco/release_1_5/rtl_status_busy.patch``, which ``make source`` applies in that order to a copy
in ``build/src``. The bench takes release 1.4.1's patch and then
``eco/release_1_5/tb_status_busy.patch``. ``design.json`` names the copy, so sign-off's function
checks, ``make bist-runs``, ``make bist-mutants``, the reset and scan checks and the lockstep all
run on it. ``STATUS.BUSY`` and ``REVISION`` are the only changes of function (``doc/plan.rst``,
Changes from release 1.4.1). One run is new, chained after ``workload``, and the revision check of
``bist_count_merges`` now expects 2:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``status_busy`` (after ``workload``)
     - ``STATUS`` read at every read slot of the slave, in both phases, over four frames whose
       band 31 codes 768 to 819 decisions a tile, so that every cycle around each frame's first
       and last beat is read once, the first frame offered during a held BIST. A read with
       ``FRAME_OPEN`` 1 and ``BUSY`` 0 fails, and so does ``BUSY`` 0 between a band's commit
       and the end of its coding, bounded below by the reference model's largest decision count
       of the band. Then ``STATS_CLEAR`` and ``ERROR_CLEAR`` are written to an idle core, and
       ``CONTROL`` and ``STATUS`` are read at the edges after each: ``BUSY`` must be 1 while the
       command is pending.

On release 1.4.1's RTL with only its revision set to 2 (a scratch copy) the run fails on 6 of
33,654 reads: ``FRAME_OPEN`` without ``BUSY`` at a frame start, ``BUSY`` clear before band 31's
coding can end, and ``BUSY`` clear with ``STATS_CLEAR`` pending. ``make bist-runs
RTL_FIX_PATCHES=`` runs the bench on release 1.4.1's RTL as it is, where it fails first on the
revision. The three mutants of ``eco/release_1_5/mutants`` leave out the free bits, leave
``frame_open`` out of bit 0, or count only a pending ``BIST_START``, and each fails
``status_busy`` (run ``next_1_5a``). The run's limits:

- each start and end offset is read in one frame only;
- the end of coding is bounded below by band 31's largest decision count in the reference model,
  so ``BUSY`` falling in the last 30 or so cycles of coding is not caught;
- the command term is read on an idle core only;
- the four frames run with the output always ready.

``make check-lockstep`` runs every simulation of ``design.json`` on the patched copy of release
1.5 (``build/src``) with release 1.4's RTL (commit 444a072) beside it. Every port is compared in
every sample, and every register word in every cycle from a copy of each side's read mux. Three
fields are stated changes, and every other bit is compared exactly:

* ``STATUS`` bits 31:28 read 2, and release 1.4 must read 0 there.
* ``BIST_RESULT`` bits 17:16 read the count that the checker derives from the reference's takes
  from idle, and release 1.4 must read 0 there.
* ``STATUS`` bit 0 (``BUSY``) may read 1 where release 1.4 reads 0, but never 0 where it reads 1.
  An X on either side is compared exactly.

The rule for ``BUSY`` follows from the RTL. Release 1.5 only adds terms to it (the distributor's
free bits in the sequencer's busy register, ``frame_open`` and every pending command), and that
register reaches nothing but ``STATUS`` bit 0. The rule cannot find a ``BUSY`` that reads 1 for
too long, which is left to the bench run ``status_busy``. Release 1.4's own exceptions against
release 1.3.1 are retired, so the section below records release 1.4's check.

All 12 runs pass (release run ``release_1_5``; run ``lockstep_1_5a``, with the checker of commit
3f32880 and ``status_busy`` then chained after ``dense``, passed too). The checker counts the ``STATUS`` reads and the
samples of its ``STATUS`` view in which ``BUSY`` read 1 against release 1.4's 0:

.. list-table::
   :header-rows: 1

   * - run
     - ``STATUS`` reads
     - reads with ``BUSY`` raised
     - view samples with ``BUSY`` raised
   * - ``workload+status_busy``
     - 33,654
     - 10
     - 88
   * - ``dense``
     - 0
     - 0
     - 2
   * - ``backpressure+bist_count_merges``
     - 2
     - 0
     - 24
   * - ``core_reset+bist_after_done``
     - 2,567
     - 0
     - 6
   * - ``cfg_reset+bist_cut_held``
     - 4
     - 0
     - 6
   * - ``registers+bist_held_results``
     - 3,869
     - 0
     - 12
   * - ``bist_midframe+bist_handover``
     - 2,611
     - 0
     - 4
   * - ``bist_fault+bist_schedule``
     - 11,534
     - 0
     - 2
   * - ``clear_midframe+bist_count_pair``
     - 16
     - 0
     - 2
   * - ``malformed+bist_cut_frames``
     - 3
     - 0
     - 12
   * - ``vectors``
     - 0
     - 0
     - 72
   * - ``both_resets+bist_after_resets``
     - 7,703
     - 0
     - 10

The check fails with ``LOCKSTEP_EXACT=1`` (12 of 12 runs, each at the revision in cycle 14) and on
each mutant of ``checks/lockstep`` (run ``lockstep_1_5a``):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failed
   * - ``busy_without_written_start``
     - a ``BIST_START`` written and not yet taken left out of ``BUSY``
     - 9 of 12, ``STATUS`` 0x20000004 against 0x00000005
   * - ``revision_in_status``
     - the revision's bit 1 also in ``STATUS`` bit 27
     - 12 of 12
   * - ``count_in_previous``
     - the count also in ``BIST_PREVIOUS``
     - 10 of 12
   * - ``count_merged_starts``
     - the drain's merges counted
     - 2 of 12
   * - ``bist_start_late``
     - the sequencer waits for a second drained cycle
     - 10 of 12
   * - ``cut_rule_on_frame_start``
     - a frame start taken in the hold counts as a cut
     - 1 of 12
   * - ``stall_gate``
     - the stall counter's gate opens only on a stall in this cycle
     - 9 of 12
   * - ``read_gate``
     - the tile buffer's read data gate always open
     - 12 of 12, by the read gate checker (the comparison itself passes)

Reset exceptions
~~~~~~~~~~~~~~~~

``constraints/resets.sdc`` times the paths from each synchronized reset through the clears of
its domain, and excepts three kinds (``doc/plan.rst``, Clocks and resets). One of them lies
inside ``clk_core``: from the core reset's clears to the inputs of the registers that the core
reset clears. It rests on this argument, whose premises the RTL, sign-off and the integration
rules hold:

#. The synchronized reset changes only at a ``clk_core`` edge. Its synchronizer is two
   ``clk_core`` flops without a clear (``sync_stage.sv``), and the test bypass is held off in
   ``func`` and ``bist``.
#. A path through a clear starts at the edge k at which the synchronized reset falls, and is
   timed to edge k + 1 at a register B that the same reset clears.
#. B's own clear falls before edge k + 1, less B's recovery time. Sign-off's recovery check on
   every clear, in ``func`` and ``bist`` at every corner, holds this (check ``slack``).
#. From then until the release, B holds its reset value whatever its data, scan and clock
   inputs do, so the value that edge k + 1 captures is overridden.
#. The synchronized reset stays low for at least two cycles, since the pin must stay low for
   three (Integration notes, Resets). Every register therefore leaves reset with sources that
   have held their reset values for at least a cycle, and the release itself changes no
   register output. Recovery and removal time the release at every clear.

So nothing that these paths carry at edge k + 1 is ever seen. The exception's endpoints are
found by the same query of the reset net as the clears, so it cannot take in a register that
another reset clears. The ``cfg`` clears end on ``clk_cfg`` registers, and the lockup latches'
exception rests on ``scan_en`` being 0, which ``func`` and ``bist`` hold by case analysis.

Lockstep with release 1.3.1
---------------------------

Release 1.4 may differ from release 1.3.1 only where the specification lists a change
(Masthead-ENC specification, Changes from release 1.3.1). ``make check-lockstep`` runs each of the
12 simulations of ``design.json`` on ``rtl/`` with the RTL of release 1.3.1 beside it in the same
simulation. That RTL is the one of tag ``v1.3.1`` (commit 3eed8c9) with the patches of its
``eco/`` folder applied and every module renamed (``checks/lockstep/reference.py``). Both copies
take the same inputs, and the release copy's macros apply the bench's armed read faults by read
number themselves. A quarter period after each edge of ``clk_core`` every output port and every
register word readable on AXI4-Lite must agree, and an X on one side only is a difference. The
same runs bind the read gate checker into every memory wrapper of ``rtl/``, which fails a run in
which a read data gate is open in any cycle but those after a read at the macro pins, or shut in
one of those.

Each listed change is applied as below, and no other difference passes.

.. list-table::
   :header-rows: 1

   * - change
     - what the check compares there
   * - ``BIST_PREVIOUS``
     - the read data of a read taken at word 0x020, until the next read or a register reset,
       must be 0 from the release copy and known from ``rtl/``
   * - a cut with a BIST start pending
     - from the edge at which the release copy takes a ``tuser`` beat in an open frame while its
       sequencer holds a start, each strip's output words in order until the release copy has
       sent all of its own, and ``cfg_clk``, the AXI4-Lite handshakes and responses and
       ``scan_out`` to the end of the run. The release copy's stream input is idle from that
       edge, so every later word of it belongs to the cut frame or an earlier one
   * - memories in test mode
     - everything, with no exception. The ``registers`` run raises ``test_mode`` for three
       cycles in a running BIST, just before the core reset that cancels it, and no port or
       register word differs
   * - resets in capture
     - everything, since the RTL does not change

The cycles in which the core takes a BIST start at ``BIST_DONE`` and after each reset have no
exception either, so ``core_reset+bist_after_done`` and ``both_resets+bist_after_resets`` must
agree in every cycle apart from their ``BIST_PREVIOUS`` reads. ``LOCKSTEP_EXACT=1`` applies none
of the changes.

The check ran with ``THREADS=2`` on the RTL of commit 796f726, first at commit ab0b35e with
the bench of commit ea9a5d3 (3 min 54 s), and last at commit 50439c4 with the bench of commit
b2287ac, which adds the test-mode pulse (4 min 24 s, run folder ``build/lockstep_main/runs``,
whose ``sources.sha256`` names the files). All 12 runs passed both times. Commit 796b518 chains
``bist_cut_held`` to ``cfg_reset``, and the check ran again at commit 5baa2fc on the RTL and
bench of commit 796b518 (``make check-lockstep THREADS=2 LOCKSTEP_BUILD=build/verif2_lockstep``,
4 min 33 s, run folder ``build/verif2_lockstep/runs``). All 12 runs passed, and the table gives
this run's figures.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - compared
   * - ``workload``
     - 66,462
     - every cycle
   * - ``dense``
     - 24,682
     - every cycle
   * - ``backpressure``
     - 48,480
     - every cycle
   * - ``core_reset+bist_after_done``
     - 51,808
     - every cycle, 2 ``BIST_PREVIOUS`` reads
   * - ``cfg_reset+bist_cut_held``
     - 71,016
     - every cycle up to the cut in cycle 19,909, then 278 output words in order (989 later
       words of ``rtl/`` not compared)
   * - ``registers+bist_held_results``
     - 90,234 (90,236 with the test-mode pulse)
     - every cycle, 2,575 ``BIST_PREVIOUS`` reads
   * - ``bist_midframe+bist_handover``
     - 132,078
     - every cycle
   * - ``bist_fault+bist_schedule``
     - 131,998
     - every cycle
   * - ``clear_midframe``
     - 28,154
     - every cycle
   * - ``malformed+bist_cut_frames``
     - 75,164
     - every cycle up to the cut in cycle 47,491, then 285 output words in order (654 later
       words of ``rtl/`` not compared)
   * - ``vectors``
     - 221,730
     - every cycle
   * - ``both_resets+bist_after_resets``
     - 71,795
     - every cycle, 3 ``BIST_PREVIOUS`` reads

The check was seen to fail on each patch of ``checks/lockstep`` and with ``LOCKSTEP_EXACT=1``,
all on the bench of commit ea9a5d3 (run folders ``build/lockstep_main/runs_tb_ea9a5d3_NAME``).

.. list-table::
   :header-rows: 1

   * - input
     - runs failed
     - first failing line
   * - ``bist_start_late_mutant``: the sequencer waits for a second drained cycle
     - 5 of 12
     - ``registers+bist_held_results``: ``register STATUS differs in cycle 1386: current
       32'h00000005, release 32'h00000009``, and in ``bist_fault+bist_schedule`` (cycle 24),
       ``both_resets+bist_after_resets`` (5,880), ``core_reset+bist_after_done`` (8,699) and
       ``bist_midframe+bist_handover`` (33,112)
   * - ``stall_gate_mutant``: the stall counter's gate opens only on a stall in this cycle
     - 9 of 12
     - ``malformed+bist_cut_frames``: ``register STALL_COUNT differs in cycle 231: current
       32'h00000035, release 32'h00000036``, one stall short in every failing run
   * - ``read_gate_mutant``: the tile buffer's read data gate always open
     - 12 of 12, by the read gate checker (the comparison itself passes)
     - ``READ GATE FAIL ...g_strip[0].u_strip.u_tile_buffer.u_read_gate_check: gate enable 1
       in the cycle after a pin read of 0, at 19000``
   * - ``cut_rule_on_frame_start_mutant``: a frame start taken in the hold counts as a cut
     - 1 of 12
     - ``bist_midframe+bist_handover``: ``s_axis_tready differs in cycle 78307: current 1'h0,
       release 1'h1``
   * - ``LOCKSTEP_EXACT=1`` on ``rtl/``
     - 4 of 12
     - ``malformed+bist_cut_frames``: ``s_axis_tready differs in cycle 47491: current 1'h0,
       release 1'h1``, the cut. ``core_reset+bist_after_done`` (cycle 29,254),
       ``registers+bist_held_results`` (66,274) and ``both_resets+bist_after_resets``
       (47,208) fail at ``s_axil_rdata`` of a ``BIST_PREVIOUS`` read, for example
       ``current 32'h00012000, release 32'h00000000``

After a cut the check compares neither the registers nor the stream beyond the cut frame's
words, to the end of the run. There the bench alone holds ``rtl/`` to the interface. In
``cfg_reset+bist_cut_held`` the cut comes while the first command waits for its frame to end, so
the kept beat's frame and the held command lie wholly after it, as the specification's change for a cut with a BIST
pending allows, and the check has no exception to add for them. It therefore does not see the
mutant ``cut_beat_held_past_done``: with that mutant applied (``LOCKSTEP_MUTANT``, run folder
``build/verif2_lockstep/runs_cut_beat_held_past_done``) the comparison printed ``LOCKSTEP PASS``
up to cycle 45,571, where the bench stopped with ``BENCH FAIL``, so the target failed on the
bench alone. With ``LOCKSTEP_EXACT=1`` (``build/verif2_lockstep/runs_exact``) the run fails at
the cut: ``s_axis_tready differs in cycle 19909 (high phase, 124429.688 ns): current 1'h0,
release 1'h1``. The patches of ``checks/lockstep`` and ``LOCKSTEP_EXACT=1`` were not run again
on the other 11 simulations. Scan shift, the netlists and state that reaches no port or
register word are not compared.

Scan and reset checks
---------------------

``make check-scan`` runs on a stitched netlist (``SCAN_NETLIST``, the placed netlist by
default). The trace (``checks/scan_chains.py``) follows each of the 16 chains from ``scan_in[i]``
to ``scan_out[i]`` and writes its length and polarity. It also finds every macro's chip select,
write enable and BIST enable pins, and each flop's reset pin from the logic in front of its
clear. Flops with a tied-off clear, the spares among them, belong to no reset domain. The bench
(``checks/scan_shift_tb.sv``) then runs the netlist with ``test_mode`` at 1 and a 50 ns clock.

1. Every chain is loaded, and each bit must reach ``scan_out`` exactly one chain length later,
   for 32 bits beyond the longest chain.
2. The clock stops, ``rst_core_n`` is pulsed low for one period, and the chains are shifted out.
   Exactly the flops of the core domain must come out cleared, and every other flop must keep its
   bit. The unload loads the chains for the next step.
3. The same for ``rst_cfg_n``.
4. Four capture cycles run with ``scan_en`` at 0, followed by a last unload.

Every macro enable pin is sampled in every shift and capture cycle, and one at 1 fails the run.
The run passes with ``SCAN PASS``. The check was seen to fail on the placed netlist of the RTL
before the wrappers' test-mode block (204,221 macro enables in shift and capture), and on
copies of the placed netlist whose reset bypass select was tied to 0, where the reset tests
failed (both as recorded with commit 150aeea). ``checks/README.rst`` lists the earlier bad inputs
of the shift.

The check ran at commit cec5823 with ``THREADS=2`` on a copy of the placed netlist of
``build/flow`` (synthesized from the RTL of commit 796f726, run folder
``build/lockstep_checks/scan``). It passed.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - chains
     - 16 of 788 to 789 flops, 12,622 flops and one lockup latch, every chain shifted without a
       wrong bit
   * - ``rst_core_n`` test
     - 12,033 of 12,033 flops cleared, 589 of 589 others kept their bits
   * - ``rst_cfg_n`` test
     - 56 of 56 flops cleared, 12,566 of 12,566 others kept their bits
   * - macro enables
     - 0 in 3,220 shift cycles and 0 in 4 capture cycles, over 120 pins of 16 macros

``make check-reset-x`` passed on ``rtl/`` in the same commit (run folder
``build/lockstep_checks/reset_x``), with no X or Z in 1,846 samples over 928 cycles.

Results
-------

The figures of release 1.4 come from sign-off runs at commit 5baa2fc on the RTL and bench of
commit 796b518, which adds ``bist_cut_held``, at the 6.25 ns period of the 160 MHz grade, each
with two cores (``-j 2``) and each with its own ``--only`` and ``--out``, one after the other.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench, 12 simulations (21 runs) on the RTL
     - pass, 71 s in all (over the guidance of 40 s, see Bench time)
     - ``verif2_bench``
   * - coverage
     - 99.48% of lines (1,152 of 1,158), 98.90% of branches (539 of 545)
     - ``verif2_coverage``
   * - mutants
     - 27 of 30, and 20 of 20 in control logic; three more proved equivalent and five set
       aside by sign-off's rule (idle RAM pins and scan mode), all redrawn
     - ``verif2_mutants`` (1,330 s)
   * - BIST mutants of ``checks/mutants``
     - 9 of 9 caught, the seven BIST simulations pass on the RTL
     - ``build/verif2_checks/bist_runs``
   * - lockstep with release 1.3.1
     - 12 of 12 simulations pass
     - ``build/verif2_lockstep/runs``

The same checks on the RTL and bench of commit b2287ac, before ``bist_cut_held``, gave the same
coverage and mutant figures (``bench_coverage_b``, ``bench_mutants_b``). The new run adds no
line or branch, and the mutants drawn and their verdicts are those of ``bench_mutants_b``. Only
the run named as catching 36 of them changed, to ``clear_midframe`` from ``cfg_reset`` (35) and
``dense`` (1), since ``cfg_reset`` is no longer a short simulation of its own. No new survivor
appeared, so no test was added for one.

Release 1.3.1 reached 27 of 30 and 20 of 20, with 99.48% of lines and 98.52% of branches, so
this release is at the same mutant figures and above them in branches. Every line and branch
that the runs leave out is in ``coverage/uncovered.txt`` of ``verif2_coverage``: the default
arms of the BIST sequencer, the state table and the strip engine, one arm of the engine's
start and two of the coder's packer.

The three survivors are those of earlier releases, at new line numbers. None is caught by a
run, and they are kept as survivors with these arguments, since no stimulus within the
interface makes them change an output.

- ``zero_run_scanner.sv:409`` (strip 6) inverts ``previous_zrl`` in the choice between
  contexts 3 and 4 of the ZRL flag. The two contexts start from the same state, serve only that
  flag, and are saved to and restored from the strip's own state memory by the same coder, so
  the swap is a renaming. Only a memory that returned other data than was written would show it.
- ``tile_buffer_ram.sv:87`` (strip 3) holds ``read_issued`` at 1, so the read data register of
  the tile buffer loads in every cycle. The macro's port B only reads, and the kit's model
  changes its output only at a read, which loads the register at the next edge in both designs.
  An extra load therefore takes the value that the register already holds. The proof cannot
  show this because it cuts the macro out. The read gate checker of ``make check-lockstep``
  fails on it, in all 12 simulations against release 1.3.1 (Lockstep with release 1.3.1).
- ``tile_coder.sv:697`` (strip 3) leaves ``read_pending`` out of the reset. The register keeps
  clocking in a reset with the memory enable at 0, so a reset of two or more edges clears it,
  and the interface asks for three.

``make check-lockstep`` was run for ``registers+bist_held_results`` alone, the simulation that
now raises test mode, and passed in lockstep throughout its 90,236 cycles
(``build/bench_lockstep``, commit b2287ac), and then for all 12 (Lockstep with release 1.3.1).
``registers+bist_held_results`` also passed with the project's simulator on the synthesized
netlist of the current RTL (``build/syn``, sha256 a79320f5) and on the final netlist then in
``build/flow`` (sha256 1bdfb330), so the test-mode pulse holds on gates too. Not run for this
release here: sign-off's gate-level simulation of the bench on either netlist and a full
sign-off run. ``cfg_reset+bist_cut_held`` in particular has run on the RTL only, and neither
``make bist-runs`` on a netlist nor the lockstep mutants and ``LOCKSTEP_EXACT=1`` on the other 11
simulations were run again with the bench of commit 796b518.
