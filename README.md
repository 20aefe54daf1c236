# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2, with 16 SRAM macros and an AXI4-Lite register port. The specification sets
`clk_core` at 140 MHz; release 1.2 closed a 160 MHz grade on the same function, outline and
pins. Release 1.4 was a base-layer spin of that grade with spare cells, and release 1.4.1 a
change in its metal layers alone that added `BIST_COUNT` and `REVISION`. Release 1.5 is laid
out afresh from that function on release 1.2's outline, pins, macro places and grid:
`STATUS.BUSY` now covers every band from its commit until it is coded, and the paths from
each synchronized reset through the clears of its domain are timed and met, with each reset
net built as a balanced tree. Release 1.5.1 gives that layout timing models whose late
clock-to-output arcs and setup arcs are the timer's own figures, so that the chip-level
harness agrees with the routed netlist within its limit at every corner.

![Routed layout of release 1.5 and 1.5.1, spare groups marked](doc/layout.png)

| release | `clk_core` | builds from | layout | release run |
| --- | --- | --- | --- | --- |
| 1.5.1: timing models with the timer's late and setup arcs | 6.25 ns | tag `v1.5.1` and `main` | `make finish` (final.def cec9d698, release 1.5's) | `release_1_5_1` |
| 1.5: `BUSY` windows closed, reset clears timed | 6.25 ns | tag `v1.5` | `make finish` at that tag (final.def cec9d698) | `release_1_5` |
| 1.4.1: metal-only ECO, `BIST_COUNT` and `REVISION` | 6.25 ns | tag `v1.4.1` | `make eco-layout` at that tag: the ECO on the release 1.4 database (final.def 47632508) | `release_1_4_1` |
| 1.4: 160 MHz, base-layer spin with spares | 6.25 ns | tag `v1.4` | `make finish` at that tag (final.def 59efe18c) | `release_1_4` |
| 1.3.1: BIST in groups, drain test fixed | 6.25 ns | tag `v1.3.1` | `make eco-layout` at that tag: the ECO on the release 1.2 database (final.def 17c3937d) | `release_1_3_1` |
| 1.3: BIST in groups | 6.25 ns | tag `v1.3` | `make eco-layout` at that tag (final.def 36c20b1a) | `release_1_3` |
| 1.2: 160 MHz | 6.25 ns | tag `v1.2` | `make finish` at that tag (final.def e8f41a15) | `release_1_2` |
| 1.1: 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `make finish` at that tag | `release_1_1` |

On `main`, `rtl/` and `tb/` are release 1.4's, as the lock holds them. The changes of releases
1.4.1 and 1.5 are patches (`eco/*.patch`, then `eco/release_1_5/*.patch`) that make applies in
that order to a copy in `build/src` (`make source`), and `design.json` names the copied files,
so synthesis, the simulator, the equivalence checker and sign-off all read release 1.5. The
metal-only stage of release 1.4.1 (the scripts and tables of `eco/`, `eco/design.json` and
`signoff/masthead_enc_eco.toml`) works on release 1.4's database and runs at tag `v1.4.1`
(commit 98fc2f4) only; `main` no longer builds it.

## Release 1.5.1

Release 1.5.1 is release 1.5's layout with new timing models; the RTL, the bench, the GDS,
netlist, abstract, SPEF and SDCs are release 1.5's. What changed, with its reason
(`runs/model_arcs_1_5_1.rst`):

- Release 1.5's `make check-handoff-timing` failed at slow: around the slow model the chip
  harness read up to 11.2 ps less setup slack than around the routed netlist, at the captures
  of the output stream, against its 10 ps limit. The model writer's early clock-to-output
  arcs and hold arcs equal the timer's figures on the routed design, but its late
  clock-to-output arcs and setup arcs lie above them: at slow by 5.7 to 9.8 ps on the outputs'
  paths through the core reset's clears, up to 3.3 ps on the other outputs and up to 11.7 ps
  on setup. The harness's netlist view adds about 3 ps more, since it gives the block's port
  nets no wire delay.
- `flow/late_arcs.tcl` lists the timer's figures in each model's session at every `clk_core`
  transition of the tables, and `flow/model_late_arcs.py` checks the early and hold arcs
  against them (within 0.5 ps) and sets the late and setup arcs to them, before
  `flow/model_cfg_clk.py` relates the AXI4-Lite arcs to `cfg_clk` (`doc/integration.rst`,
  Hand-off views). It fails on each of three bad inputs (run `model_late_arcs_bad_1_5_1`).

