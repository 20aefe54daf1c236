Masthead-ENC specification
==========================

Masthead-ENC is the entropy encoder of one 512 x 512 segment of an electron-counting
camera. It takes the segment's 4-bit counts as a 32-bit AXI4-Stream, codes each 64 x 16
tile with a zero-run binarizer and the JPEG 2000 MQ arithmetic coder, and sends the coded
words on a second 32-bit AXI4-Stream. Sixteen chips carry one block each. The block is flat
(level and top ``masthead_enc``) in IHP SG13G2. The specification sets ``clk_core`` at 140 MHz,
and this release closes a faster grade of 160 MHz (6.25 ns) on the same function, outline and
pins, for a segment readout of 1.28 Gcount/s. Release 1.1 (tag ``v1.1``) is the 140 MHz
build.

The ports and registers are specified in ``interface.rst``. The review of this plan is kept
in ``design_review.rst``.

Data flow
---------

A frame is 512 lines of 64 beats. Beat ``b`` (0 to 63) of a line carries columns ``8b`` to
``8b+7``, count ``k`` of the beat in ``tdata[4k+3:4k]``, and belongs to strip ``b / 8``.
Sixteen lines form a band. Band ``p`` (0 to 31) is one 64 x 16 tile in each of the eight
strips, and ``p`` is the tile position used for statistics.

.. code-block:: text

   s_axis -> distributor -> 8 x strip -> merger -> m_axis
                            |
                            +-- tile buffer (2P 256x32), zero-run scanner,
                                tile coder, state memory (1P 256x32),
                                merge buffer, BIST engine

- The distributor registers the stream at the pins, checks the frame geometry and writes
  each beat as one word into its strip's tile buffer at
  ``half * 128 + (line % 16) * 8 + (b % 8)``, where ``half = p % 2``. It records, for each
  strip and band, the index of the last non-zero count in the tile (``line*64 +
  (b%8)*8 + k``, 0 to 1023), or that the tile is empty.
- At the end of a band the distributor commits the half in all eight strips, with the
  tile metadata (position, last non-zero index, empty flag, clear flag). A strip releases
  a half once the tile has been coded, flushed and its statistics saved.
- The zero-run scanner reads the committed half in raster order, one word per cycle at
  most, and turns it into (context, decision) pairs as given below. It stops reading after
  the word that holds the last non-zero count.
- The tile coder restores the tile position's 32 context states, codes one decision per
  cycle, flushes after the end-of-tile symbol, packs the bytes into words for the merge
  buffer and saves the states.
- The merger takes complete words from the eight merge buffers round robin and sends them
  with ``m_axis_tuser`` set to the strip and ``m_axis_tlast`` on the last word of a tile.

The words of one strip keep their order on the output. How the strips interleave depends
on the coders' timing and is not specified. A decoder separates the strips by
``m_axis_tuser`` and counts tiles by ``m_axis_tlast``. Every started frame gives exactly
32 tiles per strip, in position order.

Binarization
------------

The encoder uses baseline JPEG's run/size coding of the zero runs (Design of Entropy Encoder for JPEG
using VHDL, sections 2.3 to 2.5), with the counts taken as unsigned magnitudes, and a
fixed binary tree in place of the Huffman table. A tile is scanned in raster order, line 0
column 0 first, column order within a beat as in the data flow above.

For each non-zero count ``v`` the run ``r`` is the number of zero counts since the last
non-zero count (or since the start of the tile). While ``r >= 16`` a ZRL symbol is sent and
16 is taken from ``r``. Then the symbol ``(r, s)`` is sent, where ``s`` is the size class
of ``v``, followed by ``s - 1`` amplitude bits. After the last non-zero count of the tile an
EOT symbol is sent, and the zeros after it are not coded. This holds when the tile's last count
is non-zero too, unlike baseline JPEG's EOB. An empty tile is coded as EOT alone.

.. list-table:: size classes
   :header-rows: 1

   * - ``v``
     - ``s``
     - amplitude bits, MSB first
   * - 1
     - 1
     - none
   * - 2 to 3
     - 2
     - ``v - 2``, 1 bit
   * - 4 to 7
     - 3
     - ``v - 4``, 2 bits
   * - 8 to 15
     - 4
     - ``v - 8``, 3 bits

Each symbol is binarized into decisions, in this order:

1. End flag, 1 for EOT. Context 0 for the first symbol of the tile, 1 otherwise. EOT ends
   the symbol.
2. ZRL flag, 1 for ZRL. Context 2 for the first symbol of the tile, 3 when the previous
   symbol was a ZRL, 4 otherwise. ZRL ends the symbol.
3. Run, four bits ``r[3]`` to ``r[0]``. A tree node ``n`` starts at 1, the bit is coded in
   context ``4 + n``, then ``n = 2n + bit``. Contexts 5 to 19.
4. Size, unary. For ``j = 1, 2, 3`` the decision ``s > j`` is coded in context
   ``19 + j`` if ``r == 0``, ``22 + j`` if ``r`` is 1 to 3, and ``25 + j`` if ``r`` is 4
   or more. The size ends at the first 0 or after ``j = 3``. Here ``r`` is the run left
   after the ZRL symbols. Contexts 20 to 28.
5. Amplitude, ``s - 1`` bits MSB first, all in one context per size: 29 for ``s = 2``,
   30 for ``s = 3`` and 31 for ``s = 4``.

The amplitude bits of a count of 4 or more follow each other in one context, so the coder
must forward a context's new state to the next decision (see the tile coder loop). No other
pair of consecutive decisions shares a context.

A single count of 1 after a short run therefore costs 7 decisions, a ZRL 2 and EOT 1. A
sparse tile with a fraction ``f`` of isolated ones needs about ``7f + 0.125`` decisions per
count, so the 0.8 limit of the throughput target is reached near ``f = 0.096``. A tile of
fifteens needs 12 decisions per count.

MQ coder
--------

The tile coder is the MQ coder of ITU-T T.800 (JPEG 2000 image coding system: core coding
system), Annex C, clause C.2: the 47-state probability table with its Qe, NMPS, NLPS and
SWITCH columns, 16-bit A, 28-bit C, CT and B, CODEMPS, CODELPS, RENORME, BYTEOUT with bit
stuffing after 0xFF, INITENC and FLUSH with SETBITS. The decisions are coded exactly as
described there. The table is typed into the RTL and the model from that clause.

