Integration notes
=================

Masthead-ENC is placed once per sensor segment, between the segment's link receiver (south)
and the output link (north), with the AXI4-Lite fabric and the test controller at the west
end. These notes give what the chip must provide and what it gets from the hand-off views.
Release 1.5 lays the block out afresh, on the outline, pins and macro places of release 1.2,
from release 1.4's RTL with the changes of releases 1.4.1 and 1.5, and release 1.5.1 gives
that layout new timing models. Release 1.4.1 was a change in
the metal and via layers alone on release 1.4's base layers. Figures name the run that produced
them (``runs/``).

Release 1.5.1
-------------

Release 1.5.1 is release 1.5's layout (final.def cec9d698) with new timing models; the GDS,
netlist, abstract, SPEF and SDCs are release 1.5's. In the models, the late clock-to-output
arcs and the setup arcs (but those of the two reset pins) are the timer's own figures on the
routed design, where release 1.5's were the model writer's, which lay up to 9.8 ps (late
output) and 11.7 ps (setup) above them at slow (Hand-off views).

Release 1.5
-----------

Release 1.5 is a new layout, so every mask, the netlist, the SPEF, the timing models and the GDS
are new. For the chip it changes this against release 1.4.1:

- ``STATUS.BUSY`` reads 1 from the cycle that commits a band until its strips have coded it,
  with ``FRAME_OPEN`` in the same cycle, and while any written command waits for a running
  core. A driver that polls ``BUSY`` for an idle block before a core reset or a change of
  configuration can rely on it at the end and the start of every frame. ``REVISION`` reads 2.
  Every other register bit and every port behaves as in release 1.4.1, cycle for cycle.
- The AXI4-Lite master must be in reset whenever ``rst_cfg_n`` is asserted (Resets), as the
  block's timing now assumes.
- The mode SDCs time the paths from each synchronized reset through its clears
  (``sta_preset_clear_arcs_enabled`` with the exceptions of ``constraints/resets.sdc``). The
  timing models carry the core reset's paths into the ports, where ``s_axis_tready`` and the
  output stream fall up to about 2 ns later than on a clock edge alone at slow, and leave out
  the cfg reset's into the AXI4-Lite outputs. A chip that times the netlist flat sets the
  variable too.
- The abstract keeps release 1.2's pins and outline (``make check-abstract``).

Release 1.4.1
-------------

Release 1.4.1 is a metal-only ECO on release 1.4's base layers, built from two flops and ten
gates of spare groups 0 and 1 at the west end of the core. For the chip it changes this:

- ``BIST_RESULT`` bits 17:16 read ``BIST_COUNT``, the BIST commands that the core has started,
  modulo 4, and ``STATUS`` bits 31:28 read ``REVISION``, 1 on this release. Both read 0 on
  release 1.4. Software reads ``REVISION`` first (Memory BIST below gives the rule for the
  count). Every other register bit and every port behaves as in release 1.4, cycle for cycle.
- Masks: only Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ from release
  1.4's GDS. Metal1, TopVia1, TopMetal1 and every layer below Metal1 are release 1.4's, so the
  base layers and the lower and upper metal of release 1.4 stand (``make eco-masks`` at tag
  ``v1.4.1``, run in the release record).
- The abstract, the pins and the outline are release 1.4's. The netlist, the SPEF, the timing
  models and the GDS are new, and are built from the ECO'd layout.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 4,534.56 x 1,028.16 um (4.66 mm2), origin at the lower-left corner
   * - core
     - 4,515.36 x 1,005.48 um, 9.60 um inside the die east and west, 11.34 um north and south
   * - signal pins
     - Metal4 on the south and north edges, Metal3 on the west edge
   * - supply pins
     - TopMetal1, three for each rail at each short end (west and east)
   * - layers used by the block
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
   * - layers free for the chip over the block
     - TopMetal2 only

