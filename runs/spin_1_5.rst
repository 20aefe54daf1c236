Release 1.5 layout: reset trees and timed clears
================================================

Release 1.5 is laid out afresh from release 1.4's RTL with the patches of releases 1.4.1 and
1.5, on release 1.2's outline, pins, macro places and grid. The RTL change (``STATUS.BUSY``) and
its bench run are recorded in ``runs/busy_and_reset_paths_1_4_1.rst``. This record covers the
layout: timing the reset clears and building the reset nets so that those paths meet.

Cause
-----

The timer skips the clear-to-output arcs of registers unless ``sta_preset_clear_arcs_enabled``
is set, so no release before 1.5 timed a path from a synchronized reset through the clears of
its domain. Timed on release 1.4.1's layout (run ``arcs_141``), such paths missed by up to
2.53 ns into clock gate enables and 1.56 ns into SRAM pins at slow. The reset net had been left
to the design repair, which built it as chains: from the synchronizer the core reset passed up
to 27 buffers in series, 0.68 to 4.39 ns after the synchronizer's output.

The first trial (``trial_1_5a``) timed the clears in ``func`` and ``bist`` with the arcs on. The
design repair then chained the net again, strip 0's state memory ``A_BIST_MEN`` missed by
1.175 ns after the clock tree, and the 4,056 buffers that placement added overflowed the global
route in 19 places.

Fix
---

- ``constraints/resets.sdc``, sourced by ``func.sdc`` and ``bist.sdc``, turns the arcs on, finds
  the clears of each reset by following its net through buffers, inverters and the bypass
  multiplexer, and excepts three kinds of path with their reasons (``doc/plan.rst``, Clocks and
  resets; the proof for the one inside ``clk_core`` is in ``doc/verification.rst``, Reset
  exceptions).
- ``flow/reset_tree.tcl`` builds each reset net in placement, after the timing-driven placement
  and before the repairs: the buffers that placement put on the net are removed, the clock tree
  builder builds the net from the multiplexer's output under a clock defined there for the
  build alone, to a slew of 0.15 ns, each leaf that drives clears alone is set to
  ``sg13g2_buf_2`` and left to the timing repair, and the levels above are dont_touch.
- Synthesis times the clears as the constraints set them. It sees each reset net unbuffered,
  reports -5.78 ns through the cfg reset's clears and gives 49,837 cells against release
  1.4.1's 48,382. Left untimed there (``trial_1_5d``), it gave 48,436 cells, but sign-off's
  ``rtl`` check then found 524 registers of strip 1's coder in the final netlist unequal to
  the RTL (``signoff_record_1_5b``), so that change was taken back.

