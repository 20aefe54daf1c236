First ECO and extraction
========================

Run ``eco_first`` at commit 831e0ba, ``make finish`` with 8 threads, the first run of the
ECO and finish stages, on the routed database of ``route_grid``. Both stages then timed the
design right after the extractor, without a SPEF in between.

The ECO reported a hold miss of 0.56 ns on extracted wires, where global route had shown
-0.03 ns:

.. code-block:: text

   eco: before
   eco: setup 1.118 ns, hold -0.564 ns, 0 slew, 0 capacitance, 0 fanout violations

The worst path ran into a tile buffer's A_DIN, with the launching register clocked 0.07 ns
after the macro, where the clock stage had measured a lead of about 0.6 ns. Setup had
gained 0.4 ns at the same time, and every clock latency had fallen by about 1 ns. The
same database timed three ways gave:

.. list-table::
   :header-rows: 1

   * - parasitics
     - SRAM clock (ns)
     - register clock (ns)
     - setup WNS (ns)
     - hold (ns)
   * - extraction alone
     - 1.211
     - 1.464
     - +1.118
     - -0.564
   * - its SPEF, written and read back
     - 1.753
     - 2.327
     - +0.743
     - -0.034
   * - extraction handed to the timer directly
     - 1.753
     - 2.327
     - +0.743
     - -0.034

The extraction alone does not reach the timer in full. The timer mixed the new
capacitances with no wire resistance, so every clock path looked fast. The ECO's own
figures after its repair were read from estimates again, which is why the finish stage
still found -0.53 ns.

Fix: every timing figure on routed wires comes from an extraction written to a SPEF and
read back (ECO, finish, clock report, mode SDCs, timing models). In run ``eco_timer`` at
commit f63c57b, the ECO started from -0.034 ns and ended at +0.116 ns of hold. That run
handed the extraction to the timer by an option of the router's own, which gave the same
figures as the SPEF and which the flow no longer uses. Sign-off then
timed that layout at 0.112 ns of hold and 0.983 ns of setup slack, in every mode at both
corners (57 of 57 slack items).