The outline is fixed. Release 1.4 is meant to keep the abstract of release 1.2 (outline, pins
and their layers and places, obstructions), so a chip that placed release 1.2 needs no change
of floorplan. No comparison of release 1.4's abstract with release 1.2's is recorded yet. The
abstract (``masthead_enc.lef``) has obstructions on Metal1 to
TopMetal1 over the whole block, apart from the pins, and nothing on TopMetal2. The sensor
stream and ``clk_core`` are at the centre of the south edge, the output stream at the
centre of the north edge, and AXI4-Lite, ``cfg_clk``, ``rst_cfg_n`` and the test ports on
the west edge. ``rst_core_n`` is on the south edge beside ``clk_core``. Every signal pin is
listed with its edge, layer and position in ``pin_table.rst``, which ``make pin-table``
writes from the routed database. ``make check-abstract`` holds the abstract's pins to the
same database.

Clocks and modes
----------------

The block comes in two speed grades on the same outline, pins and function. The views built
from tags ``v1.2``, ``v1.3``, ``v1.3.1`` and ``main`` serve the 160 MHz grade, ``clk_core`` at
6.25 ns and ``cfg_clk`` at 12.5 ns (3.125 ns high, 9.375 ns low). The views built from tag ``v1.1`` serve
the 140 MHz grade of the specification, ``clk_core`` at 7.142 ns. A chip must take every view
of one tag, since the models' arcs and the SDCs carry the grade's period.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func`` and ``bist``
     - period in ``shift``
   * - ``clk_core``
     - port, from the chip's 160 MHz clock (same source as the link receiver's)
     - 6.25 ns
     - 50 ns
   * - ``clk_cfg``
     - generated inside the block, ``clk_core`` divided by 2 through a clock gate
     - 12.5 ns
     - 50 ns, the gate held open by ``test_mode``
   * - ``cfg_clk``
     - output port, ``clk_cfg`` forwarded through its own buffer
     - 12.5 ns
     - 50 ns

The AXI4-Lite fabric must be clocked by ``cfg_clk``. The port budgets of the AXI4-Lite pins
are set against that pin, so the fabric sees its own clock with the block's insertion delay
already in it. The streams are timed against ``clk_core`` at the pin.

The chip writes these lines for the block's clocks, with the block instantiated as ``u_enc``
and ``clk_core`` created where the chip's 160 MHz clock starts (here a port). They are the
clock lines of ``checks/chip_harness.sdc``, with which the chip-level harness is timed
(below), and ``make check-handoff-timing`` fails if they differ from that file. They hold
for the timing models and for the routed netlist alike, and name no multicycle or false
path: the AXI4-Lite paths get the two ``clk_core`` periods of ``cfg_clk`` from the clock
itself, and their hold check stays on the launching edge.

.. code-block:: tcl

   create_clock -name clk_core -period 6.25 [get_ports clk_core]
   set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
   set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
   create_generated_clock -name cfg_clk -source [get_pins u_enc/clk_core] -master_clock clk_core \
     -edges {1 2 5} [get_pins u_enc/cfg_clk]
   set_clock_uncertainty -setup 0.43 [get_clocks cfg_clk]
   set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
   set_propagated_clock [all_clocks]
   set_case_analysis 0 [get_ports {test_mode scan_en}]

``cfg_clk`` is ``clk_core`` divided by two through the block's clock gate. It is high for
the high phase of every second ``clk_core`` cycle, half a ``clk_core`` period, and low for
the next one and a half periods (edges 1, 2 and 5). The uncertainties are those that the
block was signed off with; the chip may set its own. In ``bist`` the lines are the same. In
scan shift the chip times the netlist and SPEF with ``masthead_enc_shift.sdc`` instead,
since the models do not cover that mode.

While ``rst_core_n`` and ``rst_cfg_n`` are both asserted, ``cfg_clk`` is held low. It
starts again a few ``clk_core`` cycles after their release (Masthead-ENC interface,
Register clock), so a fabric whose reset is released together with the block's resets is out of
reset before its first ``cfg_clk`` edge. Fabric flops with an asynchronous clear are reset
all the same. Logic that is reset synchronously, or through a synchronizer that needs clock
edges to assert, is never reset. The chip's fabric reset must therefore do one of the
following:

- pass through a reset synchronizer of its own on ``cfg_clk``, which asserts asynchronously
  and releases on ``cfg_clk``. The fabric then enters reset at once and leaves it after the
  second ``cfg_clk`` edge.
- stay asserted for at least five ``clk_core`` cycles after the release of ``rst_core_n``
  and ``rst_cfg_n``, so that it is still asserted at the first ``cfg_clk`` edge. The five
  cycles allow for the point in a ``clk_core`` cycle at which the pins are released and for
  one edge more in the block's synchronizers.

With ``test_mode`` at 1 the gate is held open, so ``cfg_clk`` follows ``clk_core`` under any
reset and the fabric is clocked while in reset.

Timing the routed netlist flat also needs the block's own register clock, which the
models carry inside their arcs: the ``clk_cfg`` line of ``masthead_enc_func.sdc``, with
``u_enc/`` in front of its pin.

The hand-off views are ``build/handoff/masthead_enc_MODE.sdc`` for the modes and
``masthead_enc_CORNER.lib`` with ``masthead_enc_CORNER.spef`` for the corners. They are
used as follows.

.. list-table::
   :header-rows: 1

   * - chip mode
     - SDC
     - Liberty and SPEF
   * - operation
     - ``masthead_enc_func.sdc``
     - ``slow`` (1.08 V, 125 C, max RC) for setup, ``fast`` (1.32 V, -40 C, min RC) for
       hold, ``typ`` (1.20 V, 25 C) for power and nominal checks
   * - memory BIST
     - ``masthead_enc_bist.sdc``, as ``func`` with the macros' BIST enables held at 1
     - as in operation
   * - scan shift
     - ``masthead_enc_shift.sdc``, ``test_mode`` and ``scan_en`` held at 1
     - as in operation
   * - scan capture
     - ``masthead_enc_capture.sdc``, ``test_mode`` held at 1, ``scan_en`` timed
     - as in operation

The Liberty models are written in the ``func`` mode, each corner in a session of its own, and
from constraints without the driving cell of the inputs. Each corner's SPEF and model use the
extraction rules with that corner's wire capacitance (1.12 times nominal at slow, 0.88 at
fast), as sign-off times it. ``make check-handoff-timing`` compares every model with the
routed design at its corner (``runs/handoff_views.rst``), and times the chip-level harness of
``checks/chip_harness.py`` under the lines above, once around each corner's model and once
around the routed netlist with that corner's SPEF (``runs/chip_harness.rst``); its limit is
10 ps on every arc and on every harness path's setup and hold slack. Release 1.5.1's models
agree with the routed design within 3.4 ps an arc, and the harness within 3.9 ps at slow,
3.6 ps at typical and 3.3 ps at fast (run ``release_1_5_1``). Note the following limits of
the models:

- The ``bist`` mode has the same clocks and port budgets as ``func``. The ports of shift and
  capture have 40% of the 50 ns period each way and are not modelled. A chip that times scan
  uses the netlist and SPEF with ``masthead_enc_shift.sdc`` and ``masthead_enc_capture.sdc``.
- ``cfg_clk`` is a clock output of the models, with its delay from ``clk_core`` (rise and
  fall, early and late), and every ``s_axil_*`` arc is related to ``cfg_clk``. The model
  writer relates every arc to ``clk_core``; ``flow/model_cfg_clk.py`` relates the
  AXI4-Lite arcs to ``cfg_clk`` and says so in the file. The table's clock axis is the
  transition at ``cfg_clk``, which stands for the chip's load on that pin; the arcs are
  cut at a ``clk_core`` transition of 0.1 ns at the block's pin. OpenSTA reads these arcs
  with warning STA-1212 (timing group from an output port) and times them as written.
- A timer credits no common clock path between ``cfg_clk`` as the chip defines it and the
  block's own ``clk_cfg``, both generated from ``clk_core``. Flat timing therefore gives the
  AXI4-Lite paths none of the block's common clock path, and the models take none either:
  both are pessimistic by that credit, up to 0.22 ns at the slow corner
  (``runs/chip_harness.rst``).
- A timer takes gate inputs that carry one signal as switching together and shortens their
  early delays. A chip that drives several AXI4-Lite or stream inputs from one register
  sees this in flat timing and not with the models.
