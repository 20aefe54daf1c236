Hand-off model arcs against the timer (release 1.5.1)
======================================================

Release 1.5's ``make check-handoff-timing`` failed at slow: around the slow model the chip
harness read up to 11.2 ps less setup slack than around the routed netlist, against the
10 ps limit of the integration notes, at 24 captures of the output stream and at the launch
of ``s_axil_awaddr[2]``. This record gives the runs that found the cause and the change that
mends it (commit 72fef0b). Every run here was made on release 1.5's layout (final.def
cec9d698, rebuilt byte for byte in the project's build folder from commit 07d7d27 at
``THREADS=8``), with the views of ``make handoff`` at ``HANDOFF_THREADS=4``.

The miss, reproduced
--------------------

Run ``handoff_1_5_1b``: ``make check-handoff-timing`` on the views of commit 07d7d27::

    PASS corner slow: 132 arcs, 0 over 0.01 ns, worst -0.0084 ns (scan_out[0] output_max fall high)
    FAIL capture_m_axis_tdata_3 setup: 0.8854 ns around the model, 0.89657 ns around the netlist
    FAIL harness at slow: 280 register checks compared, 80 without a path, worst difference 11.2 ps against 10 ps
    PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 7.7 ps against 10 ps
    PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 5.3 ps against 10 ps

(The arc comparisons at typ and fast passed with -2.7 and -1.8 ps.)

The paths
---------

Run ``harness_1_5_1a`` timed the slow harness in both views and reported the failing paths
pin by pin. For ``capture_m_axis_tdata_3`` both views take the same path: the core reset's
synchronizer, the bypass multiplexer, the reset tree, the clear of
``u_merger.m_axis_tdata[3]`` and the output buffer. Around the model its arrival is
5.17031 ns, around the netlist 5.15920 ns, both with the harness's 5% late derate. Two parts
make the 11.1 ps:

- The model's late arc. Timed in the model's own session (the slow SPEF, the model's SDC,
  the cfg reset's multiplexer cut) without derates and with no load beyond the port's own
  net, the latest arrival at ``m_axis_tdata[3]`` falling is 4.91426 ns at a ``clk_core``
  transition of 0.0966 ns. The model's late table gives 4.92122 ns at that transition and
  at the port's own net capacitance (0.024673 pF, the table's first load point): 6.96 ps
  more. The same 6.96 ps stands at transitions of 0 and 0.3294 ns.
- The netlist view's port nets. The harness reads the block's SPEF under ``u_enc``; the
  block's port nets then keep their capacitance but get no wire delay, since their far pins
  are the harness's and not in the block's SPEF. The block's own timing gives 1.33 ps from
  the ``clk_core`` pin to the root buffer and 1.46 to 1.63 ps from the output buffer to
  ``m_axis_tdata[3]``; the harness's netlist view gives 0 for both.

The launch of ``s_axil_awaddr[2]`` (10.3 ps) comes from the same two parts: the model's setup
arc at the port and its ``cfg_clk`` late arc, and the port wires.

The model writer against the timer
----------------------------------

Run ``model_arcs_1_5_1a`` wrote the slow model again in the model's session under changes
and compared the tables with the timer in the same session, at a ``clk_core`` transition of
0.0966 ns, with no load beyond each output's own net and with ideal inputs:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - derates removed, or cell derates only, or net derates only
     - every delay arc byte for byte the same; check arcs change (``s_axil_awaddr[2]`` hold
       1.43506 ns with the derates, 1.27931 ns without)
   * - a load of 0, 0.01 or 0.05 pF on every output in the session
     - every arc the same
   * - early output arcs (the group with ``sdf_cond``) against the earliest arrival
     - equal within 0.01 ps at all 182 output edges
   * - late output arcs against the latest arrival
     - above it at every edge: 5.7 to 9.8 ps where the latest path runs through the core
       reset's clears (the output stream, ``s_axis_tready``, 13 scan outputs), 0.6 to
       3.3 ps elsewhere; ``cfg_clk`` rise 1.9 ps, fall 1.3 ps
   * - hold arcs against the timer's hold constraint at the port
     - equal (``s_axil_awaddr[2]`` rise 1.43669 ns in both at a transition of 0.1 ns)
   * - setup arcs against the timer's setup constraint at the port
     - above it (``s_axil_awaddr[2]`` rise -1.01807 ns against -1.02600 ns, fall -1.22395
       against -1.23398 ns)

