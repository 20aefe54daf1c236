Memory BIST with failing macros
===============================

In ``signoff_final`` three mutants of the BIST engine survived: the drain wait before the
BIST enable shortened (#3), ``BIST_RESULT`` not cleared by a new start (#4), and the step
that issues the reads stuck at 0 (#99). The kit's SRAM models never fail, so no run ever
saw a fail bit, and no run checked the operations at the macro pins.

A first version of the fault run forced the read data of the kit's models from the bench,
through ``bind`` into the macro modules. Bench, gate-level simulation and mutants passed with
it, but sign-off's ``design`` check failed, since the bench reached inside the design (run
``bist_fault_bench``)::

   FAIL  design  13 of 14 items passed
     fail bench/inside: 2 places where the bench reaches inside the design:
       tb/masthead_enc_macros.svh:330 bind RM_IHPSG13_1P_256x32_c2_bm_bist, ...

The fix gives the bench its own models of the two macros (``tb/models``): the kit's memory
cores behind a wrapper that applies a fault armed through a package of the bench, and checks
the BIST's operations at the pins. The sign-off configuration names them as the macros'
models, so bench, gate-level simulation, coverage and mutants all use them. Without a fault
armed they behave as the kit's models. The run ``bist_fault`` and the checks are described in
``doc/verification.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_final`` (commit b958810)
     - ``bist_model_mutants`` (commit 2fd2b55)
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - BIST-engine survivors
     - #3, #4, #99
     - none
   * - lines, branches covered
     - 99.09%, 98.01%
     - 99.45%, 98.61%

Mutant #3 is now caught by the idle-cycle check and #99 by the March C- sequence check, both
in the ``registers`` run, and #4 by ``bist_fault`` (``STATUS`` read with ``BIST_FAIL`` set at
the start of the next BIST). Run ``bist_model_bench`` passed design, bench (12 runs), macros
and gate-level simulation of both netlists with these models.

The survivors left in ``bist_model_mutants`` lie outside the BIST engine::

   survivor 1 (all): rtl/zero_run_scanner.sv:299: previous_zrl inverted as the condition of
     'previous_zrl ? 5'd3 : 5'd4', in the logic of next_ctx (strip 6)
   survivor 15 (all): rtl/tile_coder.sv:623: read_pending is never reset (strip 3)
   survivor 102 (control): rtl/strip.sv:98: tile_clear is never reset (strip 1)

No stimulus at the ports makes these three change an output, so they are left as survivors.
Each was simulated with the mutation switched on in a scratch copy of the RTL and the bench,
and every checked output word and its cycle was equal to the unmutated run.

- #1 swaps contexts 3 and 4 of the ZRL flag. Both start from the same state, are used only by
  that flag, and are saved to and restored from the strip's own state memory by the same
  coder, so the swap is a renaming. In ``workload`` strip 6 codes 1,849 decisions in context 3
  and 5,561 in context 4, and the output is unchanged. Only a memory that returns other data
  than was written would show it.
- #15 leaves ``read_pending`` out of the reset. The register keeps clocking during a reset
  with the memory enable at 0, so a reset of two or more edges clears it anyway, and the
  interface asks for three. After a one-edge reset it loads contexts 0 to 3 once, and the
  initial states that the core reset requests overwrite them at the next tile start.
- #102 leaves ``tile_clear`` out of the reset. It is read only with ``tile_start``, and the
  tile register is reloaded in the same cycle, so a stale bit never reaches a tile start.

Run ``mutant_tests_mutants`` (commit 9c7f23a, same bench) drew the same mutants and gave the
same figures. A bench reset of a single edge also showed that the bench's reference resets
only when ``rst_core_n`` is still low two edges after it falls. Such a pulse is shorter than
the three cycles that the interface asks for, and it is not among the bench's runs.

A bench with a tile buffer model that ignores the armed fault failed at the first BIST
(``register 00c reads 0000aaaa, expected 0000ffff``).
