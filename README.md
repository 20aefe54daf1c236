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
outline, pins, macro places and grid.

![Routed layout of release 1.4, spare groups marked](doc/layout.png)

| release | `clk_core` | builds from | layout | release run |
| --- | --- | --- | --- | --- |
| 1.4: 160 MHz, base-layer spin with spares | 6.25 ns | tag `v1.4` and `main` | `make finish` (final.def 59efe18c) | `release_1_4` |
| 1.3.1: BIST in groups, drain test fixed | 6.25 ns | tag `v1.3.1` | `make eco-layout` at that tag: the ECO on the release 1.2 database (final.def 17c3937d) | `release_1_3_1` |
| 1.3: BIST in groups | 6.25 ns | tag `v1.3` | `make eco-layout` at that tag (final.def 36c20b1a) | `release_1_3` |
| 1.2: 160 MHz | 6.25 ns | tag `v1.2` | `make finish` at that tag (final.def e8f41a15) | `release_1_2` |
| 1.1: 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `make finish` at that tag | `release_1_1` |

The ECO scripts of releases 1.3 and 1.3.1 (patched copies, their design file and sign-off
configuration) live at those tags only. `eco/` on `main` keeps what the next, metal-only change
will reuse: the ECO stage, the change report, the netlist comparison and the path report.

## Release 1.4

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

Figures of release 1.4 come from the release run `release_1_4` (`runs/release_1_4.rst`) unless
a row names another run. Release 1.3.1's are the ECO'd layout of its release run.

| target of the grade | aim | release 1.4 (spin) | release 1.3.1 (ECO) | met |
| --- | --- | --- | --- | --- |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | the same | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist`, `shift` and `capture` met | +0.562 ns (strip 5's coder, `code_add[3]` to `code[14]`); `shift` and `capture` met (+24.1 and +22.0 ns) | +0.232 ns | yes |
| hold slack | met at both corners in every mode, release 1.2's repair margin (0.1 ns in the flow) | +0.060 ns worst, at fast (distributor `index_q[8]` to strip 3's commit fields), every mode | +0.045 ns | yes |
| gated branch latency | within 0.125 ns (slow) and 0.06 ns (fast) of the tap's free registers, and `clk_cfg` of `clk_core` | worst branch +0.099 / +0.052 ns, `clk_cfg` -0.076 ns at slow, no routed move needed (`final_clock_tree.rpt`) | +0.107 / +0.055 ns | yes |
| hold cells | at most 1,500 | 247 (`make hold-report`) | 318 | yes |
| floorplan check | 55% ceiling with the spares in | 54.81% with 31 spare groups (7,030.8 um2), 54.66% without them, 60,148 cells; 8,408 repair buffers of the placement and timing repairs, after synthesis's 1,630 were removed ahead of placement (`make check-floorplan`) | 54.89%, no spares, 345 repair buffers of the ECO | yes |
| outline, pins, macros, grid | release 1.2's die and core, pins, macro places and release 1.1's grid; LEF byte for byte release 1.2's or each difference stated | `make check-abstract` passes with every signal pin at release 1.2's layer, place and shape; the LEF differs from release 1.2's only in the antenna lines of the signal pins, which describe the block's own cells and wires behind each pin (202 of the 218 signal pins; the header, outline, supply pins and obstructions are byte for byte release 1.2's; LEF sha256 d505229f against 1c8d7199) | byte for byte release 1.2's | yes, differences stated |
| BIST duration | one command within one frame time of input hold (32,800 cycles) | 20,525 cycles from the first group's start to `BIST_DONE` | the same | yes |
| BIST group power | no group above the typical frame | 46.9 to 47.0 mW (largest group 1, 47.041 mW) against the typical frame's 64.620 mW, 0.73 times (`make power-summary`) | 46.1 to 46.3 mW against 63.8 mW | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | 32,768 | yes |
| dense power | at most 80 mW at 160 MHz | 58.5 mW (sign-off `power`, `test=dense`) | 57.7 mW | yes |
| static IR drop | 2% per rail at 1.25 times each run's power | VDD 0.586%, VSS 0.667% at 1.25 times the largest run (typical frame, 80.8 mW); the worst of any run at 1.25 times its own power VDD 0.606%, VSS 0.713% (group 2) | VDD 0.61%, VSS 0.67% | yes |
| current density | under 70% of the DC limit at 1.25 times each run's power | 60.45% (BIST group 2, one 0.44 um piece of a VSS Metal1 rail); 46.65% in the typical frame | 50.1% | yes |
| supply pins | currents solved at 1.25 times each run's power | 14.537 mA (typical frame, VDD west); at most 11.221 mA in a BIST group | 14.46 mA | yes |
| hand-off views | models and harness within 10 ps at every corner | `make check-handoff-timing` passes: harness within 9.6 ps at slow, 7.3 at typical, 5.8 at fast | within 5.7 ps | yes |
| DRC, LVS, antennas | 0 markers, kit's extra rules 0 markers, LVS and antennas clean | sign-off `drc` 0 markers (590 rules), LVS clean (154,010 instances, 61,037 nets, 220 ports), 0 nets over an antenna rule; the kit's extra rules 0 markers (862 rules, run `drc_extra_1_4`) | 0; extra rules 0 | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners; capture times both reset pins through the test bypass | yes |
| full scan | every flop but the macros' | 12,653 scan flops in 16 chains of 790 to 791, the 31 spare flops among them; `make check-scan` passes on the final netlist: shift, capture, no SRAM enable in 3,232 cycles, both reset tests exact | yes |
| clock gates | coder and buffer enables | 599 gates; `make check-lockstep` holds outputs and readable registers to release 1.3.1's patched RTL in every cycle of all 12 simulations up to the stated changes | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | release 1.2's pins from `flow/pins_release_1_2.tsv`; `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,904 cycles | yes |
| memory BIST | all 16 macros on a register command, a failing macro found | four groups of two strips; the bench passes on the RTL and both netlists (sign-off `bench` and `gatesim`), the BIST runs on the final netlist (`make bist-runs`) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 48,366 synthesized and 60,148 placed standard cells, 403 of them spares (48,155 and 61,328 in release 1.2) | estimate missed, see `signoff/pending` |


