Release 1.0.1
=============

Run ``release_1_0_1`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit e6a6f1b beside the project, where the locked limits are compared, with a
build folder of its own. It rebuilt synthesis and every layout stage at 8 threads and gave a
``final.def`` byte for byte equal to that of release 1.0 (sha256 5c1c1711...), so the layout
of this release is that of commit b958810. It took 36 minutes in all, 31 of them in the
sign-off run. ``make signoff`` builds the hand-off views (``make handoff``) before the
sign-off run, and runs ``make check-handoff-timing``, with the chip-level harness, after it.

What changed against release 1.0 is the views and the notes: the timing models relate the
AXI4-Lite arcs to ``cfg_clk`` (``flow/model_cfg_clk.py``), the harness holds them to the
routed netlist (``runs/chip_harness.rst``), ``doc/integration.rst`` gives the chip-side clock
lines and the IR limit as the block's own, and ``signoff/pending`` no longer holds
``limits_ir_share``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design size bench placement structure grid antenna coverage macros crossings equiv
         parasitics electrical corners slack gatesim exceptions constrained clocks sdc power
         mutants rtl routing
   PASS  ir           2 of 2 items passed, 1133 s
           drop/VDD 0.65542 % (at most 1.6), drop/VSS 0.76942 % (at most 1.6)
   PASS  lvs          11 of 11 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1835 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS masthead_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same make call:

.. code-block:: text

   SCAN PASS 16 chains shifted over 819 cycles at 50.0 ns
   RESET-X PASS 1846 samples over 928 cycles
   PASS current density at most 57.24% of the DC limit, within 70%
   PASS 12 supply pins solved, peak 20.725 mA a pin (VDD west at 0.00, 916.82 um), 47.625 mA an end
   25800 passed, 0 failed                                    (check-floorplan)
   PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
   PASS corner slow: 132 arcs, 0 over 0.01 ns, worst -0.0034 ns
   PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 8.2 ps against 10 ps
   PASS corner typ: 132 arcs, 0 over 0.01 ns, worst -0.0024 ns
   PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 6.0 ps against 10 ps
   PASS corner fast: 132 arcs, 0 over 0.01 ns, worst +0.0015 ns
   PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 5.7 ps against 10 ps

The arc check compares 132 arcs a corner where release 1.0 compared 252: the AXI4-Lite
inputs and outputs moved to the harness, and of that interface the arc check keeps the
forwarded clock. ``make handoff`` wrote, for each corner, the line
``132 s_axil_* arcs related to cfg_clk; common clock path credit not taken: up to 0.351 ns``
(slow; 0.228 ns typ, 0.159 ns fast). ``make picture`` in that checkout drew a
``doc/layout.png`` equal to the committed one.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_0`` (04186c3)
     - ``release_1_0_1`` (e6a6f1b)
   * - setup slack, worst (func and bist, slow corner)
     - +1.103 ns
     - +1.103 ns
   * - hold slack, worst (shift, fast corner)
     - +0.094 ns
     - +0.094 ns
   * - clock skew, latency, port skew
     - 0.430 ns, 2.578 ns, 0.252 ns
     - 0.430 ns, 2.578 ns, 0.252 ns
   * - power on ``test=dense``
     - 91.1 mW
     - 91.1 mW
   * - static drop VDD, VSS at that power (limit 1.6%)
     - 0.66%, 0.77%
     - 0.66%, 0.77%
   * - static drop VDD, VSS at 1.25 times (limit 2%)
     - 0.82%, 0.96%
     - 0.82%, 0.96%
   * - current density at 1.25 times, worst; peak supply pin current
     - 57.24%, 20.725 mA
     - 57.24%, 20.725 mA
   * - coverage, lines and branches; mutants, all and control
     - 99.45%, 98.61%; 93.3%, 95%
     - 99.45%, 98.61%; 93.3%, 95%
   * - synthesized and placed cells, utilization
     - 55,065, 71,366, 55.9%
     - 55,065, 71,366, 55.9%
   * - die area
     - 4,662,253 um2
     - 4,662,253 um2
   * - model arcs against the routed design, worst
     - 7.8 ps (252 arcs a corner)
     - 3.4 ps (132 arcs a corner)
   * - chip-level harness, model against netlist, worst
     - not run; 7,145.6 ps with the 1.0 slow model (``runs/chip_harness.rst``)
     - 8.2 ps slow, 6.0 ps typ, 5.7 ps fast

The drop at 1.25 times is the sign-off figure times 1.25; the static solution is linear in
the load. The kit's extra DRC rules are left out of any release run of this size; they ran
on the same layout in run ``drc_extra`` (``runs/drc_extra.rst``) and found no marker. The
density rules were not run.
