Release 1.0
===========

Two whole runs were made from clean checkouts of commit 04186c3, each with its own build
folder. Both rebuilt synthesis and every layout stage at 8 threads, and both gave a
``final.def`` byte for byte equal to the layout that ``signoff_final`` judged (sha256
5c1c1711...), so the layout of the release is that of commit b958810.

- ``signoff_record`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It gave SIGNOFF
  PASS with 28 checks. The lock check was not applicable, because that checkout lay outside
  the project's folder and found no locked limits beside it. The figures it wrote equal those
  of ``runs/signoff.csv``, so the file did not change.
- ``release_1_0`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a checkout beside
  the project, where the lock is compared. It took 25 minutes for the sign-off run and
  34 minutes in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design bench placement structure grid antenna coverage macros crossings parasitics
         electrical corners slack equiv gatesim mutants exceptions constrained clocks sdc
         power rtl routing size
   PASS  ir           2 of 2 items passed, 926 s
           drop/VDD 0.65542 % (at most 1.6), drop/VSS 0.76942 % (at most 1.6)
   PASS  lvs          11 of 11 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1505 s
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
   PASS corner slow: 252 arcs, 0 over 0.01 ns, worst -0.0065 ns
   PASS corner typ: 252 arcs, 0 over 0.01 ns, worst -0.0078 ns
   PASS corner fast: 252 arcs, 0 over 0.01 ns, worst -0.0057 ns

``make picture`` in that checkout drew a ``doc/layout.png`` equal to the committed one.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_final`` (b958810)
     - ``release_1_0`` (04186c3)
   * - setup slack, worst (func and bist, slow corner)
     - +1.103 ns
     - +1.103 ns
   * - hold slack, worst (shift, fast corner)
     - +0.094 ns
     - +0.094 ns
   * - clock skew, latency, clock pin slew, port skew
     - 0.430 ns, 2.578 ns, 56.8 ps, 0.252 ns
     - 0.430 ns, 2.578 ns, 56.8 ps, 0.252 ns
   * - power on ``test=dense``
     - 91.1 mW
     - 91.1 mW
   * - static drop VDD, VSS at that power
     - 0.66%, 0.77%
     - 0.66%, 0.77%
   * - static drop VDD, VSS at 1.25 times, margin to 2%
     - not recorded
     - 0.82%, 0.96%; 1.18 and 1.04 points
   * - current density at 1.25 times, worst
     - 57.2% of the DC limit
     - 57.2% of the DC limit
   * - peak current of a supply pin at 1.25 times
     - 15.9 mA (equal shares)
     - 20.7 mA (solved per pin)
   * - coverage, lines and branches
     - 99.09%, 98.01%
     - 99.45%, 98.61%
   * - mutants, all and control
     - 86.7%, 90%
     - 93.3%, 95%
   * - placed cells, utilization
     - 71,366, 55.9%
     - 71,366, 55.9%
   * - DRC and router markers
     - 0, 0
     - 0, 0 (extra rules 0 in ``drc_extra``)

The drop at 1.25 times is the sign-off figure times 1.25. The static solution is linear in
the load, since the loads are fixed currents on a resistive grid, so it was not solved again.
The kit's extra DRC rules are left out of any release run of this size. They ran on the same
layout in run ``drc_extra`` (``runs/drc_extra.rst``) and found no marker. The density rules
were not run.