## Status

- RTL: the released ECO and the fixes of W3, W5 and the scan gaps are in `rtl/` since release
  1.4 (`doc/plan.rst`, Changes from release 1.3.1). The changed plan was read against the
  requirements by a reader with only those two documents (`doc/design_review.rst`, N1 to N9);
  no fault was found, N2 got a run of its own (`bist_cut_held`), and N5 and N6 stay open
  below.
- Verification (`doc/verification.rst`): the bench passes on the RTL, the synthesized and the
  final netlist in sign-off; mutants 27 of 30 with 3 proved equivalent and 20 of 20 in control
  logic, coverage 99.48% of lines and 98.90% of branches; `make bist-mutants` catches all 9
  BIST mutants; `make check-lockstep` holds all 12 simulations to release 1.3.1's patched RTL up
  to the stated changes and fails on each lockstep mutant and on `LOCKSTEP_EXACT=1`.
- Equivalence: sign-off `equiv` and `rtl` pass on the final netlist; CI proves the placed
  netlist equal to the RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, capture, SRAM enables and reset tests, four-state reset, current density and
  supply pin current on every power run, the BIST windows, the hand-off timing models with the
  chip-level harness, the abstract against release 1.2's pins, the floorplan with its spare
  groups, the BIST runs and mutants on the final netlist and the lockstep with release 1.3.1,
  which sign-off does not measure.
- Weaknesses, listed plainly:
  - The bench's runs take 31 to 74 s together in sign-off's simulator by the machine's load:
    31 s alone on the machine (CI run `ci_1_4b`), over the guidance of 40 s beside other runs
    (49 s in `ci_1_4a`, 65 s in the record run, 74 s in the release run): 20 full BIST commands of 20,525 cycles each are needed by the runs that
    check their outcomes.
  - Three mutants outside the BIST logic (strip 6's scanner, strip 3's tile buffer and coder)
    are not caught; sign-off proved them equivalent.
  - The BIST fault model is a single stuck read-data bit.
  - The input hold passes one frame time when the last tiles of a frame code above 0.8
    decisions per count, up to about 23,600 cycles of drain with two slow last bands
    (`doc/plan.rst`).
  - `test_mode` may change only while both resets are held (N5); no run changes it otherwise.
    The read data registers are X sources in capture (N6), and the scan check compares no
    captured bit.
  - The lockstep compares nothing after a cut with a BIST pending; only the bench checks the
    kept beat's frame and the BIST that follows.
  - The spare flops are all on `clk_core`, so a metal-only change cannot add a `clk_cfg`
    register without breaking its chain's clock domain; the spare clock gate has its clock
    and test enable tied and needs a new clock connection to be used (`doc/plan.rst`, Spare
    cells).
  - The flow's own extraction reads the worst setup path about 0.4 ns better than sign-off
    (a distributor-to-strip path through size-1 buffers with 0.8 to 1.1 ns edges), so the
    routed stage cannot see how close sign-off is to the grade's +0.10 ns
    (`runs/spin_1_4.rst`).
  - The timing models cover the `func` mode only, take no common clock path credit between
    `cfg_clk` and the block's register clock, and cannot know of inputs that switch together
    (`doc/integration.rst`); OpenSTA reads their AXI4-Lite arcs with warning STA-1212.
  - The reset's clear-to-output paths are not timed, as in release 1.3.1.
  - 122 ungated registers still change in under half the cycles of the dense run; the power
    figures come from a zero-delay simulation, so glitch power is left out.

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
| `make signoff` | the layout, its hand-off views, `signoff run signoff/masthead_enc.toml`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make drc-extra` | the kit's extra DRC rules on the merged layout, in a run of their own |
| `make bist-runs`, `make bist-mutants` | the BIST runs on the RTL or `SCHEDULE_NETLIST`, and each mutant of `checks/mutants` against the runs its header names |
| `make check-lockstep` | every bench run on `rtl/` beside release 1.3.1's patched RTL, up to the changes the plan states |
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
| `eco/` | the stage, change report, netlist comparison and path report for the next metal-only change |
| `checks/` | the project's own checks (`checks/README.rst`), BIST mutants, the lockstep with release 1.3.1 |
| `signoff/` | the block's sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
