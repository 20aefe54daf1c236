Chip-level harness
==================

The harness times the block as a chip would: ``checks/chip_harness.py`` puts it into a small
top with one AXI4-Lite fabric register per ``s_axil_*`` bit, clocked from the block's
``cfg_clk`` pin through one chip clock buffer, and one stream register per ``s_axis_*`` and
``m_axis_*`` bit on ``clk_core``. ``checks/chip_harness.sdc`` holds the chip-side lines: the
clocks, with ``cfg_clk`` generated on the block's pin, their uncertainties, the operating
mode, a 0.1 ns transition on ``clk_core`` and 5% derates. There is no multicycle or false
path in it. Each corner is timed once around the corner's model and once around the routed
netlist with the corner's SPEF, and every register's worst setup and hold slack is compared
(``checks/README.rst``, Chip-level harness).

The figures below come from ``make check-handoff-timing`` in the release run
``release_1_0_1`` (clean checkout of commit e6a6f1b, ``runs/release_1_0_1.rst``). The same
target had given the same figures in the project's build folder before that commit, and the
side runs named below were made there, on the same layout and views.

Representation
--------------

The model writer relates every arc to the design's clock input, ``clk_core``. Three ways to
bring ``cfg_clk`` into the model were weighed:

- A Liberty ``generated_clock`` group in the cell. Neither installed timer reads it: a test
  cell with ``divided_by : 2`` on its clock output was timed at the master's period in both,
  without a message. The chip would still have to define the clock itself.
- A setup multicycle of 2 at the chip, as the release 1.0 notes asked. It is an exception
  that the chip has to invent, and it moves the hold check too unless the chip adds a hold
  multicycle and the read direction's exceptions.
- Arcs related to the ``cfg_clk`` output pin itself, with the chip's generated clock on
  that pin. Both timers read them: the router's without a message, OpenSTA 3.1.0 with warning
  STA-1212 (timing group from an output port) once per arc. This is the one taken.

``flow/model_cfg_clk.py`` therefore writes the hand-off's model from the writer's. It moves
each ``s_axil_*`` check and clock-to-output table by the forwarded clock's delay from the
model's own ``cfg_clk`` arc (late for setup and early outputs, early for hold and late
outputs) and gives the tables a first axis of ``cfg_clk``'s transition at that arc's load
points. Two earlier tries missed. With the 180 harness registers straight on the pin, whose
early and late loads differed by 15%, the inputs missed by up to 27 ps; one chip buffer on the
pin, as a chip has, brought them within 7 ps. The outputs still missed by up to 23.5 ps,
since the tables kept the writer's axis points, between which they drifted from the
forwarded clock's delay (14 ps at a ``cfg_clk`` transition of 0.036 ns); the axis of the
arc's own load points brought the worst to 8.2 ps.

Common clock path
-----------------

A timer credits no common clock path between two generated clocks of one master. In flat
timing, the chip's ``cfg_clk`` and the block's own ``clk_cfg`` are such a pair, so an
AXI4-Lite path gets none of the clock path that the block's registers share with the pin.
Around the model, the timer credits the model's ``cfg_clk`` arc as common. A model that
counted the block's real credit was 0.32 ns better than the netlist at slow; the model now
takes none, as flat timing does. Both views are therefore pessimistic by that credit, which
``flow/cfg_arcs.tcl`` measures from the routed design at every corner: up to 0.351 ns at
slow, 0.228 ns at typ and 0.159 ns at fast. With the block's own ``cfg_clk`` line (master
``clk_cfg``) in place of the chip's, the netlist got 0.320 ns of credit on the same path.

Inputs that switch together
---------------------------

The first harness fed every input register from one data port. The timer then took the
block's inputs as one signal switching together and shortened the early delays of gates
they share, by up to 28 ps a gate; no model can know that, and hold slacks differed by up to
138 ps. Each input register now has a data port of its own.

Results
-------

.. code-block:: text

   PASS harness at slow: 280 register checks compared, 80 without a path, worst difference 8.2 ps against 10 ps
   PASS harness at typ: 280 register checks compared, 80 without a path, worst difference 6.0 ps against 10 ps
   PASS harness at fast: 280 register checks compared, 80 without a path, worst difference 5.7 ps against 10 ps

.. list-table:: worst difference between the views, ps, and worst netlist slack at slow, ns
   :header-rows: 1

   * - paths
     - registers
     - slow
     - typ
     - fast
     - netlist slack at slow, setup / hold
   * - fabric into ``s_axil_*`` inputs
     - 29
     - 5.9
     - 4.1
     - 2.3
     - +10.411 / +0.805
   * - ``s_axil_*`` outputs to fabric
     - 37
     - 8.2
     - 6.0
     - 5.7
     - +12.875 / -0.291
   * - stream into ``s_axis_*``, ``m_axis_tready``
     - 36
     - 1.8
     - 1.6
     - 1.5
     - +5.998 / -1.243
   * - ``m_axis_*``, ``s_axis_tready`` to stream
     - 38
     - 5.3
     - 4.4
     - 3.7
     - +3.271 / +2.571

The 20 registers without a path in either view are the unused address bits 0 and 1 of both
channels, ``wdata[31:3]`` and ``wstrb[3:1]`` (the command register takes ``wdata[2:0]``), and
the constant responses ``bresp`` and ``rresp``. Every register and its far-end pin in each
view, at each corner, is listed in ``runs/chip_harness_paths.tsv``, a copy of the
``harness_CORNER.tsv`` files that ``checks/chip_harness_compare.py`` wrote in that run.

The harness is not a closed chip. It has no hold repair and no tree balanced to the block, so
its negative hold slacks are its own: the stream registers are clocked about 2.3 ns before
the block's registers, and the fabric's capture clock runs 0.2 ns past the pin through the
chip buffer. They are compared, not judged.

Side runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the release 1.0 slow model in the harness (``MODEL_slow``), reproduced byte for byte
       by the release 1.0 script
     - ``FAIL harness at slow: ... worst difference 7145.6 ps``: all 66 AXI4-Lite setups one
       ``clk_core`` period short, holds within 2.7 ps
   * - the slow model in OpenSTA 3.1.0 (``sta``) instead of the router's timer
     - 132 warnings STA-1212; every slack within 7.1 ps of the router's timer, clocks equal
   * - ``clk_core`` transition 0.3 ns in the harness SDC, slow
     - worst difference 9.3 ps (the model's AXI4-Lite arcs are cut at 0.1 ns)