- Every tile starts with INITENC: A = 0x8000, C = 0, CT = 12, B = 0.
- The byte B that INITENC holds is not sent. Every byte that BYTEOUT moves past is sent.
  C cannot carry into that first byte, because C + A stays below 2^27 until the first
  BYTEOUT.
- After the EOT decision, FLUSH runs. Its final byte is sent unless it is 0xFF.
- The kept bytes are packed four to a word, the first byte in bits 31 to 24. A partial last
  word is padded with 0xFF. The word that holds the last kept byte has the end-of-tile
  flag. Every tile has at least one kept byte, so at least one word.

A context state is a 6-bit table index and the MPS bit. Every context starts from index 0
and MPS 0.

Statistics
----------

Each strip's state memory holds eight words for each of the 32 positions, at
``p * 8 + w``. Word ``w`` holds contexts ``4w`` to ``4w+3``. Context ``4w+j`` sits at bits
``8j+5`` to ``8j`` (index) and ``8j+6`` (MPS). Bit ``8j+7`` is written as 0 and ignored.

Each strip keeps a 32-bit mask of positions whose next restore loads the initial states.

- A restore of a position whose mask bit is set loads the initial states from constants,
  reads no memory and clears the bit. Otherwise the eight words are read.
- The core reset sets every mask bit. No memory is cleared and the input is not stalled.
- A statistics clear takes effect at the next start of frame. The distributor sets the
  clear flag in the metadata of band 0 of that frame, and each strip sets its whole mask
  when it starts that tile, before the restore. A save of the previous frame's last tile
  is therefore never restored.
- The end of a memory BIST raises a clear in the same way, since the test patterns
  overwrite the statistics. An index of 47 or more is never restored.
- The frame number at which the last restart took effect is kept in ``CLEAR_FRAME``.
  Frames are numbered from 0 after the core reset, in the order in which they start, and
  the output stream gives them in the same order, 32 tiles per strip each. A decoder can
  therefore tell from ``CLEAR_FRAME`` which frame starts from the initial states.

Frame geometry and malformed input
----------------------------------

The distributor follows a frame by its line and beat counters.

- A beat with ``tuser`` high always starts a frame and is line 0, beat 0. This holds while
  beats are being dropped too.
- A line ends with ``tlast``. A line that ends before beat 63 is completed with zero words
  (the input is stalled for the missing beats) and counts a short-line error.
- Beats after the 64th are dropped up to and including the ``tlast`` that ends the line,
  and count one long-line error.
- A frame ends after line 511. While no frame is open (after the core reset or after line
  511), beats without ``tuser`` are accepted and dropped, and each run of them counts one
  error. A run ends only at the next frame start, not at a gap in the stream.
- A ``tuser`` while a frame is open, other than at line 0, beat 0, cuts the frame. The band
  in progress is committed with what was written, and every later band is committed as an
  empty tile, before the ``tuser`` beat is accepted as the new frame's first beat. This
  counts a cut-frame error. The new frame starts, and ``FRAME_COUNT`` counts it, only once
  the empty bands are committed. Each empty band waits for its half, so a cut in band 0 behind
  a full band at 0.8 decisions per count takes about 1,650 cycles, about 970 for the band in
  progress and about 22 for each of the 31 empty tiles (restore, one decision, flush and save).
  Unwritten words of the band in progress lie after its last non-zero count, so they are never
  read.

Some corners follow from these rules and are stated to avoid doubt:

- A frame stays open until the ``tlast`` of line 511, so a ``tuser`` in a long line 511
  cuts the frame.
- The long-line error is counted on the first dropped beat. A missing ``tlast`` followed
  at once by a ``tuser`` therefore counts no long-line error.
- A ``tuser`` beat that also has ``tlast`` is a short line.

A tile with no non-zero count is empty. It is coded as EOT alone, and the scanner reads no
word of it. Malformed input therefore never stalls the input for good and never leaves a
strip short of tiles.

Throughput
----------

A band arrives every 1,024 cycles at one beat per cycle. A tile of at most 0.8 decisions per
count needs at most 820 coding cycles, plus 10 cycles of restore and 11 of flush and save.
The coder can also wait for the scanner, at most one cycle for each word of zeros (128 in
a tile), so a tile takes at most about 970 cycles and each coder finishes before the
distributor needs its half again. The
distributor adds no bubble between lines or bands. The merge buffer holds ``MERGE_DEPTH``
words of 33 bits and a full buffer stalls its coder. A 512 x 512 frame then takes 32,768
accepted beats, and the bench measures 32,800 cycles or fewer from the first to the last
accepted beat of the second of two back-to-back frames.

The merger sends one word per cycle. At 0.8 decisions per count a tile codes to about
100 words at most, so the output link is far from full.

Clocks and resets
-----------------