The release run `release_1_5_1` is `make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release` from a clean checkout of commit `1289412` beside the locked limits and
bench, with an empty build folder (`runs/release_1_5_1.rst`). It rebuilt release 1.5's layout
byte for byte (final.def sha256 cec9d698), built the GDS and views, ran `signoff run
signoff/masthead_enc.toml --release` and then the project's own checks; sign-off reads no
hand-off view, so release 1.5's record run (`signoff_record_1_5c`) stands, and the `record`
check found all 24 figures equal. It gave **SIGNOFF PASS** with 30 checks, the lock and the
record among them, and every project check passed: `make check-handoff-timing` finds the
models within 3.4 ps an arc of the routed design and the chip harness within 3.9 ps at slow,
3.6 ps at typical and 3.3 ps at fast (11.2, 7.7 and 5.3 ps with release 1.5's models). The
run took 80 minutes, its last 15 beside a CI run. The kit's extra DRC rules were not run on
this layout.

Closed: the chip harness's 10 ps limit, now met at every corner.

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The layout is 61,658 placed
  cells, 403 of them spares and 2,386 the reset trees' buffers, and the excess is function in
  the coders and scanners.

## Release 1.5

What changed against release 1.4.1, each with its reason (`doc/plan.rst`, Changes from release
1.4.1 and Clocks and resets):

- `STATUS.BUSY` read 0 for three cycles at the end of every frame, while band 31 was committed
  and not yet in the strips, and for one cycle at every frame start, when `FRAME_OPEN` already
  read 1, and a `STATS_CLEAR` or `ERROR_CLEAR` written and not yet taken did not set it. A
  driver that polled `BUSY` before a core reset or a change of configuration could leave its
  loop in these windows and lose band 31's tiles. The busy register now also takes the
  distributor's free bits, which fall in the cycle of each commit and rise at the strip's
  release, bit 0 takes `frame_open` in the cycle in which bit 7 does, and every pending
  command sets it (`eco/release_1_5/rtl_status_busy.patch`). `REVISION` reads 2.
- The new bench run `status_busy` reads `STATUS` at every read slot around each first and last
  beat of four frames and after each command, and fails on release 1.4.1's RTL (6 of 33,654
  reads) and on each of three `BUSY` mutants (`doc/verification.rst`, Release 1.5).
- No path from a synchronized reset through the clears of its domain was timed, since the
  timer skips clear-to-output arcs unless told. On release 1.4.1's layout such paths missed
  by up to 2.53 ns into clock gate enables and 1.56 ns into SRAM pins (run `arcs_141`).
  `constraints/resets.sdc` now turns the arcs on in `func` and `bist` and times them into every
  register, macro pin and port that the reset does not clear. Three kinds are excepted, each
  with its reason: registers cleared by the same reset (the written proof is in
  `doc/verification.rst`, Reset exceptions), the AXI4-Lite outputs under the cfg reset (the
  master must be in reset with `rst_cfg_n`, `doc/integration.rst`), and the scan lockup
  latches.
- The core reset reached its 12,035 clears through chains of up to 27 buffers, 0.68 to 4.39 ns
  after the synchronizer. `flow/reset_tree.tcl` now builds each reset net in placement as a
  balanced tree with the clock tree builder, to a slew of 0.15 ns, with small leaves that the
  timing repair sizes: 2,373 buffers in 8 levels, the fall at the clears 1.64 to 2.24 ns after
  the bypass multiplexer at slow on the flow's extraction
  (`final_clock_tree.rpt`, `doc/floorplan.rst`, Reset trees; trials in `runs/spin_1_5.rst`).
- The timing models carry the core reset's paths into the ports, and the chip harness times the
  netlist the same way (`doc/integration.rst`, Release 1.5).

The release run `release_1_5` is `make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release` from a clean checkout of commit `f2bbb59` beside the locked limits and
bench, with an empty build folder (`runs/release_1_5.rst`). It rebuilt the layout of the record
run byte for byte (final.def sha256 cec9d698), built the GDS and views, ran `signoff run
signoff/masthead_enc.toml --release` and then the project's own checks, after a `--record` run
on the same layout (`signoff_record_1_5c`, SIGNOFF PASS, 29 checks). It gave **SIGNOFF PASS**
with 30 checks, the lock and the record among them. Every project check passed but
`make check-handoff-timing`, whose chip harness at slow read up to 11.2 ps less setup slack
around the model than around the routed netlist, against its 10 ps limit; release 1.5.1 mends
it. The run took 47 minutes. The kit's extra DRC rules were not run on this layout.

