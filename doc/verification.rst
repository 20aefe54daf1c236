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

The design file lists twelve simulations. Eight of them chain a second run after the first
(``+then=NAME``), so the bench has 20 runs in all. A chained run begins with a core reset and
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
sets ``BIST_DONE`` with none held, and a start written as each reset ends. Each run starts from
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

The limit on ``BIST_DONE`` reads in ``bist_held_results`` was seen to fail on a copy of the RTL
in which a start taken from idle leaves ``BIST_DONE`` set. Run alone on that copy,
``bist_held_results`` stopped with ``the first command's BIST_DONE read as 1 1283 times``.

BIST mutants
------------

Each mutant in ``checks/mutants`` changes one line of the RTL, says in its ``runs:`` header
which simulations must catch it, and is applied to a copy of ``rtl/`` by ``make bist-mutants``.
The target first runs the six simulations that hold BIST runs on the unmutated RTL, and each
must pass. A mutant is caught where a named simulation prints ``BENCH FAIL`` or the simulator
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

All eight were caught in ``build/bench_bist`` (``make bist-mutants THREADS=2
SCHEDULE_BUILD=build/bench_bist``, commit b2287ac), after the six simulations had passed on the
RTL. Before the test-mode pulse no run raised test mode, so no run could catch the last
mutant.

Bench time
----------

Sign-off's bench simulates with Verilator and adds up the wall times of the twelve
simulations. Release 1.3.1 took 49 s against sign-off's guidance of 40 s. With the four chained
runs of release 1.4 the bench now takes 64 s in ``bench_rtl`` (commit ea9a5d3, machine load
about 7 on 15 cores) and 76 s in ``bench_rtl_b`` (commit b2287ac, load about 22). The simulated
time does not depend on the load: 963,000 cycles of 6.25 ns in all.

.. list-table::
   :header-rows: 1

   * - simulation
     - cycles
     - ``bench_rtl``, s
     - ``bench_rtl_b``, s
   * - ``vectors``
     - 221,730
     - 12.5
     - 19.7
   * - ``bist_midframe+bist_handover``
     - 132,236
     - 8.3
     - 10.4
   * - ``bist_fault+bist_schedule``
     - 132,070
     - 10.0
     - 9.9
   * - ``registers+bist_held_results``
     - 90,194
     - 5.1
     - 7.0
   * - ``malformed+bist_cut_frames``
     - 75,476
     - 4.3
     - 7.2
   * - ``both_resets+bist_after_resets``
     - 71,655
     - 5.5
     - 6.2
   * - ``workload``
     - 66,464
     - 5.1
     - 6.6
   * - ``backpressure``
     - 52,814
     - 4.5
     - 3.8
   * - ``core_reset+bist_after_done``
     - 51,980
     - 3.8
     - 4.2
   * - ``clear_midframe``
     - 28,552
     - 1.8
     - 2.5
   * - ``dense``
     - 24,904
     - 2.1
     - 1.8
   * - ``cfg_reset``
     - 15,192
     - 1.2
     - 1.7

The bench could not be brought under 40 s without dropping a check, so the bench time stays
open. Most of the time is spent in BIST commands, whose length the design fixes at 20,525
cycles from the first start pulse to ``BIST_DONE``. The runs complete 18 of them, each to check
that command's outcome (three in ``bist_fault``, three in ``bist_schedule``, one in
``bist_midframe``, two in ``bist_handover``, one in ``registers``, the held pair of
``bist_held_results``, one in ``bist_cut_frames``, two in ``bist_after_done`` and three in
``bist_after_resets``), which is 369,450 cycles. We counted the rises of ``BIST_DONE`` in each
simulation with a scratch copy of the bench, which is not kept. The wait in ``registers`` after
a core reset in a running command (21,393 cycles) must outlast the rest of that command, or a
command that outlived the reset would not be seen. At the 13,200 cycles per second of
``bench_rtl``'s BIST runs this is 30 s. ``vectors`` plays the five cases of the Python model
(199,230 beats, 12.5 s) and ``workload`` two full frames of 32,768 beats, the frame-time figure
and the power activity (5.1 s). Together these come to 47 s. The bench's other fixed waits are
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
     - the patched RTL against the RTL of release 1.2, below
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

Lockstep with release 1.2
-------------------------