``clk_core`` is the only clock input, at 6.25 ns in this grade (7.142 ns in the
specification's). The period is set once, in ``constraints/grade.sdc``, and ``design.json``
gives the same figure to the bench, the power runs and the checks. ``clk_cfg`` (80 MHz) is the output
of a clock gate whose enable flop toggles every ``clk_core`` cycle. It is declared as a
generated clock with edges 1, 2 and 5 of ``clk_core``, so the two domains are synchronous and
share one tree root, and signals between them need no synchronizer. In test mode the gate
is held open and ``clk_cfg`` equals ``clk_core``. ``cfg_clk`` forwards ``clk_cfg`` to the west
edge, so the AXI4-Lite fabric sees the port's clock and phase, and the AXI4-Lite budgets
are set against it.

The clock tree is drawn by the flow from a root beside the pin through a centre buffer to a
tap in each column and one at the west end (``floorplan.rst``, Clock tree). Every gated
branch must clock its registers within 0.125 ns at slow and 0.06 ns at fast of the free
registers of its own tap, by mean latency, and the ``clk_cfg`` registers must lie within the
same bound of the ``clk_core`` registers. Two branches of one tap then differ by at most
0.25 ns at slow, 4% of the period, which a path between them can lose and still keep the
0.10 ns of setup slack that the grade holds back. At fast they differ by at most 0.12 ns,
which the hold repair's margin of 0.1 ns and one hold cell cover. Paths between taps see the
spread of the column latencies as well, and are timed and repaired like any other. ``make
finish`` reports each branch against the bound, and the floorplan notes (Clock tree) give the
released layout's figures. The ``clk_cfg`` gate hangs from a feed of its own ahead of the west
register tree, so that its registers lie within the bound.

Both reset pins are asynchronous and active low. Each goes through a two-stage synchronizer
clocked by ``clk_core``, for assertion and release alike, whose output drives the
asynchronous clears of its domain through a balanced buffer tree. A reset therefore asserts
and releases at a ``clk_core`` edge. Its release is timed at every clear as recovery and
removal. At assertion every clear changes its register within the cycle, and what the clears
change is timed to the next edge as data: into every register, macro pin and output port that
the reset does not clear (``constraints/resets.sdc``). Three kinds of path are excepted, each
for a reason that holds in every cycle:

- into a register cleared by the same reset. Its own clear reaches it before the next edge,
  as the recovery check bounds, and holds it from then until the release, so whatever the
  edge captures is overridden.
- from the ``clk_cfg`` clears to the AXI4-Lite outputs. The fabric's master must ignore the
  port while ``rst_cfg_n`` is asserted (Integration notes, Resets), since these outputs fall
  at a ``clk_core`` edge that need not be a ``cfg_clk`` edge.
- into the lockup latches of the scan chains. They feed only scan data inputs, which no
  register selects while ``scan_en`` is 0, as it is in ``func`` and ``bist``.

The ``clk_cfg`` domain's synchronizer runs on ``clk_core`` so that it always has a clock. The
release of ``rst_cfg_n`` is timed as a recovery check from ``clk_core`` to ``clk_cfg``.

The enable flop of the ``clk_cfg`` gate is held at 0 only while both synchronized resets are
asserted. A reset of one domain alone leaves ``clk_cfg`` and ``cfg_clk`` running at 80 MHz.

- A core reset alone resets the stream path, the strips, the counters and the masks. It
  abandons any tile in flight on the output stream, so the output link's receiver must
  share ``rst_core_n``. The register slave keeps its values, apart from the commands that the
  reset cancels (Clock gating).
- A cfg reset alone resets the register slave, with ``CONTROL`` and the commands that the core
  has not taken. ``FRAME_COUNT``, ``CLEAR_FRAME``, ``ERROR_COUNT``, ``STALL_COUNT`` and the
  BIST registers belong to the core and keep their values. The stream keeps running.
- No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready``,
  ``m_axis_tvalid`` and the AXI4-Lite ready and valid outputs are 0 then.
- In test mode each synchronized reset is replaced by its pin.

Clock gating
------------

A register that keeps its value in most cycles is clocked through a clock gate on its load
condition, so that neither the flop nor the tree behind the gate switches while it holds.
The gates are latch-based cells behind the ``clock_gate`` wrapper. A gate's enable is the
register's own load condition, or a condition that is true in every cycle in which the
register's next value differs from its current one, so every register holds exactly the
value that it held without the gate, in every cycle. Registers that load in most cycles,
and single flops, stay on the free clock.

.. list-table::
   :header-rows: 1

   * - unit
     - gated registers
     - enable
   * - ``distributor``
     - each strip's address, data and commit fields in the three write bus stages, the input
       skid, each strip's last non-zero index, frame, clear-frame, error and stall counters
     - a write or commit for that strip in the stage before, and the existing load conditions
   * - ``tile_buffer_ram``, ``state_ram``
     - read data register
     - a read at the macro pins in the cycle before, functional or BIST
   * - ``strip``
     - tile queue entries, tile register
     - a commit to the entry, a tile start
   * - ``strip_bist``
     - the whole engine
     - a start, or a phase other than idle
   * - ``zero_run_scanner``
     - tile set-up, prefetch words, read address and word, search counters, run queue,
       symbol
     - the existing load conditions
   * - ``tile_coder``
     - context states, save word, restart mask and position, state memory address, pack
       bytes, partial and hold words
     - the existing load conditions, or the cycles in which the value can change
   * - ``merge_buffer``
     - each word
     - a push to that word
   * - ``merger``
     - pair skids and output skid
     - a word that arrives while the stage is stopped

The read data registers follow the macro pins, because the functional read enables are
masked while the BIST runs. A register gated on them would miss every March C- read. The
registers that software reads (counters, status) load on exactly the cycles in which they
loaded before. In ``bist`` and ``func`` a gate opens only on its enable, since ``scan_en``
is 0; in shift every gate is open.

Commands cross from ``clk_cfg`` to ``clk_core`` as a request level held in the registers
until the core acknowledges it. A core reset cancels every command written before it. A
command written while the core is in reset waits for its release.

Memory BIST
-----------

A BIST start is taken by the core and held pending. From the end of the current frame (at
once if no frame is open) ``s_axis_tready`` stays low. A frame whose first beat is accepted
in the cycle in which the hold rises is taken and completed first. A ``tuser`` that cuts the
current frame while the start is pending ends that frame for the hold, as described below.
When every strip has saved its last tile and released both halves, ``mbist_control`` runs the
strips' BIST engines in four groups, one group after another. Each engine tests its two macros through their BIST ports with March C-
(write 0 up; read 0, write 1 up; read 1, write 0 up; read 0, write 1 down; read 1, write 0
down; read 0 down) over all 256 words, with the data backgrounds 0x00000000 and
0x55555555 in turn. The tile buffer is written on port A and read on port B. No access is
made in the two cycles before or after a BIST enable changes, except at a core reset, which
drops the enable and the access at one edge and leaves the macros' contents undefined. At the end ``BIST_DONE`` is
set with one fail bit per macro, a clear is raised for the next frame, and the input is
released. ``BUSY`` stays set from the start until then. A core reset cancels a BIST that is
pending or running, and ``BIST_DONE`` stays 0.

Group g holds strips g and 7 - g, so the groups run in the order {0, 7}, {1, 6}, {2, 5} and
{3, 4}. Each group has one strip in each half of the block, and draws its current from both
ends' supply pins alike. A group starts with a one-cycle start pulse to its two engines. The
sequencer then waits until both engines' done flags have fallen, so that flags left set by
the group's run in the previous command cannot end it, and then until both are set again. The
next group starts in the cycle after. The fail bits are taken from all eight engines after the
last group, and each engine clears its own at its start, so every bit of ``BIST_RESULT``
comes from this command's test of its macro. A core reset between two groups returns the
sequencer to idle, so no later group starts.

The first group starts when the distributor reports the input drained. The sequencer takes a
start in one cycle and tests the drain from the next. The test is the AND of two registers of
the distributor. ``hold_stop`` is the stop of the input for the BIST, registered beside
``s_axis_tready``, so the ready is low in every cycle in which it is 1. ``input_stopped`` says
that in the cycle before, ``hold_stop`` was 1, the skid buffer and the frame were empty, the
head was empty or held only a cutting beat kept for the BIST (see below), both halves of every
strip were free and every strip was idle. A half stops being free
in the cycle in which its commit is issued, and comes back only with the strip's release after
the strip has saved that tile, so a commit still on its way to a strip keeps the test at 0.

The second term matters in the hand-over from a BIST to a start taken in the cycle after its
``BIST_DONE``: a start held during that BIST, or one whose request reaches the core in exactly
that cycle. Let D be the cycle in which ``BIST_DONE`` is 1 for the first time. The hold is low in
D, the start is taken in D and the hold is up again from D + 1, so ``s_axis_tready`` is 1 in
D + 1 only. A frame's first beat can be taken there while ``input_stopped`` still reads 1 from D.
Releases 1.2 and 1.3 tested ``input_stopped`` alone, started the BIST at the end of D + 1, and
lost that frame's writes to the strips under test (the bench's ``bist_handover`` run). Now
``hold_stop`` is 0 in D + 1, the frame is taken and completed, and the BIST follows its drain.
With no beat offered, ``input_stopped`` is 0 in D + 2 and 1 in D + 3, and the first group's
start pulse is issued at the end of D + 3, two cycles later than in release 1.2. A beat without
``tuser`` in D + 1 is dropped as outside a frame and delays the start by one more cycle.