Closed: the `BUSY` windows at the end and start of every frame and for pending commands, and
the untimed reset clears, now timed and met at every corner in `func` and `bist` (sign-off
`slack` passes). Missed: the grade's 0.10 ns of setup margin on the reset paths into the output
stream (+0.022 ns) and one gated branch 8 ps over its bound, both listed under Status, and the
chip harness's 10 ps limit at slow (11.2 ps), which release 1.5.1 meets.

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The layout is 61,658 placed
  cells, 403 of them spares and 2,386 the reset trees' buffers, and the excess is function in
  the coders and scanners.

## Release 1.4.1

What changed against release 1.4, each with its reason (`doc/plan.rst`, Changes from release
1.4; `doc/design_review.rst`, N3, T1 to T5 and R1 to R5):

- `BIST_COUNT`, `BIST_RESULT` bits 17:16: the BIST commands that the core has started (takes
  from idle), modulo 4, cleared by a core reset and kept by a register-port reset alone. A
  start merged in the register slave or in the drain starts none, so software that reads the
  count before two writes and after the end (one `STATUS` read with `BIST_DONE` 1,
  `BIST_PENDING` and `BIST_BUSY` 0) sees one more for a merged pair and two more for a held
  pair, whatever the cycle of either write (review row N3; `doc/interface.rst`).
- `REVISION`, `STATUS` bits 31:28: 1 on this release, 0 on release 1.4. `ID` is unchanged.
- The RTL change is `eco/rtl_bist_count.patch` and the bench's is `eco/tb_bist_count.patch`,
  with two new runs, five register-port assertions and eight mutants (`doc/verification.rst`,
  Release 1.4.1).
- The patched copy is synthesized with the frozen settings and compared with the frozen
  netlist (`make eco-compare`: three read data bits and two new registers change). The change
  is then a table of spare cells (`eco/spare_change.tsv`): each term found by function among
  the routed nets, with room under the fanout limit, and the whole checked exhaustively
  against the patched synthesis at all five changed endpoints (`make eco-change`).
- The stage (`make eco-layout`) checks that release 1.4's final.def is 59efe18c, connects the
  spares by query, lifts `dont_touch` on the 12 used spares only, routes the 28 changed nets in
  a scratch session in which every other net stands as special wiring, splices their wiring
  into the DEF and fails unless every other net's wiring equals the start.

The release run `release_1_4_1` is `make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release` from a clean checkout of commit `fa7d442` beside the locked limits
and bench, with an empty build folder (`runs/release_1_4_1.rst`). It rebuilt release 1.4's layout byte for
byte (final.def sha256 59efe18c), applied the stage (ECO'd final.def 47632508, the record run's),
built the GDS and views, ran `signoff run signoff/masthead_enc_eco.toml --release` and then the
project's own checks, after a `--record` run on the same layout (`signoff_record_1_4_1`,
SIGNOFF PASS, 30 checks). It gave **SIGNOFF PASS** with 31 checks, the lock (41 files),
`frozen` and the record among them, and every project check passed; the run took 46 minutes. A
first release run (`release_1_4_1a`, commit fcf0d7b) gave the same sign-off verdict but stopped
at the mask comparison, since `make signoff` did not build release 1.4's GDS; commit fa7d442
makes it. The kit's extra DRC rules ran on the same layout in a run of their own
(`make eco-drc-extra`, run `drc_extra_1_4_1`: 862 rules, 0 markers, 3,236 s).

Closed: review row N3 (a merged start is now visible), a readable revision, and the metal-only
change of the spare cells, with `frozen` passing (cells added, removed, moved and resized 0;
nets rerouted 28 against a goal of 28).

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The layout is 60,148 placed
  cells, 403 of them spares, and the excess is function in the coders and scanners.

## Release 1.4 (the base layers)

What changed against release 1.3.1, each with its reason (`doc/plan.rst`, Changes from release
1.3.1; `doc/design_review.rst`, rows W3 to W5, M1 to M5 and N1 to N9):

- The released ECO is in `rtl/` and `tb/`: the BIST runs in four groups of mirrored strip
  pairs, and the drain test is the stopped input and its held ready.
