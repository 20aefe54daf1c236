# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2, with 16 SRAM macros and an AXI4-Lite register port. The specification sets
`clk_core` at 140 MHz; release 1.2 closed a 160 MHz grade on the same function, outline and
pins. Release 1.4 is a base-layer spin of that grade: the memory BIST in groups (released in
1.3 and 1.3.1 as functional ECOs), three fixes of the BIST command, the scan gaps closed and
spare cells for later metal-only changes, laid out afresh from the RTL on release 1.2's
outline, pins, macro places and grid. Release 1.4.1 is the first such change: in the metal
and via layers alone, from two flops and ten gates of release 1.4's spare cells, it makes a
merged BIST start visible to software (`BIST_COUNT`) and the layout's revision readable
(`REVISION`).

![Routed layout of release 1.4.1, spare groups marked](doc/layout.png)

| release | `clk_core` | builds from | layout | release run |
| --- | --- | --- | --- | --- |
| 1.4.1: metal-only ECO, `BIST_COUNT` and `REVISION` | 6.25 ns | tag `v1.4.1` and `main` | `make eco-layout`: the ECO on the release 1.4 database (final.def 47632508) | `release_1_4_1` |
| 1.4: 160 MHz, base-layer spin with spares | 6.25 ns | tag `v1.4`; `main` rebuilds its database | `make finish` (final.def 59efe18c) | `release_1_4` |
| 1.3.1: BIST in groups, drain test fixed | 6.25 ns | tag `v1.3.1` | `make eco-layout` at that tag: the ECO on the release 1.2 database (final.def 17c3937d) | `release_1_3_1` |
| 1.3: BIST in groups | 6.25 ns | tag `v1.3` | `make eco-layout` at that tag (final.def 36c20b1a) | `release_1_3` |
| 1.2: 160 MHz | 6.25 ns | tag `v1.2` | `make finish` at that tag (final.def e8f41a15) | `release_1_2` |
| 1.1: 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `make finish` at that tag | `release_1_1` |

On `main`, `rtl/` and `tb/` are release 1.4's, as the lock holds them, and `make finish`
rebuilds release 1.4's routed database byte for byte. Release 1.4.1's RTL and bench changes
are patches in `eco/` that make applies to a copy, and its layout is a scripted stage on that
database (`make eco-layout`). The ECO scripts of releases 1.3 and 1.3.1 live at those tags only.

## Known faults of release 1.4.1, and release 1.5 in progress

- `STATUS.BUSY` reads 0 for three cycles at the end of every frame, while band 31 is committed
  and not yet in the strips, and for one cycle at every frame start, when `FRAME_OPEN` already
  reads 1. A `STATS_CLEAR` or `ERROR_CLEAR` written and not yet taken does not set it. A driver
  that polls `BUSY` before a core reset or a change of configuration can leave its loop in these
  windows and lose band 31's tiles or the command. No workaround has been run.
- No path from a synchronized reset through the clears of its domain is timed. Timed on the
  released layout, the paths into logic that the reset does not clear miss by up to 2.53 ns
  (clock gate enables), 1.56 ns (SRAM pins), 0.88 ns (register read data) and 0.50 ns (output
  stream) at slow (run `arcs_141`, `runs/busy_and_reset_paths_1_4_1.rst`).

The RTL fix of `BUSY`, its bench run `status_busy`, mutants and the constraints for the reset
clears are in `eco/release_1_5` and run on a copy of their own (`make next-bist-runs`,
`make next-bist-mutants`: all 12 simulations pass and all 11 mutants are caught, run
`next_1_5a`). No layout of release 1.5 exists yet: the first trial (`trial_1_5a`) buffered the
reset net as a chain, missed the SRAM pins by 1.175 ns and overflowed in global routing.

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

Figures of release 1.4.1 come from its release run `release_1_4_1` (`runs/release_1_4_1.rst`,
tables in `runs/eco_metal_1_4_1_tables.rst`) unless a row names another run, and release 1.4's
from `release_1_4`.

