Integration notes
=================

Masthead-ENC is placed once per segment, between the segment's link receiver (south) and
the output link (north), with the AXI4-Lite fabric and the test controller at the west
end. These notes list what the chip must provide and what it gets.

Clocks and resets
-----------------

- ``clk_core`` must be a 140 MHz clock, from the same source as the link receiver's. It is
  the root of both of the block's clocks.
- The AXI4-Lite fabric must be clocked by ``cfg_clk``, which the block drives at 70 MHz from
  its own ``clk_cfg`` tree, and its port delays are budgeted against that pin. In test mode
  ``cfg_clk`` runs at the ``clk_core`` rate.
- ``rst_core_n`` and ``rst_cfg_n`` are asynchronous and may be asserted alone. The output
  link's receiver must be reset by ``rst_core_n`` too, because a core reset abandons the
  tiles in flight, and a receiver that kept its state would join two tiles.
- ``s_axis_tready`` stays low while the core is in reset. The link receiver may keep
  ``tvalid`` high through the reset, and the block takes nothing until it is released.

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

- Supply enters at three TopMetal1 pins per rail at each short end (twelve pins), under the
  chip's trunks. The chip must join all of them. TopMetal2 over the block belongs to the
  chip.
- The block's static drop is kept within its own share of the IR budget at 1.25 times the
  dense run's power. Since drops add in a hierarchy, the chip's trunks must keep their own
  drop within the rest of the budget. Peak current per pin is given with the hand-off
  views.

Hand-off views
--------------

GDS, the routed netlist, LEF abstract, Liberty timing models per corner, SPEF and the SDC of
each mode are built by ``make handoff``. Figures that rest on a typical-only or abstract
model are marked as estimates where they are reported.
