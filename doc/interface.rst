Masthead-ENC interface
======================

Every port is registered next to its pin. All inputs but the resets are sampled on the
rising edge of the clock in the table, and all outputs change just after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 160 MHz clock (6.25 ns) in this grade, 140 MHz in release 1.1, the only clock input
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - register reset, asynchronous, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - sensor beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - beat accepted when both are high
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk_core``
     - eight 4-bit counts, count ``k`` in bits ``4k+3`` to ``4k``
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk_core``
     - start of frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - end of line
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - coded word valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - word taken when both are high
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk_core``
     - four coded bytes, the first in bits 31 to 24
   * - ``m_axis_tuser``
     - out
     - 3
     - ``clk_core``
     - strip of the word
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - last word of the strip's tile
   * - ``cfg_clk``
     - out
     - 1
     -
     - ``clk_cfg`` forwarded to the AXI4-Lite fabric
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_cfg``
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``clk_cfg``
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_cfg``
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - reset bypass, ``clk_cfg`` gate open, every macro enable blocked
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable, test enable of every clock gate but the ``clk_cfg`` gate
   * - ``scan_in``
     - in
     - 16
     - ``clk_core``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk_core``
     - chain outputs, 0 in the RTL

In normal operation ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0. ``test_mode`` may
change only while both resets are asserted, with ``clk_core`` running, at least three cycles
after their assertion and at least three cycles before their release. The synchronizers, which
have no reset of their own and hold scan data after a shift, then read the asserted pins before
the bypass is switched. The BIST engines and every flop behind a macro enable are cleared when
the block on the macro enables opens, so a pattern left by the last shift cannot reach a macro.

Each reset pin must be held low for at least three ``clk_core`` cycles, so that its
synchronizer and the other domain both see it. At power-up both resets must be asserted
together, since only then is the ``clk_cfg`` gate enable set to a known state.

Sensor stream
-------------

The stream follows AXI4-Stream. A frame is 512 lines of 64 beats, ``tuser`` on the first
beat and ``tlast`` on the last beat of each line. ``s_axis_tready`` is high while the
distributor can take a beat. It is low while the core is in reset, while a half is not yet
free for the next band, while a short line is completed or a cut frame is closed, and from
the end of a frame while a BIST start is pending or the BIST runs. While a BIST start is
pending, a ``tuser`` that cuts the frame ends it for this purpose (see Requests that meet).
The ready's next state is decided from ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast``
at the pins, so with a start pending ``s_axis_tready`` is 0 in the cycle after the cutting beat
and in the cycle after the last beat of line 511, even with ``s_axis_tvalid`` held high.
The handling of malformed frames is given in the specification (Frame geometry and malformed input).

Output stream
-------------

Each word carries four coded bytes of one strip's tile. Words of one strip are in order.
The order between strips is free. ``m_axis_tlast`` marks the last word of a tile, whose
unused bytes are 0xFF. ``m_axis_tvalid`` stays high until the word is taken. A core reset
drops every word not yet taken, and the tiles in flight are lost.

Memory BIST
-----------

A write of ``BIST_START`` tests all 16 macros through their BIST ports. The core takes the
start, holds ``s_axis_tready`` low from the end of the current frame, or from a ``tuser`` that
cuts it, and lets the strips save their last tiles. It then runs the strips' March C- engines
in four groups, one group after another. Group g holds strips g and 7 - g. The cycles count
from the first start pulse.

.. list-table::
   :header-rows: 1

   * - group
     - strips
     - ``BIST_RESULT`` bits
     - start pulse
     - done flags
   * - 0
     - 0 and 7
     - 0, 1, 14, 15
     - 0
     - 5,130
   * - 1
     - 1 and 6
     - 2, 3, 12, 13
     - 5,131
     - 10,261
   * - 2
     - 2 and 5
     - 4, 5, 10, 11
     - 10,262
     - 15,392
   * - 3
     - 3 and 4
     - 6, 7, 8, 9
     - 15,393
     - 20,523