- W5, a lost result: `BIST_PREVIOUS` (0x020) keeps the outcome of the command before the one
  that runs, so software reads both results of a held pair (bench `bist_held_results`).
- W3, a BIST that never starts: a `tuser` cut with a BIST pending ends the frame for the hold;
  the cutting beat is kept at the head and written after `BIST_DONE` as the next frame's first
  (bench `bist_cut_frames`, `bist_cut_held`).
- W4, untested cycles: runs for a start at the edge of `BIST_DONE` with none held and for a
  `BIST_START` in the first cycle after each reset (`bist_after_done`, `bist_after_resets`);
  the RTL's start cycles did not change, and the interface now states them.
- Scan: the SRAM wrappers block chip select, write enable, BIST enable and BIST access on
  `test_mode`; capture times both reset pins through the test bypass with recovery and
  removal; the scan simulation counts macro enables in every shift and capture cycle and tests
  each reset pin with the clock held.
- Spare cells: 31 groups `spare_*` of ten kinds each, within 300 um of every placed
  cell, spare flops in the scan chains on `clk_core` leaves (`doc/floorplan.rst`, Spare cells).
- Layout (`runs/spin_1_4.rst`): tie cells shared by nearby pins, synthesis buffers removed
  before placement, balanced clock trees (no skew on purpose), `test_mode`'s nets repaired
  with it free of case analysis, 60% of Metal3 for the global route, and a routed stage that
  brings gated branches and the `clk_cfg` feed within their bounds.

The release run `release_1_4` is `make signoff THREADS=8 HANDOFF_THREADS=4
SIGNOFF_FLAGS=--release` from a clean checkout of commit `1170bf1` beside the locked limits
and bench, with an empty build folder (`runs/release_1_4.rst`). It rebuilt the layout of the
record run byte for byte (final.def sha256 59efe18c), built its GDS and views, ran
`signoff run signoff/masthead_enc.toml --release` and then the project's own checks, after a
`--record` run on the same layout (`signoff_record_1_4`, SIGNOFF PASS, 29 checks). It gave
**SIGNOFF PASS** with 30 checks, the lock with the bench top among them, and every project
check passed; the run took 40 minutes. The kit's extra DRC rules ran on the same GDS in a run
of their own (`make drc-extra`, run `drc_extra_1_4`: 862 rules, 0 markers, 2,920 s); the
density rules are left to the chip after its fill.

Closed at commit `1170bf1`: W3, W4 and W5 of the BIST command, the SRAM enables in shift and
capture, the untimed clears in capture, spare cells for a metal-only change, a fresh layout
on release 1.2's outline, pins, macro places and grid with the grade's setup target
(+0.562 ns against +0.10 ns), the bench's time as a listed weakness.

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The spin is 60,148 placed
  cells, 403 of them spares, and the excess is function in the coders and scanners.

## Targets

Figures of release 1.5.1 come from its release run `release_1_5_1` on commit 1289412
(final.def cec9d698, `runs/release_1_5_1.rst`) unless a row names another run; on that layout
every figure but the hand-off views' equals release 1.5's (`release_1_5`). Those of release
1.4.1 come from `release_1_4_1` on commit fa7d442 (`runs/release_1_4_1.rst`).