The strips' idle flags reach the sequencer only through ``input_stopped``. While the input stays
stopped no band can be committed, since the frame is closed, so no strip leaves idle before the
start, and an assertion checks every strip idle at each group's start. Release 1.3 also ANDed
the idle flags into the drain test directly, so the flags of the far strips crossed the block
into the sequencer's state in the same cycle and set the worst setup path of that release
(+0.077 ns at slow, strip 6).

The registered form was chosen because it keeps every other BIST start in release 1.2's cycle,
and release 1.3's lockstep against release 1.2 held the two designs identical up to the first
BIST start.
A start taken after a core reset or from idle finds ``hold_stop`` and ``input_stopped`` at 0, as
release 1.2 did. Only the start taken in D moves, by two cycles, and the input hold between the
two commands grows by those two cycles. A command's length from its first start pulse to
``BIST_DONE``, the group timing and the hold of a command not taken in D do not change. The
bench's schedule run expects the new hand-over cycles. That lockstep compared each command's
length from the rise of ``BIST_BUSY`` to ``BIST_DONE`` with release 1.2's plus 15,393 cycles,
and both ends of a command taken in D moved together. Release 1.3.1 shipped this hand-over.

A frame started by a cutting ``tuser`` and completed before the BIST, like any other frame,
would let a sender that cuts every frame keep a pending BIST waiting for good. A cut therefore
counts as a frame boundary while a start is pending, that is from the cycle after the sequencer
takes it until ``BIST_DONE``. The ready is a flop, so the distributor sees a cut only on a beat
that it has already taken. That beat is held, and the ready falls in the next cycle, so no later
beat is taken. For this the distributor follows the frame at the pins as well as at its head.
The ready's next state is taken from ``s_axis_tvalid`` and ``s_axis_tuser`` at the pins for a
cut, and from ``s_axis_tlast`` with that count's line 511 for the end of a frame, so a sender
that holds ``tvalid`` high loses no beat to the skid buffer in either case. The path from the
pins to the ready flop is timed against the sensor stream's input delay in ``func`` like every
other input path. The cut frame is closed by the rules of malformed input (the band in progress
committed with what was written, every later band committed empty, one cut-frame error), the
strips drain and the BIST runs. The held beat waits at the head of the input and belongs to no
frame, and the drain test and the distributor's assertion on a drained input allow for that one
beat and nothing else. In D + 1, the cycle after ``BIST_DONE`` is set, it is written as line 0,
beat 0 of a new frame, which ``FRAME_COUNT`` counts then and which takes the BIST's restart of
the statistics. The ready rises in D + 1 too, and the input takes the rest of that frame at one
beat per cycle. A start held during that BIST is taken in D, and its hold request is up from
D + 1. The kept beat opened its frame at the pins at the cut, so the hold waits for the end of
that frame and the ready stays 1 from D + 1, as at any hand-over. A kept beat that also has
``tlast`` is a short line. Its zero words are written from D + 2, and the ready is low from
D + 3 until they are done, as for any short line. With no start pending, a cut follows the rules
of malformed input.

A start held during a BIST clears ``BIST_DONE`` and ``BIST_RESULT`` in D, the only cycle in
which the first command's outcome is set. The register port samples at half the ``clk_core``
rate and can miss that cycle altogether, so software could lose the first command's fail bits.
The held start keeps its hand-over cycles, which the bench's hand-over run checks, and the
read-only register ``BIST_PREVIOUS`` (Masthead-ENC interface, Registers) keeps that outcome.
Every start that the sequencer takes from idle copies ``BIST_DONE`` and ``BIST_RESULT`` into it
in the cycle in which it clears them. A start merged into one taken in the drain copies nothing,
and a core reset clears the register. The sequencer merges a start that it sees from the cycle
after the take up to the cycle before the first start pulse. From the cycle of that pulse, in
which ``BIST_BUSY`` is set, a start is held until ``BIST_DONE``. Software that writes two
commands reads the first one's outcome from ``BIST_PREVIOUS`` and the second one's from
``BIST_RESULT``.