So the writer's early and hold arcs are the timer's, and its late and setup arcs are not.
Why is not known: the writer's source is not on the machine. The excess does not change with
the clock transition, and it is largest on the longest paths.

The change
----------

``flow/late_arcs.tcl``, sourced last in ``flow/handoff_corner.tcl``, times the routed design in
the model's session at every ``clk_core`` transition that indexes the writer's tables. It
lists, for every input port and edge, the hold and setup constraint with the input ideal and
at ``clk_core``'s edge, derated as the writer's check arcs are, and for every output port and
edge the earliest and latest arrival without derates, as the writer's delay arcs are.
``flow/model_late_arcs.py`` fails unless every early and hold table row, read at the output's
own net capacitance or at a data transition of 0, equals those figures within 0.5 ps, and then
moves each row of each late and setup table to the timer's figure, keeping the writer's
dependence on the load or the data transition. A move over 20 ps fails. The setup arcs of
``rst_core_n`` and ``rst_cfg_n``, which the constraints time by a path delay so that the timer
finds no register check, stay as written and are named in the ``Makefile``.
``flow/model_cfg_clk.py`` then relates the AXI4-Lite arcs to ``cfg_clk`` as before.

Run ``handoff_1_5_1a`` made the three models with the change and ran ``make
check-handoff-timing`` on them. Moves by corner:

.. list-table::
   :header-rows: 1

   * - corner
     - late output arcs
     - setup arcs
   * - slow
     - -9.80 ps (``scan_out[4]`` fall) to -0.59 ps
     - -11.72 ps (``s_axil_wstrb[0]`` fall) to +0.01 ps
   * - typ
     - -3.24 ps (``scan_out[9]`` fall) to -0.33 ps
     - -9.51 ps (``s_axil_wstrb[0]`` fall) to +0.01 ps
   * - fast
     - -2.12 ps (``scan_out[12]`` fall) to -0.34 ps
     - -5.74 ps (``s_axil_wstrb[0]`` fall) to +0.01 ps

At each corner 2,746 early and hold table rows equalled the timer within 0.5 ps, and 346 late
and setup tables moved. The check::

    PASS corner slow: 132 arcs, 0 over 0.01 ns, worst +0.0034 ns (scan_out[15] output_max rise low)
    PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 3.9 ps against 10 ps
    PASS corner typ: 132 arcs, 0 over 0.01 ns, worst +0.0025 ns (s_axis_tready output_max fall high)
    PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 3.6 ps against 10 ps
    PASS corner fast: 132 arcs, 0 over 0.01 ns, worst +0.0015 ns (s_axis_tready output_max fall low)
    PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 3.3 ps against 10 ps

.. list-table:: harness, slack around the model less slack around the netlist, ps
   :header-rows: 1

   * - run
     - corner
     - setup
     - hold
   * - ``handoff_1_5_1b`` (release 1.5's models)
     - slow
     - -11.2 (``capture_m_axis_tdata_3``) to +1.3
     - -2.5 to +3.7 (``capture_m_axis_tdata_3``)
   * - ``handoff_1_5_1a``
     - slow
     - -3.9 (``capture_m_axis_tdata_3``) to +1.6
     - -1.7 to +3.7 (``capture_m_axis_tdata_3``)
   * - ``handoff_1_5_1a``
     - typ
     - -3.6 to +1.4
     - -1.5 to +3.3
   * - ``handoff_1_5_1a``
     - fast
     - -3.3 to +1.2
     - -1.4 to +3.0

What is left on the captures of the output stream is the netlist view's missing port wires:
they make its arrival earlier, so its setup slack larger and its hold slack smaller than the
model's, which carries them.

Bad inputs
----------

Run ``model_late_arcs_bad_1_5_1`` fed ``flow/model_late_arcs.py`` the slow figures of
``handoff_1_5_1a`` with one change each; each failed with exit status 1::

    one hold figure 1 ps higher:   FAIL s_axil_awaddr[2] early rise at 0.0966 ns reads 1.43506 ns, the timer 1.43606 ns
    no --keep for the reset inputs: FAIL rst_cfg_n has a late rise arc that the timer does not find
    one late figure 30 ps higher:  FAIL m_axis_tdata[3] late fall at 0.0966 ns reads 4.92122 ns, the timer 4.94426 ns: a move over 0.02 ns