.. code-block:: text

   reset tree: u_clock_reset.u_core_sync.q$_DFF_P_ through _043914_ to 12039 loads, 2319 buffers, 92 leaves resized
   reset tree: u_clock_reset.u_cfg_sync.q$_DFF_P_ through _068684_ to 57 loads, 13 buffers, 4 leaves resized

   synchronizer                       clears buffers levels   min_ns  mean_ns   max_ns
   u_clock_reset.u_core_sync.q$_DFF_P_  12035    2373      8    1.635    1.856    2.236
   u_clock_reset.u_cfg_sync.q$_DFF_P_     56      13      3    0.659    0.717    0.737

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``trial_1_5a``
     - clears timed, reset net left to the repair
     - chain of 27 buffers, -1.175 ns after the tree, 19 overflows; stopped
   * - ``trial_1_5b``
     - reset nets built as trees with the builder's defaults (commit df234df)
     - 2,506 buffers in 8 levels, 0 overflows; sign-off ``slack`` and ``electrical`` pass:
       setup +0.152 ns, hold +0.041 ns
   * - ``trial_1_5c``
     - trees built to a slew of 0.25 ns
     - 1,759 buffers in 5 levels; the farthest clears 0.1 ns later behind buf_4 cells on long
       wires, setup +0.037 ns, hold -0.041 ns on a scan input; not taken
   * - ``check_1_5a``
     - sign-off's exception, constraint, clock, crossing, structure, placement, routing and
       antenna checks on ``trial_1_5b``'s layout
     - all pass; 17 exceptions, 45,964 excepted endpoints
   * - ``signoff_record_1_5``
     - the whole sign-off and the project's checks on ``trial_1_5b``'s layout
     - SIGNOFF PASS, but the floorplan check failed: utilization 55.36% over the 55% ceiling,
       the tree's 2,417 ``sg13g2_buf_4`` taking 35,100 um2
   * - ``trial_1_5d``
     - clears untimed in synthesis
     - 48,436 synthesized cells; utilization 55.39%
   * - ``trial_1_5e``, ``trial_1_5f``
     - ``sg13g2_buf_1`` and ``buf_2`` allowed; then a slew limit at the sinks only
     - the builder kept ``sg13g2_buf_4`` leaves for its slew; 55.38%, and the sink limit
       changed nothing
   * - ``trial_1_5g``
     - trees built to a slew of 0.15 ns
     - 1,788 buffers, 55.13%; setup +0.127 ns, hold +0.077 ns
   * - ``trial_1_5h``
     - leaves set to ``sg13g2_buf_2`` and kept dont_touch
     - 54.84%, but setup +0.063 ns into the read data registers
   * - ``trial_1_5i``
     - leaves left to the timing repair (commit 77d470e)
     - 1,362 leaves end as ``sg13g2_buf_1`` and 48 as ``buf_4``; 54.81%, setup +0.123 ns
       (core reset to ``m_axis_tuser[0]``), hold +0.060 ns; final.def f3b2723f
   * - ``signoff_record_1_5b``
     - the whole sign-off on ``trial_1_5i``'s layout
     - sign-off ``rtl`` fails: 524 registers of strip 1's coder in the final netlist reported
       unequal to the RTL, though the equivalence checker proves the placed netlist of the same
       layout equal to the RTL (run ``equiv_1_5i``); synthesis set back to timing the clears
   * - ``trial_1_5j``
     - ``trial_1_5i`` with the clears timed in synthesis again (commit 05be921)
     - 2,319 tree buffers as built (92 leaves set to ``sg13g2_buf_2``), 2,373 after the
       repair, 8 levels; 54.97%, floorplan check passes; sign-off
       ``rtl``, ``equiv``, ``slack`` and ``electrical`` pass: setup +0.153 ns inside the block,
       +0.022 ns from the core reset to ``m_axis_tdata[12]``, hold +0.082 ns; final.def
       cec9d698, taken

The reset paths now bind the grade. Inside the block they keep +0.153 ns at slow (into a
scanner clock gate), above the 0.10 ns that the grade holds back, but the path from the core
reset into the output stream keeps only +0.022 ns against the output budget: the grade's
margin is missed there, while sign-off's slack passes. Release 1.4.1's worst path (+0.562 ns,
strip 5's coder) is no longer the worst.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (slow, ``func``)
     - release 1.4.1, clears timed (``arcs_141``)
     - release 1.5 (``trial_1_5j``)
   * - core reset to its farthest clear
     - 4.39 ns after the synchronizer, chains of up to 27 buffers
     - 2.24 ns after the multiplexer, 8 levels
   * - into clock gate enables
     - -2.526 ns
     - +0.153 ns
   * - into the output stream
     - -0.502 ns
     - +0.022 ns
   * - worst setup under ``constraints/resets.sdc``'s exceptions
     - -2.526 ns
     - +0.022 ns
   * - worst hold
     - +0.060 ns
     - +0.082 ns
   * - utilization
     - 54.81%
     - 54.97%

Hand-off models
---------------

The model writer drops exceptions given with ``-through``, so with the clear arcs on it took
the cfg reset's clears into the AXI4-Lite outputs as ``clk_core`` arcs with falling tables
only, and the converter to ``cfg_clk`` stopped (``handoff_1_5a``). With the arcs off the model
missed the core reset's paths, and ``check-handoff-timing`` found ``s_axis_tready`` falling
2.05 ns later in the routed design (``handoff_1_5b``). The models now keep the core reset's
paths and are written with the cfg reset's tree cut at its multiplexer, and the chip harness
times the netlist the same way (``handoff_1_5c``, ``handoff_1_5d``). Arcs agree within 8.4 ps;
the harness differs by up to 11.2 ps at slow, over its 10 ps limit.

Not run or open
---------------

- The leaves' size is left to the timing repair, so the tree's figures follow the repair of
  each layout; the three slew targets tried were 84 ps, 0.15 ns and 0.25 ns.
- The proof of the exception inside ``clk_core`` is written, with premises that sign-off's
  recovery check and the integration rules hold; no simulation with delays exercises it.
- The release run's figures are in ``runs/release_1_5.rst``.
