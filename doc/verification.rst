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
       pending and while it runs
   * - ``bist_midframe``
     - a BIST start in mid-frame, the input hold, and the frame after the BIST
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
   * - ``bist_held_results``
     - the outcomes of a held pair of BIST commands in ``BIST_PREVIOUS`` and ``BIST_RESULT``,
       described below with the other BIST runs of release 1.4
   * - ``bist_cut_frames``
     - a BIST start among frames that each cut the one before, described below
   * - ``bist_after_done``
     - a BIST start whose request reaches the core in the cycle in which ``BIST_DONE`` is
       first 1, with no start held, described below
   * - ``bist_after_resets``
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
       ``BIST_DONE`` in one read at most, and the held command must start four cycles after it.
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

The figures come from the release run ``release_1_2``, with the locked bench, at the 6.25 ns
period of the 160 MHz grade.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - bench, 12 runs on the RTL
     - pass
     - ``release_1_2``
   * - gate-level simulation, 12 runs on each netlist from three random starts and all ones
     - pass
     - ``release_1_2``
   * - coverage
     - 99.48% of lines, 98.52% of branches
     - ``release_1_2``
   * - mutants
     - 27 of 30, and 20 of 20 in control logic. Two survivors are those of release 1.0.1
       (``runs/bist_fault.rst``). The third holds a read data gate open and changes no word;
       the read gate checker of ``make check-lockstep`` fails on it
     - ``release_1_2``, ``lockstep_read_gate_mutant``
   * - lockstep with release 1.1, 12 runs, with the read gate checker
     - pass
     - ``release_1_2``