A start can be merged at two points, and neither leaves a mark in ``BIST_PREVIOUS``. The
register slave merges a ``BIST_START`` accepted while ``CONTROL``'s ``BIST_START`` bit is pending
and not taken: two writes during a BIST or during a core reset alone, or one accepted at the
``clk_cfg`` edge of ``BIST_DONE`` with a held start pending. The sequencer merges a start that it
takes in its drain. Release 1.4.1 therefore counts, in ``BIST_COUNT`` (``BIST_RESULT`` bits
17:16), the starts that the sequencer takes from idle. Each BIST that runs begins with exactly
one such take, and a merged start gets none, so the count read before two writes and after
``BIST_DONE`` has advanced by one when they ran as one BIST and by two when the second was held,
wherever the merge happened. A flag set by the sequencer's merge would miss the slave's merges,
and a flag cleared at the next take from idle would erase a merge at the very take that absorbed
it. The count is two bits wide, so software can also tell a lost command (no advance) from two.
A core reset clears it, as it clears the outcome, and a register-port reset alone leaves it.
The take from idle clears only the fail bits and ``BIST_DONE``, and copies only those into
``BIST_PREVIOUS``; the count is neither cleared nor copied.

The count is read once the command has ended, which ``STATUS`` shows in one read as
``BIST_DONE`` at 1 with ``BIST_PENDING`` and ``BIST_BUSY`` at 0. A held start is taken in the
cycle in which ``BIST_DONE`` is set, and in that cycle ``CONTROL`` still holds it, so
``BIST_PENDING`` reads 1. No read can therefore take the first command's end for the end of
both, however the register port's edges fall. The rule holds between two reads with no core
reset between them: a core reset clears the count and cancels the command, and ``CORE_RESET``
or a count that does not advance by one or two shows it.

An engine takes 5,130 cycles from its start pulse to its done flag: one to take the start, two
before the BIST enable rises, two after it, 5,120 March operations, three to check the last read
and idle the macros, and two after the enable falls. A group takes 5,131 cycles with the
sequencer's cycle, and a command 20,525 from the first start pulse to ``BIST_DONE``, 15,393
more than when all eight engines ran together.

The input is held for the drain, the BIST and the restart. While the last tiles of the frame
stay within the 0.8 decisions per count of the throughput target, the drain takes about 1,000
cycles and the hold stays within one frame time of 32,800 cycles (about 21,500). A cut adds the
commits of the cut frame's empty bands to the drain. Each empty band waits only for its half,
and an empty tile is neither scanned nor coded beyond its end-of-tile decision, so a frame cut
in band 0 adds under 1,000 cycles and the hold stays under about 22,500 cycles. A pending start
thus waits at most for the rest of one frame, cut or not, before the hold begins. Slower last tiles
lengthen the drain as they did in release 1.2. A strip can hold two tiles at the end of a frame,
one coding and one waiting, so with the last two bands at 12 decisions per count the drain takes
up to about 23,600 cycles (2 x 12,310 - 1,024), and the hold can then pass 32,800 cycles. The output
stream's back-pressure lengthens the drain in the same way.

Why four groups: with all 16 macros accessed in every cycle, the BIST's March phase drew
108.3 mW, against 63.6 mW for the typical frame (run ``power_1_2``). The BIST run of
``power_1_2`` gives about 9.5 mW a strip in the macros and 32.1 mW outside them, so a group of
two strips is estimated at 51 mW and one of three at 61 mW. Groups of three would sit 3 mW
under the typical frame on that estimate, and groups of two 12 mW under it. Pairs mirrored
about the block's centre load the west and east supply pins alike. The power, drop and current
of each group are measured in runs of their own on the final layout. Release 1.2 ran all 16
macros at once.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk_core`` 6.25 ns, ``clk_cfg`` 12.5 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``bist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, the macros' BIST enables 1
   * - ``shift``
     - ``clk_core`` 50 ns, ``clk_cfg`` equal to it
     - ``test_mode`` 1, ``scan_en`` 1, both resets 1
   * - ``capture``
     - ``clk_core`` 50 ns, ``clk_cfg`` equal to it
     - ``test_mode`` 1

In capture ``scan_en`` is 0 and timed as an input at 40% of the tester's clock, like every
other port. The clock gates then open on their functional enables and the ``clk_cfg`` gate is
held open by ``test_mode``. The layout's hold repairs keep capture beside func as a second mode.

Scan
----

Every flop but the macros' is a scan flop, in 16 chains stitched by location after
placement. Each chain takes one of 16 bands of the core from south to north, runs east along
the south half of its band and returns west along the north half, so that its ``scan_in`` and
``scan_out`` nets stay at the west end beside their pins. The ``clk_cfg`` flops, which all lie
at the west end, lead their chain. The flops behind one clock gate follow each other in their chain, since a link
between two gated branches needs a hold cell for the derate on their unshared clock paths.
A chain stays in one clock domain or has a lockup latch where it changes, and no chain ends
on a synchronizer's first stage. Every clock gate takes ``scan_en`` on its test enable, and
the ``clk_cfg`` gate takes ``test_mode``. The spare clock gates, which gate nothing, have theirs
tied (Spare cells).

Memories in test mode
~~~~~~~~~~~~~~~~~~~~~

No macro sees an enable in shift or capture. The SRAM wrappers AND every chip select, write
enable, BIST enable and BIST access at the macro pins with the inverse of ``test_mode``, which
is static through both modes. Without the block these pins follow scan flops, so a shift would
write the macros at random and could start BIST accesses, and a capture could write or read
them. Blocking on ``scan_en`` would leave capture open, because the last shift edge can set a
strip's ``bist_en`` flop with a BIST access in the next cycle, and a read issued at the capture
edge is never observed. Each wrapper asserts that no enable reaches its macro while
``test_mode`` is 1.

Scan therefore observes neither the macros' inputs, whose cones end at the pins, nor the read
path from the macros' outputs to the read data registers, which capture only the macros' unchanged
output. The memory BIST covers both for the BIST port groups. Each engine drives the BIST address,
data and enable pins from its own scan-tested flops, writes and reads every word of both macros
with each bit at 0 and at 1, and checks every read through the same read data registers and
output pins as a functional read. The functional address, data and enable pins, which the BIST
enable deselects inside the macro, are covered by neither. Only a functional test, a frame whose
coded output is compared, reaches them.

The gate of each read data register opens on a flop that registers the read enables after the
block, so that flop loads 0 at every capture edge and the logic ahead of it is unobservable like
the macros' inputs. At the first capture edge the gate still follows the bit that the last
shift left in that flop. A pattern with a 1 there loads the macro's output, which no read has
defined, so the read data registers are X sources in capture. Test patterns must shift 0 into
the read gate flops, or mask what the read data registers capture.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

