Striped trunks and the sign-off IR check
========================================

Runs ``grid_stripes3``, ``grid_stripes4`` and ``grid_jumpers`` each took the flow from the
floorplan to the final layout and then ran sign-off's ``power`` and ``ir`` checks alone. All
three ran on the tree of commit 0c4ea6b with the grid script changed as below, so the rest of
the layout is the same. The dense run's power was 91.1 mW in each.

``signoff_full1`` had failed ``ir`` with VDD at 1.74% and VSS at 5.02% (``signoff_full.rst``).
Its drop was lowest at the centre of the die, and its current file showed the lines of the
trunk that start at the pins carrying the same current over the whole length.

- ``grid_stripes3``: each trunk in three 28 um stripes with 14.17 um gaps and 20 um bridges
  across the gaps, for the slit rule (Slt.c.TM1). The kit's deck with its extra rules was
  clean on the grid shapes, and failed when one gap was filled.
- ``grid_stripes4``: four 25.985 um stripes with 2.8 um gaps, so the trunk holds 103.94 um of
  metal again, and bridges across the whole band.
- ``grid_jumpers``: a Metal5 jumper under each bridge away from the macros, joined to every
  stripe by TopVia1.

.. code-block:: text

   grid_stripes3  FAIL ir  fail drop/VSS: 6.8382 % (at most 1.6), 82.1 mV at ...fifo_word[0][13] (17.703, 736.797)
   grid_stripes4  FAIL ir  fail drop/VSS: 7.3944 % (at most 1.6), 88.7 mV at ...fifo_word[0][13] (17.703, 736.797)
   grid_jumpers   PASS ir  drop/VDD 0.65542 % (at most 1.6), drop/VSS 0.76942 % (at most 1.6)

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - setup / hold after the ECO
   * - signoff_full1
     - 1.74%
     - 5.02%
     - +0.984 / +0.059 ns
   * - grid_stripes3
     - under 1.6%
     - 6.84%
     - +1.007 / +0.058 ns
   * - grid_stripes4
     - under 1.6%
     - 7.39%
     - +0.994 / +0.057 ns
   * - grid_jumpers
     - 0.66%
     - 0.77%
     - +0.995 / +0.056 ns

The bridges alone did not help, because the solver joins a stripe's lines only at vias, and
a bridge on the same layer has none. With the jumpers every bridge carries vias into each
stripe, and the profile became the one a grid fed from its ends should give. The VDD trunk
passed already in ``grid_stripes3``, since its inner stripe, which the fingers meet, also
carries the pins with the largest share of the current.

Not checked in these runs: the full kit DRC of the merged layout with the extra rules (the
grid shapes alone were checked), and the other sign-off checks, which the next whole run
covers.