| target of the grade | aim | release 1.4.1 (metal-only ECO) | release 1.4 (spin) | met |
| --- | --- | --- | --- | --- |
| metal-only change | only metal and via layers change; no cell added, removed, moved or resized; only nets with changed pins rerouted | sign-off `frozen` (base layers, pins, pin order, outline) passes: cells added, removed, moved, resized 0, nets rerouted 28 (goal at most 28); the stage holds the other 60,738 nets' wiring to the start; masks to make again Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, no layer below Metal1 differs (`make eco-masks`, which fails on a copy with one filler moved) | the base layers | yes |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | the same | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist`, `shift` and `capture` met | +0.562 ns (release 1.4's path, strip 5's coder); the paths through the changed pins at least +1.640 ns (`make eco-new-paths`); `shift` +24.1, `capture` +22.0 ns | +0.562 ns | yes |
| hold slack | met at every corner in every mode with release 1.2's repair margin, no hold cell added | +0.060 ns worst (release 1.4's path); through the changed pins at least +0.333 ns; 247 hold cells | +0.060 ns, 247 cells | yes |
| gated branches, `clk_cfg` | 0.125 ns (slow), 0.06 ns (fast), and the `clk_cfg` branch | no clock net rerouted; sign-off `clocks` passes; branch figures as release 1.4 (`eco-clock-report`) | +0.099 / +0.052 ns, `clk_cfg` -0.076 ns | yes |
| slew, capacitance, fanout | on every reconnected net, the tie and test nets included | sign-off `electrical` passes in every mode and corner; each term net was chosen with room under the fanout limit of 8 | passes | yes |
| floorplan and spares | 55% ceiling; used spares as the table says, unused ones tied and in place | `make eco-check-floorplan` passes (54.81%, 12 used spares in groups 0 and 1 as listed, 29 of 31 groups complete); coverage left: 9,639 placed cells, fill included, farther than 300 um from a complete group, worst 734.5 um; the bad input without unused group 3 fails | 31 complete groups, worst 297.1 um | yes |
| scan and reset | used spare flops keep chain, scan enable, `clk_core` leaf; reset from the core reset net | `make check-scan` on the ECO'd netlist: 16 chains of 790 to 791, both reset tests exact, 12,035 flops cleared by `rst_core_n` (the two used spares among them) | 12,033 | yes |
| equivalence | sign-off `equiv` against the patched synthesis, `rtl` against the patched RTL | both pass | pass | yes |
| BIST group power | no group above the typical frame | 46.95 to 47.05 mW against the typical frame's 64.63 mW | 46.94 to 47.04 mW, 64.62 mW | yes |
| dense power | at most 80 mW at 160 MHz | 58.5 mW | 58.5 mW | yes |
| static IR drop | 2% per rail at 1.25 times each run's power | VDD 0.586%, VSS 0.667% (typical frame); worst of any run VDD 0.606%, VSS 0.713% (group 2) | the same | yes |
| current density | under 70% of the DC limit at 1.25 times each run's power | 60.45% (BIST group 2) | 60.45% | yes |
| supply pins | currents solved at 1.25 times each run's power | 14.550 mA (typical frame, VDD west) | 14.537 mA | yes |
| hand-off views | harness within 10 ps at every corner; LEF release 1.4's or each difference stated | `make check-handoff-timing` passes (9.5 / 7.3 / 5.8 ps); `make check-abstract` passes; the LEF holds every pin and obstruction of release 1.4's, and differs only in the order of the pin blocks (VDD and VSS first), because the ECO's database is read from the DEF | 9.6 / 7.3 / 5.8 ps | yes, difference stated |
| DRC, LVS, antennas | 0 markers, the kit's extra rules 0 markers, LVS and antennas clean | sign-off `drc` 0 markers, `lvs` clean, `antenna` 0; the kit's extra rules 0 markers (862 rules, run `drc_extra_1_4_1`, on final.def 47632508) | 0 | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | 32,768 | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners; capture times both reset pins through the test bypass | yes |
| full scan | every flop but the macros' | 12,653 scan flops in 16 chains of 790 to 791, the 31 spare flops among them, two of them used by release 1.4.1; `make check-scan` passes on the ECO'd netlist: shift, capture, no SRAM enable in 3,232 cycles, both reset tests exact | yes |
| clock gates | coder and buffer enables | 599 gates, none added by the ECO; `make check-lockstep` holds outputs and every register word of the patched copy to release 1.4's RTL in every cycle of all 12 simulations, up to the revision and the count | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | release 1.2's pins from `flow/pins_release_1_2.tsv`; `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,904 cycles | yes |
| memory BIST | all 16 macros on a register command, a failing macro found | four groups of two strips; the bench passes on the patched RTL and both netlists (sign-off `bench` and `gatesim`), the BIST runs on the ECO'd netlist (`make eco-bist-runs`) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 48,366 synthesized and 60,148 placed standard cells, 403 of them spares (48,155 and 61,328 in release 1.2) | estimate missed, see `signoff/pending` |


## Status

- RTL: `rtl/` is release 1.4's; release 1.4.1's change is the hand-written patch
  `eco/rtl_bist_count.patch` (`doc/plan.rst`, Changes from release 1.4). The changed plan was
  read against the requirements by a reader with only those two documents
  (`doc/design_review.rst`, R1 to R5); R1, a read in the cycle of `BIST_DONE`, and R2, a core
  reset between the reads, were gaps in the software rule, now stated and run.
- Verification (`doc/verification.rst`): the bench with its patch passes on the patched RTL,
  its synthesis and the ECO'd netlist in sign-off; mutants 27 of 30 with 3 proved equivalent
  and 20 of 20 in control logic, coverage as in the release run; `make bist-mutants` catches
  all 9 BIST mutants and all 8 of the ECO; `make check-lockstep` holds all 12 simulations to
  release 1.4's RTL up to the two stated fields and fails on each lockstep mutant and on
  `LOCKSTEP_EXACT=1`.
- Equivalence: sign-off `equiv` (against the patched synthesis) and `rtl` (against the patched
  RTL) pass on the ECO'd netlist; `eco/spare_map.py` proves the spare table's five endpoints
  equal to the patched synthesis over every assignment of their leaves; CI proves release 1.4's
  placed netlist equal to its RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, capture, SRAM enables and reset tests, four-state reset, current density and
  supply pin current on every power run, the BIST windows, the hand-off timing models with the
  chip-level harness, the abstract against release 1.2's pins, the floorplan with its used and
  unused spares, the masks, the BIST runs and mutants on the ECO'd netlist and the lockstep
  with release 1.4, which sign-off does not measure.
- Weaknesses, listed plainly:
  - The bench's runs take about 40 to 75 s together in sign-off's simulator by the machine's
    load (42 s in the record run, 47 s in the release run, 31 s in CI), against the guidance of 40 s: 20 full BIST commands are
    needed by the runs that check their outcomes, and release 1.4.1 adds about 90,000 cycles.
  - `BIST_COUNT` is two bits wide: four or more BISTs between two reads alias, and the rule
    fails across a core reset, which clears the count (`doc/interface.rst`).
  - The drain sweep of `bist_count_merges` relies on the drain repeating its length trial to
    trial; it did on the RTL and both netlists, not seen under sign-off's random starts.
  - The lockstep derives the count with the patch's own definition (a take from idle), so a
    misreading of "started" would pass it; only the interface and the bench hold the meaning.
  - After the change, the west end of the core is farther than 300 um from a complete spare
    group (9,639 placed cells, fill included, up to 734.5 um): a next change there reaches
    spares of groups 2 to 4 only through long wires.
  - Three mutants outside the BIST logic are not caught; sign-off proved them equivalent.
  - The BIST fault model is a single stuck read-data bit.
  - The input hold passes one frame time when the last tiles of a frame code above 0.8
    decisions per count, up to about 23,600 cycles of drain with two slow last bands.
  - `test_mode` may change only while both resets are held (N5); no run changes it otherwise.
    The read data registers are X sources in capture (N6), and the scan check compares no
    captured bit.
  - The spare flops are all on `clk_core`; the spare clock gate needs a new clock connection.
  - The flow's own extraction reads the worst setup path about 0.4 ns better than sign-off, so
    the ECO's new paths are judged on sign-off's parasitics (`make eco-new-paths`).
  - The timing models cover the `func` mode only and take no common clock path credit between
    `cfg_clk` and the block's register clock; the reset's clear-to-output paths are not timed
    (see Known faults).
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
| `make ci` | the test command: model self-test, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the BIST runs on the synthesized netlist, equivalence, floorplan, scan and reset checks, early sign-off |
| `make place` | synthesis, floorplan, power grid, spare cells, scan and placement |
| `make finish` | clock tree, routing, the routed repair stage, final DEF and GDS: the release 1.4 layout |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for each corner, and SDC for each mode in `build/handoff/` |
| `make eco-source`, `make eco-synth`, `make eco-compare`, `make eco-change` | the patched copy of `rtl/` and `tb/`, its synthesis, its comparison with the frozen netlist, and the spare table resolved and checked |
| `make eco-layout` | release 1.4's database (`make finish`), then the metal-only stage and the ECO'd GDS in `build/eco/flow` |
| `make signoff` | the ECO'd layout, its hand-off views, `signoff run signoff/masthead_enc_eco.toml`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make eco-new-paths`, `make eco-masks`, `make eco-check-floorplan`, `make eco-record`, `make eco-picture` | the paths through the changed pins, the masks, the floorplan check with the used spares, the run record's tables, the pictures |
| `make eco-drc-extra` | the kit's extra DRC rules on the ECO'd layout |
| `make drc-extra` | the kit's extra DRC rules on the merged layout, in a run of their own |
| `make bist-runs`, `make bist-mutants` | the BIST runs on the RTL or `SCHEDULE_NETLIST`, and each mutant of `checks/mutants` against the runs its header names |
| `make next-bist-runs`, `make next-bist-mutants` | every bench simulation and the mutants on the copy with the release 1.5 changes of `eco/release_1_5` |
| `make check-lockstep` | every bench run on the patched copy beside release 1.4's RTL, up to the two fields the plan states |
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
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its SRAM models |
| `model/` | bit-exact reference model in Python |
| `tests/` | model cases (`tests/cases/`, generated) and typed-in fixtures |
| `constraints/` | SDC per mode (`func`, `bist`, `shift`, `capture`), the grade's period in `grade.sdc` |
| `flow/` | layout scripts by stage, spare cells, tie sharing and the routed branch repairs |
| `eco/` | release 1.4.1: the RTL and bench patches, mutants, spare table, netlist comparison, stage, masks, record tables, design file; `eco/release_1_5`: the changes for the next layout |
| `checks/` | the project's own checks (`checks/README.rst`), BIST mutants, the lockstep with release 1.4 |
| `signoff/` | the block's and the ECO's sign-off configurations, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
