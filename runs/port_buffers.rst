Port buffers
============

The layout of ``eco_timer`` (commit f63c57b) went through sign-off's slack, electrical and
routing checks. Slack passed in every mode at both corners (setup 0.983 ns, hold
0.112 ns), and the router's checker found no marker, open or short. Electrical failed on
one item:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 215 s
           fail port_buffers: 61 ports meet logic with no buffer or pad between: cfg_clk,
           rst_cfg_n, s_axil_araddr[10], s_axil_araddr[11], s_axil_araddr[2] and 56 more

The placement stage had no port buffers of its own. The ports that repair had buffered
for wire length passed, and the short ones at the west end, next to their registers, did
not. ``cfg_clk`` shared the ``clk_cfg`` gate's net with the AXI4-Lite registers.

Fix, in run ``port_buffers`` at commit f63c57b:

- ``flow/place.tcl`` runs ``buffer_ports`` after the scan chains are stitched, and gives
  every signal port that it leaves out (38, the inputs under case analysis among them) a
  ``sg13g2_buf_4`` of its own. The clock ports are left to the clock stage.
- ``flow/clock.tcl`` drives ``cfg_clk`` through its own buffer, which the ``clk_cfg`` tree
  clocks like a register.

That run met a second limit after routing:

.. code-block:: text

   max fanout
   Pin                                   Limit Fanout  Slack
   clk_regs_west/X                           8      9     -1 (VIOLATED)

The tap buffers are dont_touch, and the register tree of the west tap left nine loads on
its root net, which the ECO's ``repair_design`` does not mend on a clock net. Fix, in run
``tap_fanout`` at commit 1ba01bd: after the tree is built, and again after the repairs,
a register net of a tap with more than eight loads is split under one more level of
buffers, by location, evenly for all its loads. The rerun had no fanout violation, and
the check found no net to split.