| target of the grade | aim | release 1.5.1 | release 1.4.1 | met |
| --- | --- | --- | --- | --- |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | the same | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist`, `shift` and `capture` met | +0.022 ns, the core reset through the clears of the output stream registers to `m_axis_tdata[12]` against the 3.2 ns output budget; +0.153 ns inside the block (core reset to strip 5's scanner clock gate); `shift` and `capture` met | +0.562 ns, reset clears untimed | no: +0.022 ns on one reset path into the output stream |
| reset clears | every path from a synchronized reset through the clears of its domain timed to the next edge in `func` and `bist` at every corner, and met | sign-off `slack` passes with `constraints/resets.sdc` in `func` and `bist`, every corner: worst +0.022 ns (output stream), +0.153 ns into registers, clock gates and macros; recovery at least +2.9 ns | untimed; -2.53 ns into clock gate enables when timed (`arcs_141`) | yes |
| hold slack | met at every corner in every mode with release 1.2's repair margin | +0.082 ns; 196 hold cells | +0.060 ns, 247 cells | yes |
| gated branches, `clk_cfg` | 0.125 ns (slow), 0.06 ns (fast), and the `clk_cfg` branch | one gate of strip 7's coder (7 registers) -0.133 ns at slow, the others within +0.082 ns; +0.056 ns at fast; `clk_cfg` +0.068 / +0.036 ns (`final_clock_tree.rpt`); sign-off `clocks` passes | +0.099 / +0.052 ns, `clk_cfg` -0.076 ns | no: one branch 8 ps over |
| slew, capacitance, fanout | every net, the reset trees included | sign-off `electrical` passes in every mode and corner | passes | yes |
| floorplan and spares | 55% ceiling; every placed cell within 300 um of a complete spare group | `make check-floorplan` passes (54.97%, 34,043 items); 31 complete spare groups, worst distance 297.2 um | 54.81%; 9,639 cells farther than 300 um after the ECO | yes |
| scan and reset | 16 chains, both reset tests exact | `make check-scan` on the final netlist: 16 chains of 790 to 791, both reset tests exact, 12,035 flops cleared by `rst_core_n` and 56 by `rst_cfg_n` | 16 chains of 790 to 791, 12,035 flops cleared by `rst_core_n` | yes |
| equivalence | sign-off `equiv` against the synthesis, `rtl` against the patched RTL | both pass | both pass | yes |
| BIST group power | no group above the typical frame | 47.04 to 47.15 mW against the typical frame's 64.55 mW (0.73 times) | 46.95 to 47.05 mW against 64.63 mW | yes |
| dense power | at most 80 mW at 160 MHz | 58.4 mW (sign-off `power`, record run `signoff_record_1_5c`) | 58.5 mW | yes |
| static IR drop | 2% per rail at 1.25 times each run's power | VDD 0.577%, VSS 0.688% (typical frame); worst of any run VDD 0.674% (group 3), VSS 0.738% (group 2) | VDD 0.586%, VSS 0.667% (typical); worst 0.606% / 0.713% | yes |
| current density | under 70% of the DC limit at 1.25 times each run's power | 47.67% (BIST group 2) | 60.45% | yes |
| supply pins | currents solved at 1.25 times each run's power | 14.513 mA (typical frame, VDD west) | 14.550 mA | yes |
| hand-off views | harness within 10 ps at every corner; LEF release 1.2's pins or each difference stated | models and routed design agree within 3.4 ps an arc; around the model the chip harness reads setup slack up to 3.9 ps smaller and hold slack up to 3.7 ps larger than around the routed netlist at slow (3.6 ps at typical, 3.3 ps at fast; `make check-handoff-timing` passes); LEF release 1.2's pins (`make check-abstract`) | 9.5 / 7.3 / 5.8 ps | yes |
| DRC, LVS, antennas | 0 markers, LVS and antennas clean | sign-off `drc` 0 markers (590 rules), `lvs` clean (157,248 instances), `antenna` 0; the kit's extra rules not run on this layout | 0 | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | 32,768 | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass, the reset clears' paths into the ports included | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners; capture times both reset pins through the test bypass | yes |
| full scan | every flop but the macros' | 12,655 scan flops in 16 chains of 790 to 791, one lockup latch, the 31 spare flops among them; `make check-scan` passes on the final netlist: shift, capture, no SRAM enable in 3,232 cycles, both reset tests exact | yes |
| clock gates | coder and buffer enables | 599 gates; `make check-lockstep` holds outputs and every register word of release 1.5's RTL to release 1.4's in every cycle of all 12 simulations, up to the revision, the count and a raised `BUSY` | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | release 1.2's pins from `flow/pins_release_1_2.tsv`; `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,904 cycles | yes |
| memory BIST | all 16 macros on a register command, a failing macro found | four groups of two strips; the bench passes on the patched RTL and both netlists (sign-off `bench` and `gatesim`), and every simulation passes on the final netlist (`make bist-runs`) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 49,821 synthesized and 61,658 placed standard cells, 403 spares and 2,386 reset tree buffers among them (48,366 and 60,148 in release 1.4) | estimate missed, see `signoff/pending` |

## Status

- RTL: `rtl/` is release 1.4's; release 1.5 is that with `eco/rtl_bist_count.patch` (release
  1.4.1) and `eco/release_1_5/rtl_status_busy.patch` (`doc/plan.rst`, Changes from release
  1.4.1), made by `make source` in `build/src`.