The BIST enable of each macro is high for 5,125 cycles of its group, and no other macro is in
BIST meanwhile. A group starts only after both done flags of the group before it have been
seen set, and the flags of a group's run in an earlier command cannot end it. ``BIST_DONE``
rises 20,525 cycles after the first start pulse, with one fail bit per macro from this
command. The input is released with it. Release 1.2 ran all 16 macros at once, and
``BIST_DONE`` rose 5,132 cycles after the start pulse.

The input is held for the drain, the BIST and the restart. In the testbench's
``bist_midframe`` run the hold was 20,909 cycles, and in its ``bist_schedule`` run, which
starts from an idle core, 20,528 (sign-off's bench check of the ECO's patched RTL before 1.4,
``eco_bench_check``). The hold stays within one frame time of 32,800 cycles while the last
tiles of the frame stay within 0.8 decisions per count. A slower last tile or back-pressure on
the output stream lengthens the drain, as it did in release 1.2.

The core takes a start in the ``clk_core`` cycle that begins at the ``clk_cfg`` edge that
accepts the write, unless the acknowledge of a start that the core took without a write in
that cycle (a held start taken at ``BIST_DONE``, or one that waited through a core reset) is
still high. The slave then raises the new request when the acknowledge falls, up to four cycles
later. A start accepted while the core is in reset is taken in the first cycle after
the core leaves reset, and one accepted while a BIST runs is taken in the cycle in which
``BIST_DONE`` is set. A start accepted while another is pending is merged with it. The core
holds a start pending up to the cycle before the first start pulse. A start taken in that window
is merged, and one that reaches the core from the cycle of the first start pulse on, in which
``BIST_BUSY`` is set, is held until ``BIST_DONE``. Software that needs the outcome of each of
two commands writes the second only after it has read ``BIST_BUSY`` or ``BIST_DONE`` at 1. The
second is then held or taken from idle, and never merged. With no frame open and no beat
offered, ``s_axis_tready`` is 1 in the cycle after the take and 0 from the second cycle after
it, and the first start pulse comes four cycles after the take. A frame whose first beat is
taken in the cycle after the take is completed first, and the first start pulse follows its
drain.

A core reset between two groups cancels the command. No later group starts, ``BIST_DONE``
stays 0 and ``BIST_RESULT`` reads 0.

Register clock
--------------

``cfg_clk`` is ``clk_cfg``, the output of a latch-based clock gate on ``clk_core``. The
gate's enable flop toggles at every rising edge of ``clk_core``, and its latch is transparent
while ``clk_core`` is low, so the gate passes the high phase of every second ``clk_core``
cycle. In this grade ``cfg_clk`` is therefore high for 3.125 ns and low for 9.375 ns, a
period of 12.5 ns (80 MHz), and in release 1.1 at 140 MHz high for 3.571 ns and low for
10.713 ns. Its edges are edges 1, 2 and 5 of ``clk_core``, delayed through the gate and the
output buffer.

While ``rst_core_n`` and ``rst_cfg_n`` are both asserted, the enable flop is held at 0 and
``cfg_clk`` stays low. Its last rising edge comes no later than the third ``clk_core`` edge,
counting as the first the edge that samples the later of the two assertions. A reset of one
domain alone never stops ``cfg_clk``.

After the release ``cfg_clk`` first rises at the fourth ``clk_core`` edge, as the table
shows. Edge 1 is the first rising edge of ``clk_core`` at which the synchronizers sample the
released pins. The table assumes that both pins are released before that edge by at least
the setup time of the synchronizer flops. A pin released closer to the edge can be taken
one edge later. If the pins are released at different edges, the count starts at the first
of them, because the enable flop is held only while both resets are asserted.

.. list-table:: ``cfg_clk`` after the release of both resets
   :header-rows: 1

   * - ``clk_core`` edge
     - synchronized resets after the edge
     - enable flop after the edge
     - ``cfg_clk`` until the next edge
   * - 1
     - 0
     - 0
     - low
   * - 2
     - 1
     - 0
     - low
   * - 3
     - 1
     - 1
     - low
   * - 4
     - 1
     - 0
     - high, then low
   * - 5
     - 1
     - 1
     - low
   * - 6
     - 1
     - 0
     - high, then low

