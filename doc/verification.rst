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

Lockstep with release 1.1
-------------------------

Clock gates must keep every register's value in every cycle, and the grade of release 1.2
must change no port's cycle behaviour. The bench reads some counters only after a reset
(``STALL_COUNT`` among them), so a gate that loses the last cycle of a stall would pass it.
``make check-lockstep`` runs each of the bench's runs with the RTL of release 1.1 (commit
f5deba4, its modules renamed) beside the current one, on the same inputs, and compares every
output and the value of every register word readable on AXI4-Lite at each edge of
``clk_core``. The first difference fails the run. Both designs start from the same X, and an X
on one side only is a difference. Release 1.2 moves no port's cycle behaviour, so the check
runs without an offset. It failed on a copy of the current RTL whose stall counter was gated
on the stall itself and lost one count per stall, in 9 of the 12 runs (run
``lockstep_stall_mutant_1_2``). It does not compare internal state that reaches no output or
register, test mode, or the netlists.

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
