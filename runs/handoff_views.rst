Hand-off views per corner
=========================

Run ``handoff_views`` wrote the timing views of the layout that ``signoff_final`` judged
(``build/flow/final.odb``, sha256 478bb977979f..., ``final.def`` 5c1c1711581139f9...) at commit
7a66f86 with the scripts of this record, before they were committed. The scripts
``flow/handoff.tcl`` (all three modes) and ``flow/handoff_corner.tcl`` (slow, typ and fast)
ran with 4 threads each, into ``build/handoff_views``. ``make handoff`` was not run. Commit
207ed48 had changed ``flow/setup.tcl`` after the layout was built, so make would have run the
clock tree, routing, ECO and finish stages again. ``build/handoff`` therefore still holds the
earlier views.

Cause
-----

The corner script extracted both corners with the platform's rules as they are. These hold
one nominal model, so the slow and the fast SPEF carried the same wires. Sign-off times the
same rules with the capacitance 12% higher at the slow corner and 12% lower at the fast corner
(``*C_UNIT 1.12 PF`` and ``0.88 PF`` in its SPEF files), and the resistance unchanged. The
kit's own min and max rule sets move the capacitance of this layout by 11.6% either way.
However, their nominal set gives 1,539 pF of wire against the platform's 607 pF, so they are
not usable as they stand.

Fix
---

``flow/corners.tcl`` writes a copy of the platform's rules for each corner, with every
coupling and ground capacitance scaled by 1.12, 1.00 or 0.88, and each corner is extracted
with its own copy. A typical view was added, and each corner is still written in a session of
its own. The extraction for the mode SDCs no longer writes into ``build/flow``.

.. list-table:: wire capacitance of the SPEF files (pF)
   :header-rows: 1

   * - corner
     - ``build/handoff``, before
     - ``build/handoff_views``
     - ``signoff_final``
   * - slow, max RC
     - 607.36
     - 680.24
     - 654.61
   * - typ
     - none
     - 607.36
     - 584.47
   * - fast, min RC
     - 607.36
     - 534.48
     - 514.33

The ratios between the corners now equal sign-off's. The router's extraction gives 3.9% more
capacitance than sign-off's extraction of the same layout at every corner. Every stage of the
flow uses the router's extraction, so the views stay with it.

Comparison
----------

``make check-handoff-timing HANDOFF_DIR=build/handoff_views`` extracts each corner again,
times the routed database with it and reads the model at the same slews and loads
(``checks/README.rst``). It compares 252 figures per corner: setup and hold constraints of 16
inputs, late and early clock to output delays of 15 outputs, and the delay to ``cfg_clk``,
each for rising and falling data at two slew and load points.

The model carries the SDC's derates in its setup and hold arcs and leaves them out of its
delay arcs, which the top derates as the delays of a cell. No arc carries clock uncertainty.
Compared with the figures as the timer reports them, with derates and uncertainty, the slow
clock to output delays differed by 150 to 160 ps (5% of them), and the setup and hold arcs by
the uncertainty (210 and 50 ps).

The tolerance is 10 ps. That is a fifth of the 50 ps hold uncertainty, so a model error cannot
take up a noticeable part of the hold margin at the top. The differences left are the linear
reading of the model's thinned load tables and its rounding. The largest of them is a setup
arc of ``s_axil_awaddr[2]``, where the model is 6 to 8 ps more pessimistic than the timer. The
wire error of the earlier views moved the worst figure of each group by 20 to 164 ps.