``test_mode`` routes each reset pin past its synchronizer to the clears of its domain, through a
multiplexer in ``clock_reset``. In shift the tester holds both pins released, and they are held
at 1 by case analysis. In capture both pins are timed through the bypass as test inputs, with
recovery and removal at every clear that they reach. Like the other test inputs they have a
maximum input delay of 40% of the tester's clock (20 ns) and a minimum of 0 ns, against the mean
``clk_core`` arrival. Recovery is met with the maximum by a wide margin. Removal is checked with
the minimum, a release at the launching edge, against clears whose clock comes later through the
tree. A removal slack under the hold margin of 0.1 ns is repaired with delay cells on the bypass
leg in front of the multiplexer, which func never passes. On the current layout the repair adds
no cell (Design review, Review of the changed plan). A cell on the reset tree behind the
multiplexer would delay the synchronized reset as well and cost the recovery of ``rst_core_n``
in func.

The scan simulation tests each pin on its own. It shifts a pattern into every chain, stops the
clock, pulses the pin low for one tester period and shifts the chains out. Exactly the flops of
that pin's domain must come out cleared, and every other flop, those of the other domain and
those with a tied-off clear, must keep its bit. The clock is held low through the pulse because
``test_mode`` holds the ``clk_cfg`` gate open, so a capture edge would load both domains and
hide which clears acted.

Changes from release 1.4.1
--------------------------

Release 1.5 is laid out afresh from release 1.4's RTL with the patches of releases 1.4.1 and
1.5, on release 1.2's outline, pins and macro places and release 1.1's grid. It differs from
release 1.4.1 (tag ``v1.4.1``) in two read-only fields, and every port in every cycle and every
other register bit is as in release 1.4.1.

- ``BUSY``, ``STATUS`` bit 0. The sequencer's busy register also takes the distributor's free
  bits, which fall in the cycle that commits a half and rise at the strip's release, so ``BUSY``
  covers a band from its commit until its strips have coded it, the last band of a frame
  included. Bit 0 also takes ``frame_open`` in the cycle in which bit 7 does, and every command
  written and not yet taken by a running core. Release 1.4.1 read 0 for three cycles after
  band 31's commit, in the first cycle of every frame, and with a ``STATS_CLEAR`` or
  ``ERROR_CLEAR`` pending.
- ``REVISION``, ``STATUS`` bits 31:28: 2 on release 1.5.

The RTL change is ``eco/release_1_5/rtl_status_busy.patch``. The reset clears are timed as data
in ``func`` and ``bist`` (Clocks and resets), and each synchronized reset drives its clears
through a balanced tree built in placement (Floorplan notes, Reset trees). Those change the
constraints and the layout, not the RTL.

Changes from release 1.4
------------------------

Release 1.4.1 is a change in the metal layers alone on release 1.4's base layers, built from its
spare cells. It differs from release 1.4 (tag ``v1.4``) in two read-only fields, and every port
in every cycle and every other register bit is as in release 1.4.

- ``BIST_COUNT``, ``BIST_RESULT`` bits 17:16: the starts that the sequencer has taken from idle,
  modulo 4, cleared by a core reset (Memory BIST). Release 1.4 reads 0 there.
- ``REVISION``, ``STATUS`` bits 31:28: 1 on release 1.4.1. Release 1.4 reads 0 there, so a driver
  reads ``REVISION`` before it relies on ``BIST_COUNT``. ``ID`` keeps 0x4D454E43.

The RTL change is a patch to release 1.4's RTL (``eco/rtl_bist_count.patch``), which make applies
to a copy, and the layout change is a stage on the rebuilt release 1.4 database. The patched RTL
keeps release 1.4's synthesis for every other register, so the change is two flops and ten
gates of the spare groups 0 and 1, which lie nearest the register slave and the outcome
registers:

- the count: two spare flops on ``clk_core`` leaves, cleared by the core reset net nearest each,
  an XOR for bit 0, and a NAND, an XOR and an inverter for bit 1, from the sequencer's existing
  take-from-idle term;
- the read data: for ``BIST_RESULT`` a NOR of the inverted read accept and address decode,
  which exist as nets, steers bit 16 through the spare multiplexer and bit 17 through the
  AND-OR-invert cell and an inverter; for ``STATUS`` a NAND of the true terms steers bit 28 to
  the high tie through group 0's multiplexer.

The read data registers are on ``clk_cfg`` and take the new terms as they take every other word,
so no new clock crossing arises. The spare flops keep their chains, scan enable and clock leaves.
No new port is added, and the abstract is unchanged. The masks to make again are those of the
metal and via layers that the change's wiring touches (release record).

Changes from release 1.3.1
--------------------------

Release 1.4 differs from release 1.3.1 (tag ``v1.3.1`` with its ECO patches) in these points.
Every port in every cycle and every register word is otherwise as in release 1.3.1.

- ``BIST_PREVIOUS``. A read at byte address 0x020 returns the outcome kept by the last start
  taken from idle (Memory BIST). Release 1.3.1 decodes no register there and returns 0.
- A cut with a BIST start pending. A ``tuser`` beat taken in an open frame, from the cycle after
  the sequencer takes a start until ``BIST_DONE``, ends that frame for the hold, and the beat is
  written after ``BIST_DONE`` as the first beat of the next frame (Memory BIST). Release 1.3.1
  takes it as a new frame and completes that frame before the BIST. From the edge that takes
  the beat, the stream ports, the registers and the BIST follow the new rule. The output words
  of the cut frame and of every frame before it are those of release 1.3.1, in the same order
  in each strip.
- Memories in test mode. Every SRAM chip select, write enable, BIST enable and BIST access is
  0 at the macro pins while ``test_mode`` is 1 (Scan). With ``test_mode`` at 0 every enable is
  as in release 1.3.1.
- Resets in capture. Both reset pins are timed through the test bypass (Scan). This changes
  the constraints and the layout, not the RTL.

