STATUS.BUSY windows and untimed reset clears of release 1.4.1
=============================================================

Two faults of the released layout (release 1.4.1, ECO'd final.def 47632508) were worked on
towards release 1.5. The RTL and bench changes are in ``eco/release_1_5`` and run on a copy of
their own (``make next-bist-runs``, ``make next-bist-mutants``). The constraints for the reset
clears are drafted in ``eco/release_1_5/resets.sdc``. No layout of release 1.5 was completed,
so neither fault is closed in a layout.

BUSY
----

``STATUS.BUSY`` read 0 while band 31 waited in the strip buses at the end of every frame,
and for one cycle after ``FRAME_OPEN`` rose at the start of every frame. The busy register
took ``frame_open`` and the strips' idle flags. ``frame_open`` falls in the cycle that issues
band 31's commit, which reaches the strips three cycles later, so neither term was set for
three cycles. At a frame start ``FRAME_OPEN`` is read from the distributor while ``BUSY`` comes
from a register one cycle behind it. A command other than ``BIST_START`` written and not yet
taken did not set ``BUSY`` at all.

The fix (``eco/release_1_5/rtl_status_busy.patch``) adds the distributor's free bits to the
busy register, since they fall in the cycle of each commit and rise only at the strip's
release, ORs ``frame_open`` into ``STATUS`` bit 0 in the cycle in which it sets bit 7, and lets
every pending command set ``BUSY``. ``REVISION`` reads 2.

The bench run ``status_busy`` (``eco/release_1_5/tb_status_busy.patch``, after ``dense`` in one
simulation) reads ``STATUS`` at every read slot of the slave over four frames whose band 31
codes 768 to 819 decisions a tile, so that every cycle around each first and last beat is read
once, with the first frame offered during a held BIST. It then writes ``STATS_CLEAR`` and
``ERROR_CLEAR`` to an idle core and reads ``CONTROL`` and ``STATUS`` at the edges after each.
On release 1.4.1's RTL with only its revision set to 2 (a scratch copy), it fails:

.. code-block:: text

   STATUS read 20000090 at edge 65670 ... = F + 1 ... in frame 0: FRAME_OPEN without BUSY
   STATUS read 20000010 at edge 98438 ... = T + 2 ...: BUSY clear before band 31's coding can end at T + 819
   STATUS read 20000012 at edge 200240 = W + 2 ...: BUSY clear while the CONTROL read ... shows STATS_CLEAR
   BENCH FAIL status_busy: BUSY rules broken by 6 of 33654 reads of STATUS

``make next-bist-runs NEXT_RTL_PATCHES=`` runs the bench on release 1.4.1's RTL as it is, and
fails there first on the revision. On the patched RTL, ``make next-bist-runs THREADS=4``
(run ``next_1_5a``) passes all 12 simulations, ``dense`` and
``status_busy`` together in 16 s. ``make next-bist-mutants`` applies the three BUSY mutants
(free bits left out, ``frame_open`` left out of bit 0, only ``BIST_START`` pending counted),
a revision mutant and release 1.4.1's seven other mutants, and caught all eleven (run
``next_1_5a``):

.. code-block:: text

   CAUGHT busy_bit_only_bist_command by +test=dense,+then=status_busy: BENCH FAIL status_busy: BUSY rules broken by 2 of 33654 reads of STATUS
   CAUGHT busy_bit_without_frame_open by +test=dense,+then=status_busy: BENCH FAIL status_busy: BUSY rules broken by 1 of 33654 reads of STATUS
   CAUGHT busy_without_free_halves by +test=dense,+then=status_busy: BENCH FAIL status_busy: BUSY rules broken by 3 of 33654 reads of STATUS
   BIST MUTANTS PASS, every mutant of eco/release_1_5/mutants caught

The run's weaknesses: each start and end offset is read in one frame only; the end of coding is
bounded below by band 31's largest decision count in the reference model, so ``BUSY`` falling
between that bound and the real end (about 30 cycles) is not caught; the command term is checked
on an idle core only; the four frames run with the output always ready.