The enable that the flop takes at one edge passes the latch in the low phase after it, so
the gate opens at the next edge. With ``test_mode`` at 1 the gate is held open, and
``cfg_clk`` follows ``clk_core`` from its next rising edge, under reset as well.

AXI4-Lite
---------

The slave runs on ``clk_cfg`` with 12-bit byte addresses. Only aligned 32-bit accesses are
defined, and the two low address bits are ignored.

- A write is accepted in the cycle in which ``awvalid`` and ``wvalid`` are both high and the
  slave raises ``awready`` and ``wready`` together. ``bvalid`` follows in the next cycle and
  is held until ``bready``. No new write is accepted while ``bvalid`` is high.
- A read is accepted with ``arready``. ``rvalid`` follows in the next cycle with the data
  and is held until ``rready``. No new read is accepted while ``rvalid`` is high.
- ``bresp`` and ``rresp`` are always OKAY. Reads of unlisted addresses return 0, and writes
  to them or to read-only registers have no effect.
- A write takes effect only in the bytes that ``wstrb`` enables. The command bits of
  ``CONTROL`` are in byte 0.
- A read and a write accepted in the same cycle are both served. The read returns the value
  from before the write.
- A read returns the value of the register at the ``clk_cfg`` edge that accepts it, all 32
  bits from that edge, even while a counter moves.
- All ready and valid outputs are 0 while ``clk_cfg`` logic is in reset, and the first
  access in the cycle after the release is served normally.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D454E43
     - block identifier
   * - 0x004
     - ``CONTROL``
     - W1, R
     - 0
     - bit 0 ``STATS_CLEAR``, bit 1 ``BIST_START``, bit 2 ``ERROR_CLEAR``. Writing 1 issues
       the command. ``ERROR_CLEAR`` sets the four fields of ``ERROR_COUNT`` to 0 and leaves
       ``STALL_COUNT``. A read gives 1 for each command written whose acknowledge the slave
       has not yet seen, so a command taken at once still reads 1 at the next ``clk_cfg`` edge
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - core state in bits 7:0, the layout revision in bits 31:28
   * - 0x00C
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 15:0: bit ``2s`` the tile buffer of strip ``s`` failed, bit ``2s+1`` its state memory
       failed, valid while ``BIST_DONE`` is 1. Bits 17:16 ``BIST_COUNT``: the BIST commands
       that the core has started, modulo 4 (see below)
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started since the core reset, wrapping
   * - 0x014
     - ``CLEAR_FRAME``
     - RO
     - 0
     - number of the frame from which the statistics last restarted
   * - 0x018
     - ``ERROR_COUNT``
     - RO
     - 0
     - bits 7:0 short lines, 15:8 long lines, 23:16 cut frames, 31:24 runs of beats
       outside a frame, each saturating at 255
   * - 0x01C
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low, wrapping. A read
       accepted at a ``clk_cfg`` edge counts the cycles up to the one that ends two
       ``clk_core`` edges before it
   * - 0x020
     - ``BIST_PREVIOUS``
     - RO
     - 0
     - bits 15:0 the fail bits of ``BIST_RESULT`` and bit 16 the ``BIST_DONE`` flag, as they were
       when the core last took a BIST start from idle

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``BUSY``
     - a frame is open, a strip holds a tile, a BIST is pending or running, or a command
       is written and not yet taken by the core. Coded words that wait in the merge buffers
       or the merger for the output stream do not count
   * - 1
     - ``CLEAR_PENDING``
     - a statistics clear, written or raised by the end of a BIST, has not yet taken
       effect at a start of frame
   * - 2
     - ``BIST_PENDING``
     - a BIST start is written (taken by the core or not) and the BIST has not started
   * - 3
     - ``BIST_BUSY``
     - the BIST runs
   * - 4
     - ``BIST_DONE``
     - the last BIST completed on all 16 macros; cleared by a BIST start and by a core reset
   * - 5
     - ``BIST_FAIL``
     - some bit of ``BIST_RESULT`` is set
   * - 6
     - ``CORE_RESET``
     - the core is in reset
   * - 7
     - ``FRAME_OPEN``
     - the distributor is inside a frame. A cut frame stays open until its last band is
       committed, and the new frame opens when its first beat is written, which waits for
       band 0's half
   * - 31:28
     - ``REVISION``
     - the layout's revision: 2 on release 1.5, 1 on release 1.4.1, 0 on release 1.4 and
       earlier. A constant, also while the core is in reset