- The models carry the 5% derates in their setup and hold arcs, and no clock uncertainty.
  Their delay arcs, ``cfg_clk``'s included, are without derates: the chip derates the
  model as a cell, as the harness does with 5% early and late.
- The model writer's early clock-to-output arcs and hold arcs are the timer's figures, but
  its late clock-to-output arcs and setup arcs lie above them. ``flow/late_arcs.tcl`` and
  ``flow/model_late_arcs.py`` set those to the timer's figures at every ``clk_core``
  transition of the tables, with no load beyond each output's own net and with ideal
  inputs; the load and data transition dependence is the writer's
  (``runs/model_arcs_1_5_1.rst``). The setup arcs of ``rst_core_n`` and ``rst_cfg_n``
  stay as the writer wrote them, since the block's constraints bound those pins by a path
  delay of one core period into their synchronizers (``constraints/func.sdc``).
- Around the routed netlist, the harness gives the block's port nets no wire delay (their
  far pins are the harness's, not in the block's SPEF), which the models carry: about
  1.3 ps on ``clk_core`` and up to 1.6 ps on an output at slow. Around the model, setup
  slack is up to 3.9 ps smaller and hold slack up to 3.7 ps larger than around the netlist,
  at the captures of the output stream.

Resets
------

- ``rst_core_n`` and ``rst_cfg_n`` are asynchronous, active low, and may be asserted alone.
  Each must stay low for at least three ``clk_core`` cycles. At power-up both must be
  asserted together.
- Both are synchronized on ``clk_core`` inside the block, so they assert and release on a
  clock edge.
- The AXI4-Lite fabric gets no ``cfg_clk`` edge while both resets are asserted. Its reset
  must follow the rule in Clocks and modes.
- The AXI4-Lite master must be in reset whenever ``rst_cfg_n`` is asserted, with a reset that
  asserts with the pin (an asynchronous clear, or a synchronizer that asserts asynchronously).
  The slave's ready, valid and read data outputs fall at the ``clk_core`` edge that the
  block's synchronizer gives, which need not be a ``cfg_clk`` edge, and that change is not
  timed to ``cfg_clk``.
- The output link's receiver must be reset by ``rst_core_n`` too. A core reset drops every
  word not yet taken and the tiles in flight, so a receiver that kept its state would join
  two tiles.