The cycles in which the core takes a BIST start, at ``BIST_DONE`` and after each reset, are
those of release 1.3.1. The interface now states them (Masthead-ENC interface, Requests that
meet).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - contents
   * - ``masthead_enc``
     - 1
     - top, wiring only
   * - ``clock_reset``
     - 1
     - ``clk_cfg`` gate and its enable, reset synchronizers, test bypasses
   * - ``distributor``
     - 1
     - input skid buffer, frame checks, counters, registered write bus to the strips
   * - ``strip``
     - 8
     - tile buffer, scanner, coder, state memory, merge buffer, BIST engine
   * - ``zero_run_scanner``
     - 8
     - tile read, run/size symbols, binarization
   * - ``tile_coder``
     - 8
     - context flops, Qe table, A, C, CT and B, flush, restore and save, word packer
   * - ``merge_buffer``
     - 8
     - ``MERGE_DEPTH`` words, one clock gate per word
   * - ``merger``
     - 1
     - two-level registered round-robin tree, output skid buffer
   * - ``axil_regs``
     - 1
     - AXI4-Lite slave and register file on ``clk_cfg``
   * - ``mbist_control``
     - 1
     - BIST sequencer on ``clk_core``

SRAMs, clock gates and synchronizers sit behind wrappers (``tile_buffer_ram``,
``state_ram``, ``clock_gate``, ``sync_stage``).

Size
----

The first estimate was about 32,000 instances as placed, made before any synthesis. The design
measures 48,155 standard cells as synthesized at ``MERGE_DEPTH`` 8, the smallest accepted depth,
and 61,328 as placed, with the 16 macros apart and fill cells not counted (release 1.2 at 6.25
ns; release 1.1 at 7.142 ns measured 47,765 and 60,101). The planned size is corrected to these
figures. Nothing was added or taken out to move them, and each unit holds only its function.
These figures are release 1.2's. Release 1.4, with the grouped BIST, the AND gates on the
macro enables, the 17 flops of ``BIST_PREVIOUS`` and the cut rule's logic, measures 48,366 as
synthesized (sign-off ``size``, record run ``signoff_record_1_4``) and 60,148 as placed (final.def
59efe18c, ``make check-floorplan``), fewer than release 1.2 since tie cells are shared and the
synthesized buffers are replaced by the repairs. The 60,148 include the 403 spare cells, which
serve the next metal-only change rather than the function and are counted apart (Spare cells).
Release 1.5 measures 49,821 as synthesized (sign-off ``size``, record run
``signoff_record_1_5c``) and 61,658 as placed (final.def cec9d698, ``make
check-floorplan``), 2,386 of them the buffers of the two reset trees. Synthesis times the
paths through the reset clears on unbuffered reset nets, which adds about 1,400 cells against
release 1.4.1. The excess over the
estimate lies in the coders and scanners. Each tile
coder holds its 32 context states in flops and three copies of the 47-state table (for the
current state and both next states), besides A, C, CT and B, the flush and the word packer. Each
scanner holds a four-word read buffer and the run and size logic. Release 1.0.1 measured 55,065
and 71,366 cells. The clock gates of release 1.1 took the place of the feedback multiplexers of
most enable flops, and of most hold cells.

Synthesis with the units kept as modules (``make synth-units``, run ``synth_units_1_1``)
gives the cells of each unit, its kept units below it not included.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - cells
   * - ``tile_coder`` with its ``mq_state_table`` copies
     - 8
     - 3,487
     - 27,896
   * - ``zero_run_scanner``
     - 8
     - 922
     - 7,376
   * - ``strip`` logic with ``strip_bist`` and the memory wrappers
     - 8
     - 469
     - 3,752
   * - ``merge_buffer`` at depth 8
     - 8
     - 551
     - 4,408
   * - ``distributor``
     - 1
     - 2,796
     - 2,796
   * - ``merger``
     - 1
     - 1,378
     - 1,378
   * - ``axil_regs``, ``mbist_control``, ``clock_reset`` and the top
     - 1
     - 504
     - 504
   * - total
     -
     -
     - 48,110

The flat synthesis of the flow gives 48,155 cells at 6.25 ns, since it optimizes across the
unit borders. Layout then adds cells that the netlist does not hold. The placed figures are
those of the final layout of release 1.2, counted from its DEF by name and master.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - logic from synthesis, after repair resized, remapped and removed some
     - 33,975
   * - flops, all scan flops after the swap
     - 12,597
   * - clock gates
     - 599
   * - timing and design-rule repair buffers
     - 8,203
   * - hold cells
     - 316
   * - clock tree and trunk buffers
     - 3,282
   * - tie cells, mostly for the reset pins of flops without a reset
     - 2,139
   * - port buffers
     - 213
   * - scan lockup latch and antenna diodes
     - 4
   * - placed standard cells
     - 61,328

Layout adds 27% to the synthesized count, more than the 15 to 25% assumed before the first
placement. The timing and design-rule repair buffers are the largest part.

Tile coder loop
---------------

The loop that closes in one cycle is the context state, Qe, ``A - Qe``, the conditional
exchange, the count of leading zeros of the new A, the shift and the state update written back
to the context flops. The next decision's context state is read one stage early, and the
table also returns ``Qe(NMPS)`` and ``Qe(NLPS)`` for it, so a state forwarded from the
decision ahead needs no second lookup. C, CT and B form a second one-cycle loop behind the
first, fed with the shift amount and the value to add to C. It emits at most two bytes per
decision, with the carry into B and the 7-bit byte after 0xFF.

Floorplan and power grid
------------------------

The floorplan, pin plan, clock tree and grid are described in ``floorplan.rst``. The main
sizes follow.

- The core is sized from the synthesized cells, with their scan growth, and the macros:
  core area = (standard cells + macros) / 0.52, at 4.5:1 with the long axis east-west. At
  RTL freeze this gives a core of 4,515.36 x 1,005.48 um (4.54 mm2) and a die of
  4,534.56 x 1,028.16 um (4.66 mm2).
- Tile buffers form four back-to-back pairs on the centre line, and the state memories sit
  on the south and north edges, all with their pins towards the strip logic.
- The sensor stream and ``clk_core`` are on the south edge at the centre, the output
  stream on the north edge at the centre, and AXI4-Lite, ``cfg_clk``, ``rst_cfg_n`` and
  the test ports on the west edge.