Reset clears
------------

The timer skips clear-to-output arcs unless ``sta_preset_clear_arcs_enabled`` is set, so no
path from a synchronized reset through the clears of its domain was timed. Run ``arcs_141``
set it in ``func`` and ``bist`` and ran sign-off's ``slack`` alone on the ECO'd layout
(``signoff run signoff/masthead_enc_eco.toml --only slack``, commit 77313ee with the variable
added to both SDCs). Setup failed in both modes at every corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.4137 ns (at least 0), u_clock_reset.u_core_sync.q$_DFF_P_/Q to
        g_strip[6].u_strip.u_coder.candidate_zeros[1][0]$_DFF_PP0_/D; 5616 of 27255 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -4.2638 ns (at least 0), u_clock_reset.u_cfg_sync.q$_DFF_P_/Q to
        s_axil_rdata[0]; 70 of 91 endpoints miss

The failing endpoints at slow in ``func``, on sign-off's parasitics, by what they are (each
endpoint's reset pin traced back through buffers, inverters and the bypass multiplexer):

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - worst slack
     - class
   * - core reset
     - 5,360
     - -3.414 ns
     - registers cleared by the core reset
   * - cfg reset
     - 37
     - -4.264 ns
     - AXI4-Lite ready, valid and read data outputs
   * - core reset
     - 460
     - -2.526 ns
     - clock gate enables
   * - core reset
     - 245
     - -1.561 ns
     - SRAM pins (enables, write enables, data, addresses)
   * - core reset
     - 15
     - -1.389 ns
     - ``scan_out``
   * - core reset
     - 22
     - -0.875 ns
     - ``s_axil_rdata`` registers of the register slave
   * - core reset
     - 4
     - -0.591 ns
     - registers with a synchronous reset only
   * - core reset
     - 33
     - -0.502 ns
     - output stream
   * - lockup latch
     - 1
     - -3.258 ns
     - scan data input through a lockup latch, with time borrowed from a clear path

The reset tree of the layout is a chain: from the synchronizer the core reset passes the bypass
multiplexer and up to 27 buffers in series before the farthest clears, 0.68 to 4.39 ns after the
synchronizer's output at slow (``runs/speed_grade_1_4_tables.rst``).

The registers cleared by the same reset, and the fabric's side of the port for the cfg reset,
take nothing that these paths carry, and ``eco/release_1_5/resets.sdc`` excepts them with that
reason. With it, the same timing left the classes from the clock gate enables down, to be met
in a layout.

Trial ``trial_1_5a`` ran the flow (``make finish THREADS=8`` in a scratch clone) on the release
1.5 RTL with those constraints in ``func`` and ``bist``. Placement's timing repair stopped at
-1.604 ns on the lockup latch path, whose exception matched nothing because the latches are
added during placement. After the tree the worst path was -1.175 ns, the core reset into
strip 0's state memory ``A_BIST_MEN``, behind 27 buffers in series on the reset net. Global
routing overflowed in 19 places after 4,056 buffers had been inserted, and the run was stopped
there.

Open
----

- A layout of release 1.5: the reset net as a tree from the centre of the die, not a chain,
  built before placement's repair, and the lockup exception in a form that holds before the
  latches exist (the scan data inputs, which no register selects while ``scan_en`` is 0).
- The constraints of ``eco/release_1_5/resets.sdc`` move into ``constraints/`` with that
  layout; sign-off ``slack``, ``exceptions`` and ``constrained`` on it.
- The bench, equivalence, power, views and the release run on that layout.
- The clock tree script's comment gives the SRAM clock advance as 1.0 to 1.2 ns at slow, where
  release 1.4's layout has 1.18 to 1.58 ns; the script was not changed in this work.

Release 1.5 (``runs/spin_1_5.rst``, ``runs/release_1_5.rst``) takes these open items up: the
constraints moved into ``constraints/resets.sdc``, the reset trees, and the layout with its
sign-off. The lockup exception takes effect from the clock tree stage on, once the latches
exist; placement's repair still sees those paths.