.. list-table:: worst difference, timer minus model (ps)
   :header-rows: 1

   * - interface
     - check
     - slow before
     - slow
     - typ
     - fast before
     - fast
   * - sensor stream
     - setup
     - -72.2
     - +0.5
     - +0.5
     - +31.8
     - +0.4
   * - sensor stream
     - hold
     - +94.6
     - 0.0
     - 0.0
     - -38.0
     - 0.0
   * - sensor stream
     - clock to output
     - +120.2
     - +2.5
     - -1.2
     - -50.5
     - -1.2
   * - output stream
     - setup
     - -56.0
     - +0.4
     - +0.4
     - +23.0
     - +0.4
   * - output stream
     - hold
     - +92.2
     - 0.0
     - 0.0
     - -38.0
     - 0.0
   * - output stream
     - clock to output
     - +117.2
     - -2.9
     - -2.4
     - -49.9
     - -1.4
   * - AXI4-Lite
     - setup
     - -44.4
     - -6.5
     - -7.8
     - +20.5
     - -5.7
   * - AXI4-Lite
     - hold
     - +48.5
     - 0.0
     - -0.1
     - -22.4
     - 0.0
   * - AXI4-Lite
     - clock to output
     - +71.0
     - -3.1
     - -2.2
     - -33.0
     - -1.6
   * - AXI4-Lite
     - ``clk_core`` to ``cfg_clk``
     - +53.0
     - -1.9
     - -0.6
     - -25.2
     - -0.6
   * - test
     - setup
     - -43.5
     - +0.8
     - +0.7
     - +20.8
     - +0.8
   * - test
     - hold
     - +49.9
     - 0.0
     - 0.0
     - -22.8
     - 0.0
   * - test
     - clock to output
     - +163.8
     - -3.4
     - +1.9
     - -74.3
     - +1.5

The before columns hold the models of ``build/handoff`` against the corner's extraction
(``MODEL_slow`` and ``MODEL_fast``). The earlier slow model gave clock to output delays up to
164 ps short and hold constraints up to 95 ps small, and the fast model gave early delays up
to 65 ps long. Both hide hold misses at the top.

.. code-block:: text

   PASS corner slow: 252 arcs, 0 over 0.01 ns, worst -0.0065 ns (s_axil_awaddr[2] setup fall high)
   PASS corner typ: 252 arcs, 0 over 0.01 ns, worst -0.0078 ns (s_axil_awaddr[2] setup fall low)
   PASS corner fast: 252 arcs, 0 over 0.01 ns, worst -0.0057 ns (s_axil_awaddr[2] setup fall low)

Bad input: the slow model against the fast corner
(``HANDOFF_CORNERS=fast MODEL_fast=build/handoff_views/masthead_enc_slow.lib``) fails, and so
does the check on the earlier ``build/handoff``:

.. code-block:: text

   FAIL corner fast: 252 arcs, 251 over 0.01 ns, worst -2.4241 ns (scan_out[15] output_max rise high)
   FAIL build/handoff/masthead_enc_slow.spef holds 71957 nets and 607.36 pF of wire, the corner's
        extraction 71957 nets and 680.24 pF
   FAIL the timer stopped at corner typ

Abstract and pins
-----------------

``make check-abstract HANDOFF_DIR=build/handoff_views`` passed. The abstract is the same file
as in ``build/handoff``:

.. code-block:: text

   PASS 218 signal pins as placed (south 38, north 38, west 142), 12 TopMetal1 supply pins
        (6 VDD, 6 VSS), obstructions on Metal1 to TopMetal1 only

``make pin-table`` wrote ``doc/pin_table.rst`` from the same database.

Open points
-----------

- ``build/handoff`` must be rebuilt by ``make handoff`` once the layout stages are up to date
  again. ``HANDOFF_THREADS`` sets the views' own thread count, so ``THREADS`` can stay at the
  digests' value.
- The model refers the AXI4-Lite arcs to ``clk_core``, and the ``clk_cfg`` registers capture
  every second edge. A top that times them against the nearest ``clk_core`` edge is one core
  period pessimistic, unless it sets a multicycle path of 2 for setup. This was not tried at a
  top.
- The models carry no clock uncertainty, so the top's own uncertainty on ``clk_core`` takes the
  place of the 0.43 ns of ``clk_cfg`` and ``cfg_clk``.
- The models are written from the ``func`` SDC only. The ``bist`` mode has the same clocks and
  budgets, and the ``shift`` mode has no model.
- The comparison uses the router's own timer, which also wrote the models. It was not repeated
  with sign-off's extraction or with OpenROAD.