Bits that a register does not list read 0.

``FRAME_COUNT``, ``CLEAR_FRAME``, ``ERROR_COUNT``, ``CLEAR_PENDING`` and ``FRAME_OPEN`` change
when the distributor handles a beat. It can hold the last two beats taken while it completes a
short line or waits for a free half, so these registers can show a beat many cycles after the
pins took it.

Every BIST start that the core takes from idle copies ``BIST_DONE`` and ``BIST_RESULT`` into
``BIST_PREVIOUS`` at the same ``clk_core`` edge that clears them, so no read finds an outcome in
neither register. A start merged into one that the core already holds pending copies nothing.
A core reset clears ``BIST_PREVIOUS``. The outcome of a command therefore stays readable until
the second start after it, and when two commands are written, the second while the first runs,
the first command's outcome reads from ``BIST_PREVIOUS`` and the second's from ``BIST_RESULT``
and ``BIST_DONE``.

``BIST_COUNT`` advances by one at the ``clk_core`` edge at which the core takes a BIST start
from idle, the edge that copies the outcome into ``BIST_PREVIOUS``, and at no other. Every BIST
that runs begins there, and a start merged into a pending command, in the register slave or in
the drain, starts none. A core reset clears the count, and a register-port reset alone leaves it.
Software that must know whether a second ``BIST_START`` ran as a command of its own reads
``BIST_COUNT`` before its first write and again once one read of ``STATUS`` gives ``BIST_DONE``
at 1 with ``BIST_PENDING`` and ``BIST_BUSY`` at 0. A held start is taken in the cycle in which
``BIST_DONE`` is set, and ``BIST_PENDING`` reads 1 in that cycle, so no such read falls between
the two commands. One more means that both writes ran as one BIST, whose outcome is in
``BIST_RESULT`` (the second write was merged). Two more means two BISTs, the first command's
outcome in ``BIST_PREVIOUS`` and the second's in ``BIST_RESULT`` (the second write was held).
This holds whatever the cycle of either write, and for more writes the count gives the number
of BISTs, modulo 4. It holds when no core reset falls between the two reads, since a core reset
clears the count and cancels a pending or running command. A driver reads ``REVISION`` first, since on release 1.4 the count's bits read
0.

