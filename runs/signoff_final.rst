Whole sign-off on the final layout
==================================

Run ``signoff_final`` is ``signoff run signoff/masthead_enc.toml --record`` on the layout that
``make finish handoff picture`` built at commit b958810 (striped trunks with Metal5 jumpers),
with the kit's extra DRC rules left out as the configuration says. It took 27 minutes and
wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock design size bench placement structure grid antenna coverage macros parasitics
         crossings electrical corners slack equiv gatesim exceptions clocks constrained sdc
         mutants power rtl
   PASS  ir           2 of 2 items passed, 974 s
           drop/VDD 0.65542 % (at most 1.6), drop/VSS 0.76942 % (at most 1.6)
   PASS  routing      6 of 6 items passed, 1114 s
   PASS  lvs          11 of 11 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masthead_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_full1
     - signoff_final
   * - setup slack, worst (func and bist, slow corner)
     - +1.048 ns
     - +1.103 ns
   * - hold slack, worst (shift, fast corner)
     - +0.080 ns
     - +0.094 ns
   * - clock skew, latency, clock pin slew, port skew
     - 0.475 ns, 2.594 ns, 56.9 ps, 0.273 ns
     - 0.430 ns, 2.578 ns, 56.8 ps, 0.252 ns
   * - power on ``test=dense``
     - 91.1 mW
     - 91.1 mW
   * - static drop, VDD and VSS
     - 1.74%, 5.02% (fail)
     - 0.66%, 0.77%
   * - placed cells, utilization
     - 70,987, 55.9%
     - 71,366, 55.9%
   * - router and DRC markers
     - 0, 0
     - 0, 0

The project's own checks on the same layout, run after it:

.. code-block:: text

   make check-scan SCAN_NETLIST=build/flow/final.v
     SCAN PASS 16 chains shifted over 819 cycles at 50.0 ns
   make check-reset-x
     RESET-X PASS 1846 samples over 928 cycles
   make check-current
     PASS current density at most 57.24% of the DC limit, within 70%
     (worst: VSS Metal1 rail, 0.252 mA over 0.44 um at 1.25 times the dense run's power)
   make check-taps
     PASS 12 supply pins, peak 15.875 mA a pin, 47.625 mA an end
   make check-floorplan
     core 4515.36 x 1005.48 um, utilization 53.26%, 25798 passed, 0 failed

Not run: the kit's extra DRC rules on the merged layout (``signoff/pending``). The tap
currents give each pin of an end an equal share of that end's current.

After this run the bench's ``registers`` run gained a core reset in the middle of a running
BIST. Run ``bench_final`` (``signoff run --only lock,design,bench,gatesim,coverage,mutants``
at commit 44b9b64, on the same layout) passed all six checks: the bench on the RTL,
gate-level simulation of every run on the synthesized and the final netlist, coverage and
mutants.