- Verification (`doc/verification.rst`, Release 1.5): the bench with its two patches passes on
  the patched RTL, its synthesis and the final netlist in sign-off (`bench`, `gatesim`) and in
  `make bist-runs`; `make bist-mutants` catches all 20 mutants (9 of release 1.4, 7 of release 1.4.1 and 4 of release 1.5); sign-off's mutants 27 of 30 with 3 proved equivalent and 20 of 20 in control logic; coverage 99.48% of lines and 98.90% of branches; `make check-lockstep` holds all 12 simulations to release 1.4's
  RTL up to the revision, the count and a raised `BUSY`, and fails on each lockstep mutant and
  on `LOCKSTEP_EXACT=1`.
- Timing: the reset clears are timed in `func` and `bist` (`constraints/resets.sdc`). The one
  exception inside `clk_core` rests on a written proof whose premises sign-off's recovery
  check and the integration rules hold (`doc/verification.rst`, Reset exceptions); sign-off
  `exceptions` notes that it needs the project's proof.
- Equivalence: sign-off `equiv` (against the synthesis) and `rtl` (against the patched RTL)
  pass on the final netlist; CI proves the placed netlist equal to the patched RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, capture, SRAM enables and reset tests, four-state reset, current density and
  supply pin current on every power run, the BIST windows, the hand-off timing models with the
  chip-level harness, the abstract against release 1.2's pins, the floorplan with its spare
  groups, the bench's simulations and mutants on the final netlist and the lockstep with
  release 1.4, which sign-off does not measure.
