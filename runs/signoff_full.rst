Whole sign-off runs
===================

Run ``signoff_full1`` is the first whole sign-off run, on the layout that ``make finish
handoff`` built at commit 25cdf92 (the comb grid with one-piece trunks), with the kit's extra
DRC rules left out as the configuration says. It took 26 minutes.

.. code-block:: text

   PASS  lock design size bench placement structure grid antenna coverage crossings macros
         equiv parasitics electrical corners slack constrained clocks sdc gatesim power
         mutants rtl routing lvs drc goals
   FAIL  ir           0 of 2 items passed, 880 s
           fail drop/VDD: 1.7378 % (at most 1.6), 20.9 mV at clkbuf_leaf_20__001271_ (4520.71, 679.959)
           fail drop/VSS: 5.0172 % (at most 1.6), 60.2 mV at g_strip[1]...fifo_word[0][13] (17.703, 736.797)
   ERROR record       runs/signoff.csv has no row for masthead_enc
   SIGNOFF FAIL masthead_enc (not signed off): 28 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +1.048 ns (func and bist, slow corner)
   * - hold slack, worst
     - +0.080 ns (shift, fast corner)
   * - clock skew, latency, clock pin slew
     - 0.475 ns, 2.594 ns, 56.9 ps
   * - power on ``test=dense``
     - 91.1 mW (clock 27.1 mW)
   * - placed cells, utilization
     - 70,987, 55.9%
   * - lines and branches covered
     - 99.1%, 98.0%
   * - mutants caught, all and control
     - 86.7%, 90.0%
   * - router and DRC markers
     - 0, 0

The drop map did not look like a grid fed from its ends. On VSS the drop was 35 to 60 mV
over the whole die and lowest at the centre, not at the pins. The solver's current file
showed why: it models a wide TopMetal1 trunk as parallel lines, and the lines that carry the
pins' current run the whole length with the same current, joined to the fingers' line only
where another shape crosses them. The physical trunk is one piece of metal, so the real drop
is far lower, but the check is the sign-off command's.

Two changes followed. The kit's extra rules had found Slt.c.TM1 on the trunks, so each trunk
is now drawn as stripes under 30 um. The bridges between the stripes cross the whole trunk
band at every finger and at both ends, so that the solver joins all of its lines there.
The figures of those runs are in ``grid_stripes.rst``.