Every core-domain register and bit reads as its reset value while the core is in reset.
``BUSY``, ``CLEAR_PENDING`` and ``BIST_PENDING`` then read 0 too, and commands that wait
for the release show only in ``CONTROL``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one address accepted in the same cycle
     - both served; the read gives the old value
   * - a command written while the same command is pending
     - merged with it; a merged ``BIST_START`` changes no register, ``BIST_PREVIOUS`` and
       ``BIST_COUNT`` included
   * - two ``BIST_START`` writes back to back to an idle core (accepted at consecutive
       ``clk_cfg`` accepts, four ``clk_core`` cycles apart)
     - the first is taken from idle and ``BIST_COUNT`` advances by one. The second reaches the
       core no earlier than four ``clk_core`` cycles after the take. With no frame open and no beat
       offered that is the cycle of the first start pulse, so the second write is held and runs as
       a BIST of its own, and ``BIST_COUNT`` advances by two in all. A frame open, or a beat taken
       outside a frame in the cycle after the take, delays the first start pulse, and the second
       write then falls in the drain and is merged (next row)
   * - ``BIST_START`` that reaches the core in the drain of a command taken from idle
     - merged up to and including the last cycle before the first start pulse: ``BIST_COUNT``
       stays one above its value before the take, and the one BIST gives the outcome of both
       writes. A start that reaches the core in the cycle of the first start pulse, or later, is
       held: ``BIST_COUNT`` advances once more when it is taken at ``BIST_DONE``. The two boundary
       cycles have opposite parity, and a write reaches the core only in a cycle that begins at
       a ``clk_cfg`` edge, so which of them a write meets depends on the drain's length
   * - ``STATS_CLEAR`` and ``BIST_START`` in one write
     - both taken; the BIST runs after the current frame, and the clear and the BIST's own
       restart take effect together at the next start of frame
   * - ``BIST_START`` in mid-frame
     - pending; the input stops at the end of the frame, the strips drain, the BIST runs,
       and the input resumes with ``BIST_DONE`` set
   * - a ``tuser`` that cuts a frame while a BIST start is pending, from the cycle after the
       core takes the start
     - the cutting beat is accepted and ``s_axis_tready`` is 0 from the next cycle. The cut
       frame is closed as for any cut (the band in progress committed with what was written,
       every later band committed empty, one cut frame counted in ``ERROR_COUNT``), the strips
       drain and the BIST runs. The cutting beat is kept meanwhile and belongs to no frame.
       Once the cut frame is closed ``FRAME_OPEN`` reads 0, and ``FRAME_COUNT`` does not count
       the kept beat. In the cycle after ``BIST_DONE`` is set, the beat is written as line 0,
       beat 0 of a new frame, which ``FRAME_COUNT`` counts then and which starts from the
       initial statistics (``CLEAR_FRAME`` gets its number), and ``s_axis_tready`` rises in
       that cycle, so the rest of the frame follows at one beat per cycle. A start held during
       that BIST is taken in the cycle in which ``BIST_DONE`` is set. The kept beat's frame
       counts as open from the cut, so ``s_axis_tready`` stays 1 from the cycle after
       ``BIST_DONE`` to the end of that frame or the next cut, and the held BIST follows its
       drain. A kept beat that also has ``tlast`` is a short line. Its line is completed with
       zero words from the cycle after ``BIST_DONE``, and the input stalls for them as for any
       short line. A cut with no BIST start pending is handled as the specification's
       malformed-input rules say
   * - ``BIST_START`` while a BIST runs
     - held in ``CONTROL`` and taken when the BIST ends. ``BIST_DONE`` is set for one cycle
       and the input is released in the cycle after it, in which a frame's first beat is
       taken. That frame is completed first, and the second BIST follows its drain. With no
       beat offered, the second BIST starts four ``clk_core`` cycles after ``BIST_DONE`` is
       set, with ``BIST_DONE`` cleared. A read can find ``BIST_DONE`` at 1 at one ``clk_cfg``
       edge at most. From the ``clk_core`` edge after the one that sets ``BIST_DONE``,
       ``BIST_PREVIOUS`` reads the first command's outcome (bit 16 set, its fail bits in 15:0)
       and ``BIST_RESULT`` reads 0. When the second command ends, ``BIST_DONE`` and
       ``BIST_RESULT`` give its outcome, and ``BIST_PREVIOUS`` keeps the first command's until
       the next start is taken from idle. ``BIST_COUNT`` advances at each of the two takes
   * - two ``BIST_START`` writes while a BIST runs, or two during a core reset alone
     - the second is accepted while the first is pending in ``CONTROL`` and not yet taken, and
       the slave merges them. The core takes one start, at ``BIST_DONE`` or after the reset, and
       ``BIST_COUNT`` advances once for both writes
   * - ``BIST_START`` accepted at the ``clk_cfg`` edge at which ``BIST_DONE`` is set, with a
       held start pending
     - merged in the slave with the held start, which the core takes in that cycle. One more BIST
       runs for both writes, and ``BIST_COUNT`` advances once. Where ``BIST_DONE`` is set between
       two ``clk_cfg`` edges, a write accepted at the next edge (D + 1) is merged in the slave in
       the same way. A write accepted at the edge after that (D + 2, or D + 3 where ``BIST_DONE``
       is set between edges) reaches the core only once the acknowledge of the held start has
       fallen: in D + 4 or D + 5, which with no beat offered is the cycle of the new command's
       first start pulse (D + 4) or the one after. It is held, a third BIST runs, and
       ``BIST_COUNT`` advances again. In D, ``STATUS`` reads ``BIST_DONE`` and ``BIST_PENDING``
       both at 1, so no read shows the first command's end as final
   * - ``BIST_START`` accepted at the ``clk_cfg`` edge at which ``BIST_DONE`` is set, with no
       start held (possible where that edge is a ``clk_cfg`` edge)
     - taken in the cycle in which ``BIST_DONE`` is set, like a held start. ``BIST_DONE`` is
       cleared at the next ``clk_core`` edge and reads 1 at no ``clk_cfg`` edge. From that edge
       ``BIST_PREVIOUS`` reads the ended command's outcome and ``BIST_RESULT`` reads 0 until the
       new command ends. ``s_axis_tready`` is 1 in the cycle after ``BIST_DONE`` is set only,
       and with no beat offered the first start pulse comes four ``clk_core`` cycles after
       ``BIST_DONE`` is set. The command runs once. A write accepted at the next ``clk_cfg``
       edge finds ``BIST_DONE`` at 1 and is taken from idle there: ``s_axis_tready`` is 1 for
       three cycles and the first start pulse comes six cycles after ``BIST_DONE`` is set
   * - ``BIST_START`` accepted during a core reset alone, or at the ``clk_core`` edge at which
       the core leaves reset (the second edge that samples ``rst_core_n`` high)
     - ``BIST_COUNT`` reads 0 while the core is in reset, and 1 from the edge after the take.
       The core takes the start in its first cycle after that edge. ``s_axis_tready`` is 1 in
       the next cycle only, the first start pulse comes four cycles after the edge, and the
       command runs once. ``BIST_DONE`` and ``BIST_RESULT`` then give its outcome, and
       ``BIST_PREVIOUS`` reads 0, the outcome cleared by the reset. A write accepted at a later
       edge is taken there from idle
   * - ``BIST_START`` offered from within a register-port reset alone
     - the slave raises ``awready`` and ``wready`` at the first ``clk_cfg`` edge after its
       release and accepts the write at the second. The core, which kept running, takes the
       start in the cycle that begins there, and with no frame open the first start pulse
       comes four cycles later. The command runs once. ``BIST_PREVIOUS`` takes the
       ``BIST_DONE`` and ``BIST_RESULT`` that the core held before the start, which the reset
       leaves alone, and ``BIST_COUNT``, which the reset leaves too, advances by one
   * - ``BIST_START`` offered from within both resets, released together
     - both domains leave reset at one ``clk_core`` edge, and ``cfg_clk`` first rises two
       edges later. The slave raises its readies there and accepts the write at the next
       ``clk_cfg`` edge, four ``clk_core`` edges after the release, and the core takes the
       start in the cycle that begins there. ``s_axis_tready`` is 1 from the cycle after the
       release to the cycle after the take, and the first start pulse comes four cycles after
       the take. The command runs once, ``BIST_PREVIOUS`` reads 0 and ``BIST_COUNT`` reads 1. A
       write first offered at the first falling edge of ``cfg_clk`` is accepted one ``clk_cfg``
       cycle later
   * - ``STATS_CLEAR`` in mid-frame
     - takes effect at the next start of frame; ``CLEAR_FRAME`` gets that frame's number
   * - ``STATS_CLEAR`` taken close to a frame's first beat
     - restarts the first frame whose first beat the distributor writes after the take,
       which can be that frame or the next; ``CLEAR_FRAME`` gives which
   * - a command written while the core is in reset
     - waits and is taken after the release
   * - a core reset after a command was written
     - the command is cancelled, a BIST pending or running included
   * - a cfg reset after a command was written
     - cancelled unless the core has taken it
   * - ``ERROR_CLEAR`` while an error is counted
     - ``ERROR_COUNT`` reads 0 after the clear (see ``CONTROL``); an error in the same cycle
       as the clear is lost
   * - a status read while a counter moves
     - the value at the accepting ``clk_cfg`` edge, never a mix of two values