- Weaknesses, listed plainly:
  - The bench's runs take about 40 to 55 s together in sign-off's simulator by the machine's
    load (51 s in CI run `ci_1_5c`, beside the release run, which gave no note of time),
    against the guidance of 40 s; `status_busy` adds about 12 s.
  - `status_busy` reads each start and end offset in one frame only, bounds the end of coding
    below by the reference model's largest decision count (a `BUSY` that falls in the last 30
    or so cycles of coding is not caught), reads the command term on an idle core only, and
    runs with the output always ready. The lockstep's one-way rule cannot find a `BUSY` that
    reads 1 too long.
  - The reset exception inside `clk_core` is proved in writing; no simulation with delays
    exercises a reset in mid-traffic.
  - The setup margin of the grade is now held by the reset paths into the output stream and
    the clock gate enables (+0.15 to +0.22 ns at slow), where release 1.4.1 had +0.56 ns on
    untimed clears.
  - `BIST_COUNT` is two bits wide: four or more BISTs between two reads alias, and the rule
    fails across a core reset, which clears the count (`doc/interface.rst`).
  - The drain sweep of `bist_count_merges` relies on the drain repeating its length trial to
    trial; it did on the RTL and both netlists, not seen under sign-off's random starts.
  - The lockstep derives the count with the patch's own definition (a take from idle), so a
    misreading of "started" would pass it; only the interface and the bench hold the meaning.
  - Three mutants outside the BIST logic are not caught; sign-off proved them equivalent.
  - The BIST fault model is a single stuck read-data bit.
  - The input hold passes one frame time when the last tiles of a frame code above 0.8
    decisions per count, up to about 23,600 cycles of drain with two slow last bands.
  - `test_mode` may change only while both resets are held (N5); no run changes it otherwise.
    The read data registers are X sources in capture (N6), and the scan check compares no
    captured bit.
  - The spare flops are all on `clk_core`; the spare clock gate needs a new clock connection.
  - The grade's setup margin is missed on one class of path: the core reset through the clears
    of the output stream registers keeps +0.022 ns against the 3.2 ns output budget at slow,
    under the 0.10 ns that the grade holds back for crosstalk (sign-off's slack passes, and the
    specification's 140 MHz leaves 0.89 ns more). Inside the block the reset paths keep
    +0.153 ns.
  - One gated branch (strip 7's coder, 7 registers) lies 0.133 ns off the free registers of its
    tap at slow, 8 ps over the 0.125 ns bound; sign-off's `clocks` passes.
  - The models' late clock-to-output arcs and setup arcs are set to the timer's figures at the
    tables' clock transitions, with no load beyond each output's own net and with ideal
    inputs; their dependence on load and data transition stays the model writer's. `make
    check-handoff-timing` compares the models with the same timer, so for those arcs its
    comparison tests only that dependence (external loads of 0.010 and 0.050 pF, data
    transitions of 0.0966 and 0.3294 ns); the chip harness's netlist view is the check that
    does not share the timer's figures. The setup arcs of `rst_core_n` and `rst_cfg_n` stay as
    the writer wrote them, and no check compares them.
  - The chip harness's netlist view gives the block's port nets no wire delay, which the
    models carry (about 1.3 ps on `clk_core`, up to 1.6 ps on an output at slow): the 3.9 ps
    left between the views at slow is mostly that.
  - The kit's extra DRC rules were not run on the release 1.5 layout; release 1.4.1's passed
    them (run `drc_extra_1_4_1`).
  - The flow's own extraction reads the reset paths into the output stream worse than sign-off
    (-0.196 ns in `final_timing.rpt` against sign-off's +0.022 ns), and its routed repair took
    its changes there back as no gain; the flow's figure is not the sign-off figure.
  - The timing models cover the `func` mode only and take no common clock path credit between
    `cfg_clk` and the block's register clock.
  - The power figures come from a zero-delay simulation, so glitch power is left out.

## Build

The project needs the installed sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS merge, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a
cache folder. Runs repeat exactly at a fixed thread count; the release is built with
`THREADS=8`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the bench's simulations on the synthesized netlist, equivalence, floorplan, scan and reset checks, early sign-off |
| `make source` | the patched copy of `rtl/` and `tb/` in `build/src` that `design.json` names (every other target makes it first) |
| `make place` | synthesis, floorplan, power grid, spare cells, scan, placement and the reset trees |
| `make finish` | clock tree, routing, the routed repair stage, final DEF and GDS, and `final_clock_tree.rpt` with the reset trees |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for each corner, and SDC for each mode in `build/handoff/` |
| `make signoff` | the layout, its hand-off views, `signoff run signoff/masthead_enc.toml`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make drc-extra` | the kit's extra DRC rules on the merged layout, in a run of their own |
| `make bist-runs`, `make bist-mutants` | every simulation of `design.json` on the patched RTL or `SCHEDULE_NETLIST`, and each mutant against the runs its header names; `RTL_FIX_PATCHES=` leaves release 1.5's RTL patch out |
| `make check-lockstep` | every bench run on the patched copy beside release 1.4's RTL, up to the three fields the plan states |
| `make check-scan`, `make check-reset-x` | the scan shift, enable and reset tests on `SCAN_NETLIST`, and the four-state reset simulation |
| `make check-floorplan`, `make check-floorplan-spares-bad` | the floorplan check on `CHECK_DEF`, and the same check failing on a copy with one spare group removed |
| `make check-abstract`, `make check-handoff-timing` | the LEF against release 1.2's, and each corner's model and the chip-level harness against the routed design |
| `make power-window`, `make power-runs`, `make power-peak` | each BIST group's window found on the RTL or a netlist, sign-off's power and IR drop on the dense run, the typical frame and each group's window, and the table of their peaks |
| `make check-current-peak`, `make check-taps-peak`, `make power-summary` | current density and supply pin currents on every run at 1.25 times its power, and the worst of them |
| `make hold-report`, `make speed-grade-report`, `make path-report` | the hold cells by class, every endpoint by path class, and a path cell by cell |
| `make synth-units`, `make power-report` | synthesis with the units kept, and power by unit |
| `make picture` | `doc/layout.png` |

Each stage saves a database and is redone only when its inputs' content changes.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review, verification and integration notes, pin table |
| `rtl/` | SystemVerilog, one module per file (release 1.4's; the release is this with the patches of `eco/`) |
| `tb/` | self-checking top-level testbench and its SRAM models |
| `model/` | bit-exact reference model in Python |
| `tests/` | model cases (`tests/cases/`, generated) and typed-in fixtures |
| `constraints/` | SDC per mode (`func`, `bist`, `shift`, `capture`), the grade's period in `grade.sdc`, the reset clears in `resets.sdc` |
| `flow/` | layout scripts by stage, spare cells, tie sharing, the reset trees and the routed branch repairs |
| `eco/` | the RTL and bench patches and mutants of release 1.4.1 and, in `eco/release_1_5`, of release 1.5; the metal-only stage of release 1.4.1 (spare table, netlist comparison, stage, masks, record tables, design file), which runs at tag `v1.4.1` |
| `checks/` | the project's own checks (`checks/README.rst`), BIST mutants, the lockstep with release 1.4 |
| `signoff/` | the block's sign-off configuration, release 1.4.1's (at tag `v1.4.1`), locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