.. list-table::
   :header-rows: 1

   * - reset
     - seen at the ports while it is asserted
     - after the release
   * - ``rst_core_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` low. AXI4-Lite is served, and every
       core-domain register reads its reset value with ``STATUS.CORE_RESET`` at 1
     - the stream starts with the next frame (``tuser``) and frames are counted from 0. A
       command written before the reset is cancelled, a BIST included, and one written during
       it is taken after the release
   * - ``rst_cfg_n``
     - every AXI4-Lite ready and valid output low. The streams go on
     - the first access in the next cycle is served; a command not yet taken by the core
       is cancelled
   * - both
     - all of the above
     - as for each

The link receiver may keep ``tvalid`` high through a core reset. The block takes nothing
until the reset is released.

Streams
-------

- The sensor stream must present frames of 512 lines of 64 beats. Malformed frames are
  repaired as the specification says and counted in ``ERROR_COUNT``.
- The output stream interleaves the eight strips word by word. The receiver must
  demultiplex by ``m_axis_tuser`` and treat ``m_axis_tlast`` as the end of that strip's
  tile, not of the stream. Each frame gives 32 tiles per strip, in position order.
- A decoder must restart its statistics for the frame whose number ``CLEAR_FRAME`` gives,
  counting frames on the output stream from 0 after each core reset.

Power
-----

Supply enters only at the twelve TopMetal1 pins. The chip must join all of them to its
trunks. The block's grid is a comb on TopMetal1 with Metal5 ties over the macros
(Floorplan, Power grid).

The block is flat: one level. The specification's limit of 2% per rail at 1.25 times the
peak load is shared between the block, from its twelve supply pins to its cells, and the
chip's trunks up to those pins. Since release 1.3 the memory BIST runs in four groups of two
strips, and each group's March phase draws about 47 mW, so the peak load is the typical frame:
64.6 mW at 160 MHz, against 58.5 mW for the dense run. Release 1.2 ran all 16 macros at once,
and its March phase drew 108.3 mW. Sign-off solved the static drop of each workload with the
twelve pins as the only sources, and the figures below are at 1.25 times each run's own power
(``make power-runs power-peak``, ``make power-summary``, on release 1.4's layout, final.def
sha256 59efe18c, release run ``release_1_4``). At 1.25 times the typical frame the block takes
0.59% on VDD and 0.67% on VSS, which leaves 1.41% and 1.33% to the chip.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - drop VDD
     - drop VSS
     - current density, % of the DC limit
     - most loaded pin
   * - dense run
     - 58.5 mW
     - 0.54%
     - 0.60%
     - 41.3%
     - 13.16 mA
   * - typical frame
     - 64.6 mW
     - 0.59%
     - 0.67%
     - 46.7%
     - 14.54 mA
   * - BIST group 0, strips 0 and 7
     - 47.0 mW
     - 0.36%
     - 0.47%
     - 42.3%
     - 11.22 mA
   * - BIST group 1, strips 1 and 6
     - 47.0 mW
     - 0.36%
     - 0.53%
     - 34.8%
     - 11.12 mA
   * - BIST group 2, strips 2 and 5
     - 47.0 mW
     - 0.61%
     - 0.71%
     - 60.5%
     - 10.71 mA
   * - BIST group 3, strips 3 and 4
     - 46.9 mW
     - 0.56%
     - 0.71%
     - 42.0%
     - 10.70 mA

The middle groups draw less than the typical frame but load the mid-block rails more: the
worst current density, 60.5% of the limit, is on one 0.44 um piece of a VSS Metal1 rail at
(3,146, 699) um in group 2's run (release 1.3.1: 50.1%, also group 2).

The peak current of each supply pin is its static current at 1.25 times a run's power.
``make check-taps-peak`` reads it from sign-off's grid solution of each run, in which each
pin's lead has its own line of nodes, and writes it with the pin boxes to
``build/checks/peak/RUN/tap_current.txt``; ``make check-taps`` writes the dense run's to
``build/handoff/tap_current.txt``. The most loaded pin of the block is VDD west, inner stripe,
at 14.54 mA in the typical frame. The camera's sixteen chips may run their BIST on one register
write, so the BIST's current per pin is given below, the largest over the four groups.

.. list-table::
   :header-rows: 1

   * - pin (y range in um)
     - west end
     - east end
   * - VDD, 916.82 to 936.82
     - 11.22 mA (group 0)
     - 9.64 mA (group 1)
   * - VDD, 974.38 to 994.38
     - 7.55 mA (group 2)
     - 7.32 mA (group 2)
   * - VDD, 1,003.17 to 1,023.17
     - 6.80 mA (group 2)
     - 7.19 mA (group 2)
   * - VSS, 5.00 to 25.00
     - 8.51 mA (group 2)
     - 7.83 mA (group 2)
   * - VSS, 62.56 to 82.56
     - 8.33 mA (group 0)
     - 7.60 mA (group 1)
   * - VSS, 91.35 to 111.35
     - 9.00 mA (group 1)
     - 8.72 mA (group 0)
   * - each rail, at each end
     - VDD 25.3 mA (group 1), VSS 25.2 mA (group 0)
     - VDD 23.9 mA (group 2), VSS 23.9 mA (group 1)

Release 1.2's BIST drew up to 24.59 mA at one pin and 57.1 mA at one end of a rail.

Each pin is 6 um deep from the die edge and 20 um high.

Test
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``, of 787 or 788 flops on release 1.2's layout
       (12,597 scan flops), to which release 1.4 adds the spare flops. Each
       chain takes a band of the core from south to north and starts and ends at the west
       end, beside its pins
   * - lockup latches
     - 1, in the chain that holds the 56 ``clk_cfg`` registers, where it passes from them to
       ``clk_core``
   * - shift and capture clock
     - ``clk_core`` at 50 ns (20 MHz), ``clk_cfg`` follows it with ``test_mode`` at 1
   * - ``test_mode``
     - 1 for the whole test: it opens the ``clk_cfg`` gate and routes both reset pins past
       their synchronizers to every asynchronous clear
   * - ``scan_en``
     - 1 to shift, 0 to capture, timed at 40% of the 50 ns clock in both. It is also the
       test enable of every clock gate but the ``clk_cfg`` gate
   * - resets in test
     - held high (released) while the chains shift. In capture both pins reach every
       asynchronous clear through the test bypass and are timed as test inputs at 40% of the
       50 ns clock, with recovery and removal at every clear, so capture patterns may pulse
       them
   * - leaving test mode
     - both resets asserted while ``test_mode`` falls, since the clears then change from the
       pins to the synchronizers, which hold the last shifted bits
   * - SRAMs
     - every chip select, write enable, BIST enable and BIST access is held at 0 at the macro
       pins while ``test_mode`` is 1, so no shift or capture cycle writes, reads or tests a
       macro. The macros' inputs and read path are not observed by scan, and the memory BIST
       covers them apart from the functional address, data and enable pins
   * - in operation
     - ``test_mode``, ``scan_en`` and ``scan_in`` tied to 0

The chains are stitched by location after placement and hold no macro. Before release 1.4
the SRAM enables took scan data in shift and capture, so their contents and read data had to
be treated as unknown, and capture held both resets by case analysis. ``make check-scan``
simulates the shift of every chain, a reset test for each pin with the clock held (exactly
the flops of that pin's domain are cleared) and counts every macro enable in shift and
capture. Capture is timed with ``masthead_enc_capture.sdc`` on the netlist and SPEF, like
shift. Spare cells placed for a later metal-only change hold one scan flop a group, which is
stitched into a chain like any other flop, with its reset tied inactive so that it belongs to
no reset domain.

Memory BIST
-----------

Software runs the BIST as follows.

1. Write 1 to ``CONTROL.BIST_START`` (bit 1 at 0x004). ``STATUS.BIST_PENDING`` reads 1.
2. The block finishes the frame in progress and then holds ``s_axis_tready`` low. The link
   receiver must hold the next frame until the input is released.
3. When the strips have drained, the BIST runs in four groups of two strips, one group after
   another: strips 0 and 7, then 1 and 6, 2 and 5, and 3 and 4. Each group tests its four
   macros with March C- (two data backgrounds, 10 operations on each of 256 words per
   background, so 5,120 accesses a macro) in 5,131 cycles. ``STATUS.BIST_BUSY`` reads 1.
4. ``STATUS.BIST_DONE`` rises 20,525 ``clk_core`` cycles after the first group's start, and
   the input is released.
5. Read ``BIST_RESULT`` (0x00C): one fail bit per macro, valid while ``BIST_DONE`` is 1.
   ``STATUS.BIST_FAIL`` is 1 when any bit is set.

The input hold covers the drain, the BIST and the restart. It stays within one frame time
(32,800 cycles) while the last tiles of the frame keep to 0.8 decisions per count. A slower
last tile, or back-pressure on the output stream, lengthens the drain before the BIST. The BIST
raises a statistics clear for the next frame, as the decoder must know. A core reset cancels a
BIST that is pending or running, also between two groups. ``BIST_DONE`` then stays 0 and no
BIST starts after the release, so software must write ``BIST_START`` again.

Release 1.4 adds the read-only register ``BIST_PREVIOUS`` at 0x020. Bits 15:0 hold the fail
bits of ``BIST_RESULT`` and bit 16 the ``BIST_DONE`` flag, as they were when the core last took
a BIST start from idle. Every such start copies them at the ``clk_core`` edge that clears
them, a start merged into one already pending copies nothing, and a core reset clears the
register. Release 1.3.1 decodes nothing at 0x020 and reads 0 there.

A ``BIST_START`` written while a BIST runs is held in ``CONTROL`` and taken when the BIST ends.
``BIST_DONE`` is set for one cycle and the input is released in the cycle after it. A frame
whose first beat is taken in that cycle is completed first, and the second BIST follows its
drain. With no beat offered, the second BIST starts four ``clk_core`` cycles after
``BIST_DONE`` is set. A ``STATUS`` read can find that ``BIST_DONE`` at 1 at one ``clk_cfg``
edge at most, so software must not wait for it. From the ``clk_core`` edge after the one that
sets ``BIST_DONE``, ``BIST_PREVIOUS`` reads the first command's outcome and ``BIST_RESULT``
reads 0. When the second command ends, ``BIST_DONE`` and ``BIST_RESULT`` give its outcome, and
``BIST_PREVIOUS`` keeps the first command's until the next start taken from idle. Software
that writes two commands therefore reads the first one's outcome from ``BIST_PREVIOUS`` and the
second one's from ``BIST_RESULT``. The interface (Requests that meet) gives the cycles of a
start written at ``BIST_DONE`` and after each reset.

While a BIST start is pending, a ``tuser`` that cuts the open frame ends that frame for the
BIST. The cutting beat is taken and ``s_axis_tready`` is 0 from the next cycle. The cut frame is
closed as for any cut (counted in ``ERROR_COUNT``), the strips drain and the BIST runs. The
cutting beat is kept and belongs to no frame meanwhile, so ``FRAME_OPEN`` reads 0 and
``FRAME_COUNT`` does not count it. In the cycle after ``BIST_DONE`` is set, the beat becomes
the first beat of a new frame and the ready rises, so the rest of that frame follows at one
beat per cycle. A sender that cuts every frame therefore no longer keeps a BIST waiting. Release
1.3.1 took the cutting beat as a new frame and completed that frame before the BIST.

From release 1.4.1, software can tell two ``BIST_START`` writes that ran as one BIST from a
held pair by ``BIST_COUNT`` (``BIST_RESULT`` bits 17:16). It reads the count before the first
write, waits until one ``STATUS`` read gives ``BIST_DONE`` at 1 with ``BIST_PENDING`` and
``BIST_BUSY`` at 0, and reads the count again. One more means one BIST, whose outcome is in
``BIST_RESULT``. Two more means two, the first outcome in ``BIST_PREVIOUS`` and the second in
``BIST_RESULT``. This holds for any cycle of either write, as long as no core reset falls
between the reads, since a core reset clears the count. A register-port reset alone leaves it.
The interface (Registers, Requests that meet) gives every case.

The camera's sixteen chips can start their BIST on one register write, and each then draws
its group's current, not that of all 16 macros (see Power).

History: the erratum of releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On releases 1.2 and 1.3 (tags ``v1.2`` and ``v1.3``), a second BIST held during a first one
started in the cycle after the release while a frame streamed in, so the frame was coded
wrongly and its tiles were written into macros under test. The bench's ``bist_handover`` run
shows it: on release 1.2's RTL a macro's BIST enable rose with 6 of the frame's 32,768 beats
taken, and the first output word of strip 3 differed. Release 1.3.1 (tag ``v1.3.1``) fixed it,
and release 1.4 keeps the fix. On the earlier releases, software must not write ``BIST_START``
while ``BIST_PENDING`` or ``BIST_BUSY`` reads 1.

Hand-off views
--------------

``make handoff`` builds every view of release 1.5.1 from the layout of ``build/flow`` into
``build/handoff``. Releases 1.3, 1.3.1 and 1.4.1 built theirs from the ECO'd layout at their tags
(``make eco-handoff``). The abstract is meant to be that of release 1.2, and ``make
check-abstract`` holds it to the routed database.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``masthead_enc.gds``
     - merged layout, the kit's cells and SRAMs included
   * - ``masthead_enc.v``
     - routed netlist
   * - ``masthead_enc.lef``
     - abstract
   * - ``masthead_enc_func.sdc``, ``_bist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode, with the port budgets counted from the routed tree
   * - ``masthead_enc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one for each corner; ``cfg_clk`` a clock output, the AXI4-Lite arcs
       related to it
   * - ``masthead_enc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics at each corner's RC
   * - ``tap_current.txt``
     - static current of each supply pin at 1.25 times the dense run's power