The ECO must change the BIST's duration and nothing else. ``make check-lockstep`` runs each run
of ``eco/design.json`` on the patched RTL and bench, with the RTL of release 1.2 (commit
0aaaabc, its modules renamed) beside it on the same inputs. Up to the first BIST start every
output and every register word readable on AXI4-Lite must agree at each edge of ``clk_core``,
and an X on one side only is a difference. Release 1.2 then ends its BIST earlier, and it would
take the beat that the testbench holds for the patched design again in every cycle. It is
therefore given each beat that the patched design has taken, once, at its own pace. From then on
each strip's output words must agree in order, and the register words at each rise of
``BIST_DONE`` and at the end of the run. Each BIST command must take exactly 15,393 cycles more,
and ``STALL_COUNT`` must be larger by the input stalls of those cycles, which is 15,393 where a
beat waits throughout. The macros of the release copy apply the testbench's read faults by read
number themselves.

All 12 runs passed with the schedule run as first written, and the check failed with the extra
duration set to 15,394 and on the stall counter and read gate mutants. The schedule run now also
writes ``BIST_START`` while a command runs. That start is still held at the patched design's
``BIST_DONE``, where release 1.2 had ended the command before the write and taken the start at
once, so the check leaves out the held start's bits there and the fail bits of the command that
follows it, which the schedule run checks itself against the armed fault. The ``bist_handover``
run is left out and the rest of its entry (``bist_midframe``) runs alone, because release 1.2
fails it: its BIST starts with the frame's first beat taken, and the check stopped at a
differing output word. The bench alone holds the patched RTL to the interface there. Output
timing after a BIST, the order of the groups
(which the schedule run checks), state that reaches no output or register, test mode and the
netlists are not compared.

Results
-------

The figures of release 1.4 come from sign-off runs on the RTL and bench of commit b2287ac, at the
6.25 ns period of the 160 MHz grade, each with two cores (``-j 2``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench, 12 simulations (20 runs) on the RTL
     - pass, 76 s in all (over the guidance of 40 s, see Bench time)
     - ``bench_rtl_b``
   * - coverage
     - 99.48% of lines (1,152 of 1,158), 98.90% of branches (539 of 545)
     - ``bench_coverage_b``
   * - mutants
     - 27 of 30, and 20 of 20 in control logic; three more proved equivalent and five set
       aside by sign-off's rule (idle RAM pins and scan mode), all redrawn
     - ``bench_mutants_b``
   * - BIST mutants of ``checks/mutants``
     - 8 of 8 caught, the six BIST simulations pass on the RTL
     - ``build/bench_bist``

Release 1.3.1 reached 27 of 30 and 20 of 20, with 99.48% of lines and 98.52% of branches, so
this release is at the same mutant figures and above them in branches. Every line and branch
that the runs leave out is in ``coverage/uncovered.txt`` of ``bench_coverage_b``: the default
arms of the BIST sequencer, the state table and the strip engine, one arm of the engine's
start and two of the coder's packer.

The three survivors are those of earlier releases, at new line numbers. None is caught by a
run, and we keep them as survivors with these arguments, since no stimulus within the
interface makes them change an output.

- ``zero_run_scanner.sv:409`` (strip 6) inverts ``previous_zrl`` in the choice between
  contexts 3 and 4 of the ZRL flag. The two contexts start from the same state, serve only that
  flag, and are saved to and restored from the strip's own state memory by the same coder, so
  the swap is a renaming. Only a memory that returned other data than was written would show it.
- ``tile_buffer_ram.sv:87`` (strip 3) holds ``read_issued`` at 1, so the read data register of
  the tile buffer loads in every cycle. The kit's model changes the read port's output only at
  an access of that port, and every access is followed by a load in both designs, so an extra
  load takes the value that the register already holds. The proof cannot
  show this because it cuts the macro out. The read gate checker of
  ``make check-lockstep`` fails on it (run ``lockstep_read_gate_mutant`` of release 1.2).
- ``tile_coder.sv:697`` (strip 3) leaves ``read_pending`` out of the reset. The register keeps
  clocking in a reset with the memory enable at 0, so a reset of two or more edges clears it,
  and the interface asks for three.

``make check-lockstep`` was run for ``registers+bist_held_results`` alone, the simulation
that now raises test mode, and passed in lockstep throughout its 90,236 cycles
(``build/bench_lockstep``, commit b2287ac). Not run for this release here: gate-level
simulation of the bench on either netlist, ``check-lockstep`` for the other eleven simulations
and a full sign-off run.