- The clock tree has one root at the ``clk_core`` pin and a trunk along the long axis with
  a tap for each pair column and one for the west end. ``clk_cfg`` is a gated branch of
  the west tap. The SRAM clock pins hang on the column taps through one buffer, ahead of
  the registers that drive their inputs, so that the macros' input hold is met without delay
  cells (Memories).
- The grid is a comb on TopMetal1 (a VSS trunk along the south edge, a VDD trunk along the
  north edge, interleaved fingers) with Metal5 ties across the macros' supply pins. No
  other layer carries a strap. The rows under the trunks can reach only one rail, so they
  hold no cells. Each trunk is drawn as four stripes under 30 um, for the kit's slit rule,
  joined by bridges with Metal5 jumpers under them.
- The grid is sized for 100 mW, the dense run's estimate of 76 mW with 30% for routed
  wire, the tree's repairs and hold buffers. Its static drop is to stay within 1.6% per
  rail at the dense run's power (2% at 1.25 times), and its current density under 70% of
  the technology LEF's DC limit at 1.25 times. The peak current of each supply pin is
  handed to the chip owner.

Spare cells
-----------

The next release is to be a change in the metal layers alone, made with spare cells, so the
layout carries groups of them. Each group holds one ``sg13g2_inv_2``, ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``,
``sg13g2_buf_2``, ``sg13g2_buf_8``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``, with every
input tied (the flop's reset inactive, the clock gate's clock low) and the outputs open. The
flop alone is connected further, its clock, scan enable, scan data and output, as below. The
spares serve the next change, not the function, and are counted apart from the size figures.

- A fix is expected to touch the state machines and counters of the BIST and the registers,
  the strips' enables and selects, or the merger's selection. The gates, the multiplexer and
  the XOR cover such logic, the two buffers a long or loaded net, and the flop and the clock
  gate a missing state bit or enable.
- The flop is ``sg13g2_sdfrbpq_1`` rather than ``sg13g2_sdfrbp_1``, because the scan swap
  turns the netlist's flops into it (all but 60, which take the ``_2`` strength). A spare
  flop is then stitched into the chains, clocked by a leaf of the ``clk_core`` tree and
  checked like any other, and a fix can use it without a new master in the chains.
- Every spare flop is on ``clk_core``. The BIST sequencer, the counters and the registers that
  the core holds (``BIST_RESULT``, ``BIST_PREVIOUS``) are on ``clk_core`` too. The AXI4-Lite
  slave and its command levels are on ``clk_cfg``, and a metal change cannot move a spare flop
  there: the flop would break its chain's single clock domain and hang from an unbalanced
  branch. A state bit for the slave is instead a ``clk_core`` spare flop that reloads itself
  through the spare multiplexer except in the cycles that begin at a ``clk_cfg`` edge. The two
  clocks share their root, so that path is timed like any other.
- The spare clock gate's inputs are all tied, its test enable included, so it gates nothing and
  no check takes it for a clock gate of the design: the scan check follows flops and their
  clears, and the floorplan check counts ``scan_en`` at scan flops and requires every input of
  the spare gate tied in its group. A fix that uses the gate connects its clock to a leaf and its
  test enable to ``scan_en``, and the finish report must then show the new branch within the
  bound of the gated branches, or the fix uses a multiplexer instead.
- Every placed standard cell lies within 300 um, Manhattan, of a complete group. On the long
  core with its macro columns this takes 31 groups, 227 um2 each with three tie cells, 403
  cells and about 0.15 points of the core, which the 55% ceiling counts.
- Release 1.4.1 uses two flops and ten gates of groups 0 and 1, which are then no longer
  complete. Every placed cell still lies within 300 um of a group, used or complete, but the
  west end of the core, around the register slave, is now farther than 300 um from a complete
  group. The floorplan check reports that area as the coverage left for the next change, and
  the release record gives its figure.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - copies
     - role
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.8 x 137.0 um)
     - 8
     - tile buffer, port A write, port B read
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.6 x 118.8 um)
     - 8
     - state memory

Every pin of these macros lies on one long edge, and clock to data out is 5.3 ns at the slow
corner. Every read data bit is registered next to its pin, with no logic in front of the
register, so read data reaches the logic two cycles after the address. ``A_DLY`` and
``B_DLY`` are tied high. The read data registers and the flops that gate them are the only
flops without a reset, since the macro output that they follow has none.

The macros' input hold is 0.74 to 0.92 ns at the slow corner and 0.30 to 0.35 ns at the fast
corner, by pin. It is met by clocking the macros ahead of the registers that drive them, with
no delay cells. The clock's advance at a macro is the mean clock arrival at a port's launching
registers less the arrival at its clock pin. On the routed layout of release 1.5 (final.def
cec9d698, ``final_clock_tree.rpt`` of the release run ``release_1_5``, on the flow's
extraction) it is 1.06 to 1.31 ns at slow and 0.47 to 0.59 ns at fast over the 24 ports. On
release 1.4's (final.def 59efe18c, run ``grade_1_4``: ``make hold-report`` and ``make
speed-grade-report`` on the build of the release run ``release_1_4``, commit 1170bf1;
``runs/hold_1_4_tables.rst``, ``runs/speed_grade_1_4_tables.rst``) it was 1.18 to 1.58 ns at
slow and 0.50 to 0.65 ns at fast, and on release 1.2's 1.08 to 1.39 ns and 0.44 to 0.58 ns
(run ``hold_1_2``, commit 6ab2a25). The same advance shortens the window of the paths into the
macros and widens the read path. Release 1.4 adds an AND gate on every macro enable, on
``test_mode`` (Scan). The budgets below are at 6.25 ns. The functional inputs' row is the hold
report's, per port on the flow's extraction; the other rows are the speed grade report's, per
path class on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - paths
     - setup slack, slow, release 1.4
     - hold slack, fast, release 1.4
     - setup and hold, release 1.2
   * - functional inputs (address, data, enables)
     - 2.46 ns
     - 0.22 ns
     - 2.50 ns, 0.14 ns
   * - all inputs, BIST included
     - 2.20 ns (``A_BIST_MEN`` of strip 0's state memory, behind the new gate)
     - 0.24 ns
     - 2.44 ns, 0.14 ns
   * - read data to its registers
     - 1.30 ns
     - 1.06 ns
     - 1.10 ns, 1.17 ns

The hold of a read data register is met by the macro's clock to data out, which is longer
than the SRAM clock lead at both corners.
