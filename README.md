# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2, with 16 SRAM macros and an AXI4-Lite register port. The specification sets
`clk_core` at 140 MHz; release 1.2 closed a 160 MHz grade on the same function, outline and
pins, release 1.3 runs the memory BIST in groups, as a functional ECO on that layout, and
release 1.3.1 fixes the BIST's drain test in a second round of the same ECO.

![Routed layout](doc/layout.png)

| grade | `clk_core` | builds from | layout | release run |
| --- | --- | --- | --- | --- |
| 160 MHz, BIST in groups, drain test fixed | 6.25 ns | tag `v1.3.1` and `main` | `make eco-layout`: the ECO on the release 1.2 database (final.def 17c3937d) | `release_1_3_1` |
| 160 MHz, BIST in groups | 6.25 ns | tag `v1.3` | `make eco-layout` at that tag (final.def 36c20b1a) | `release_1_3` |
| 160 MHz | 6.25 ns | tag `v1.2`, and `make finish` on `main` | `make finish` (final.def e8f41a15) | `release_1_2` |
| 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `make finish` | `release_1_1` |

Release 1.3 (tag `v1.3`) bounds the memory BIST's load by design. One BIST command still tests
all 16 macros, but the strips' engines run in four groups of mirrored strip pairs, one group
after another, so the BIST's March phase draws about 46 mW a group where release 1.2 drew
108.3 mW with all 16 macros at once. The change is a functional ECO on the routed release 1.2
database: the frozen RTL, constraints and flow stay as they were, `make finish` still rebuilds
that database (final.def sha256 e8f41a15), the RTL and bench changes are patches in `eco/`, and
`make eco-layout` applies the change as a scripted stage with every start cell left in its
place. `make eco-fresh` lays the patched RTL out from scratch for the next base-layer spin.

Release 1.3.1 (tag `v1.3.1`) changes the sequencer's drain test to the distributor's stopped
input AND its held ready (`eco/rtl_drain_handover.patch`). This fixes a lost frame at the
hand-over from a BIST to a start held during it, and takes the far strips' idle flags out of
the sequencer's state cone, where they set release 1.3's worst setup path. The ECO is laid out
again from the release 1.2 database. The release run under the ECO's own configuration
(`signoff/masthead_enc_eco.toml`) gives **SIGNOFF PASS** with `frozen` applied and passed, and
setup now meets the grade's +0.10 ns (`runs/eco_drain_handover.rst`).

**Erratum of `v1.2` and `v1.3`.** A `BIST_START` written while a BIST runs is held, and the
input is released for one cycle after `BIST_DONE`. A frame whose first beat is taken in that
cycle streams into the strips while the second BIST runs, so it is coded wrongly. The bench's
`bist_handover` run shows it on both releases' RTL ("BIST enable of macro 0 rose with 6 of the
frame's 32768 beats taken"). On those releases, software must not write `BIST_START` while
`BIST_PENDING` or `BIST_BUSY` reads 1 (`doc/integration.rst`, Memory BIST).

## Targets

The first table holds the 160 MHz grade with the BIST in groups and the drain test fixed, from
the release run `release_1_3_1` (`runs/release_1_3_1.rst`) unless a row names another run
(`runs/runs.csv`), with release 1.3's and release 1.2's figures beside it. The second holds the specification's rows that the grade does
not change.

| target of the grade | aim | release 1.3.1 (ECO) | release 1.3 | release 1.2 | met |
| --- | --- | --- | --- | --- | --- |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | the same | the same | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist` | +0.232 ns (release 1.2's merger path from strip 6, every cell a start cell; `runs/eco_drain_path_1_3_1.rst`) | +0.077 ns (strip 6's `strip_idle` to the sequencer's `state[1]`) | +0.243 ns | yes |
| hold slack | met at both corners in every mode, repair margin of release 1.2 | +0.045 ns worst, every mode | +0.046 ns | +0.058 ns | yes |
| gated branch latency | within 0.125 ns (slow) and 0.06 ns (fast) of the tap's free registers | worst branch +0.107 / +0.055 ns (`final_clock_tree.rpt` of the ECO'd layout) | +0.107 / +0.054 ns | +0.106 / +0.054 ns | yes |
| hold cells | at most 1,500 | 318 (`make hold-report` on the ECO'd layout) | 318 | 316 | yes |
| frozen placement | no start cell moved (`cells_moved` at most 0); `cells_added` at most the change table's added cells other than fill | `frozen` passes: `cells_added` 673 (bound 673), `cells_removed` 335, `cells_resized` 0, `cells_moved` 0, `nets_rerouted` 1,563 | 672, 353, 0, 0, 1,623 | | yes |
| BIST duration | one command within one frame time of input hold (32,800 cycles) | 20,525 cycles from the first group's start to `BIST_DONE`; a held command starts 4 cycles after `BIST_DONE` | the same; 2 cycles, and a frame taken at the hand-over is lost | 5,132 cycles | yes |
| BIST group power | no group above the typical frame | 46.1, 46.2, 46.3 and 46.2 mW for groups 0 to 3, against 63.8 mW for the typical frame (`make power-runs power-peak`, each window from the run's own figures) | 46.0 to 46.3 mW, its windows 65 cycles early | March phase 108.3 mW | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | 32,768 | 32,768 | yes |
| dense power | at most 80 mW at 160 MHz | 57.7 mW (sign-off `power`, `test=dense`) | 57.7 mW | 57.6 mW | yes |
| static IR drop | 2% per rail at 1.25 times the peak | VDD 0.61%, VSS 0.67% at 1.25 times the typical frame (79.7 mW), the largest run | the same | VDD 0.98%, VSS 1.19% at the BIST March phase | yes |
| current density | under 70% of the DC limit at 1.25 times each run's power | 50.1% worst, group 2 (strips 2 and 5) on a mid-block VSS Metal1 rail; 37.9% at the typical frame, 33.8% at the dense run (`make check-current-peak`, `make power-summary`) | 49.6% | 66.7% at the BIST March phase | yes |
| supply pins | currents solved at 1.25 times each run's power | 14.46 mA the most loaded pin, VDD west in the typical frame; 10.97 mA the most in any BIST group (`make check-taps-peak`) | 14.46 and 10.95 mA | 24.6 mA | yes |
| hand-off views | models and harness within 10 ps at every corner | `make check-handoff-timing` passes at slow, typical and fast, arcs within 2.8 ps and the harness within 5.7 ps; `make check-abstract` passes, and the LEF is byte for byte release 1.2's | the same | passed | yes |
| fresh layout of the patched RTL | routed and timed | setup +0.216 ns, hold +0.049 ns, 61,413 placed cells (run `eco_fresh_1_3_1`, `make eco-fresh`) | +0.386 ns, +0.028 ns, 61,843 cells | | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.195 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,602 scan flops in 16 chains of 786 to 791, the ECO's six new flops stitched into the nearest chains; `make check-scan` passes on the ECO'd netlist | yes |
| clock gates | coder and buffer enables | 599 gates; `make check-lockstep` holds outputs and readable registers to release 1.2 in every cycle up to the first BIST start, and after it each strip's words, the registers at each `BIST_DONE` and each command 15,393 cycles longer, in every run but `bist_handover`, which release 1.2 fails | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,665 cycles | yes |
| memory BIST | all 16 macros on a register command, a failing macro found | four groups of two strips; the locked bench with the ECO's patch passes on the patched RTL and both netlists, its `bist_schedule` and `bist_handover` runs among them (sign-off `bench` and `gatesim`, `make eco-schedule` on the ECO'd netlist) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 48,177 synthesized and 61,650 placed standard cells after the ECO (48,155 and 61,328 in release 1.2) | estimate missed, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers on the ECO'd layout (sign-off `drc`); the kit's extra rules: 862 rules, 0 markers on the ECO'd layout (`make eco-drc-extra`, run `drc_extra_1_3_1`); the density rules apply after metal fill, which the chip adds, so the block, which carries no fill of its own, is not checked against them | yes |

Releases up to 1.1 recorded their IR drop, current density and supply pin currents at the
dense run only. Release 1.2 recorded them at its peak, the BIST March phase. Release 1.3
records them on every run at 1.25 times that run's own power: the dense run, the typical frame
and the March phase of each BIST group.

## Release

Release 1.3.1 is tagged `v1.3.1`. Its release run `release_1_3_1` (`make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `a8cf4cd` beside the locked limits and
bench, with an empty build folder) rebuilt the release 1.2 database (final.def e8f41a15) and the
ECO'd layout (final.def 17c3937d) byte for byte, built the GDS and views of the ECO'd layout, and
ran the ECO's sign-off configuration and the project's own checks (`runs/release_1_3_1.rst`),
after a `--record` run on the same layout (`signoff_record_1_3_1b`). It gave SIGNOFF PASS with
31 checks, `frozen` and the record among them, and every project check passed on the
ECO'd layout. The change, its trials and the fresh layout are in `runs/eco_drain_handover.rst`:

- `eco/rtl_drain_handover.patch`: the drain test is the distributor's stopped input AND its held
  ready, with an assertion that a drained input has taken no beat and holds none; the plan
  (`doc/plan.rst`, Memory BIST) gives the choice and what it moves.
- `eco/tb_bist_groups.patch`: the `bist_handover` run, the schedule run's hand-over at four
  cycles, and each group's power window printed as figures of `bist_midframe`;
  `eco/mutants/drain_held_across_release.patch` is caught by the schedule and hand-over runs and
  fires the assertion.
- `eco/eco_stage.tcl`: routed repair rounds until the stage's own slack reaches the target plus
  its recorded optimism over sign-off; `make eco-path-report` gives the worst path cell by cell
  (`runs/eco_drain_path_1_3.rst` before, `runs/eco_drain_path_1_3_1.rst` after).
- `flow/check_floorplan.tcl` reads the routed ECO'd layout, and `make signoff` runs it there.
- `make eco-drc-extra`: the kit's extra DRC rules on the ECO'd GDS (`runs/drc_extra.rst`).
- The review of the changed plan (`doc/design_review.rst`, K1 to K5 and W1 to W9).

Closed at commit `a8cf4cd`: the hand-over fault (K1), the setup target of the grade (+0.232 ns
against +0.10 ns), the floorplan check on the ECO'd layout, the extra DRC rules on it, and the
check of the held command's fail bits (the schedule run compares them with the armed fault).

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The design is 61,650 placed
  cells, and the excess is function in the coders and scanners.

Not changed, with the reason: the grid is that of release 1.1, since the BIST groups draw less
than the typical frame and the grid meets the limits on every run.

Release 1.3 (tag `v1.3`, release run `release_1_3` on commit `337287b`, `runs/release_1_3.rst`)
ran the BIST in groups, with setup +0.077 ns against the grade's +0.10 ns. Release 1.2 (tag
`v1.2`, release run `release_1_2` on commit `077ffb0`, `runs/release_1_2.rst`) closed the
160 MHz grade. Release 1.1 (tag `v1.1`, `runs/release_1_1.rst`) gated the rarely loaded
registers and clocked the SRAMs early. Release 1.0.1 (tag `v1.0.1`) related the models'
AXI4-Lite arcs to `cfg_clk` and added the chip-level harness. Release 1.0 (tag `v1.0`) closed
the fixed outline, the size plan, the BIST fault run, the per-corner views and the solved
supply pin currents.

## Status

- RTL: frozen at release 1.2 (its last change is commit `6de7b49`); the ECO's changes are
  `eco/rtl_bist_groups.patch` and `eco/rtl_drain_handover.patch`. The changed BIST plan was
  reviewed as the specification asks (`doc/design_review.rst`).
- Equivalence: sign-off `equiv` (against the patched synthesis) and `rtl` (against the patched
  RTL) pass on the ECO'd final netlist; CI proves the frozen design's placed netlist equal to
  its RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density and supply pin current on every power run, the
  BIST windows, the hand-off timing models with the chip-level harness, the abstract, the
  floorplan of the ECO'd layout, the BIST schedule and hand-over on the ECO'd netlist and the
  lockstep with release 1.2, which it does not measure.
- Weaknesses: three mutants outside the BIST logic are not caught under the ECO's configuration
  (in strip 6's scanner and strip 3's tile buffer and coder), which sign-off proved equivalent;
  the BIST fault model is a single stuck read-data bit; the input hold passes one frame time
  when the last tiles of a frame code above 0.8 decisions per count, up to about 23,600 cycles
  of drain with two slow last bands (`doc/plan.rst`); a sender that cuts every frame with
  `tuser` keeps a pending BIST waiting (W3), and a start held during a BIST leaves the first
  command's `BIST_DONE` set for one cycle only (W5), both as in release 1.2; the lockstep leaves
  out the `bist_handover` run, which release 1.2 fails, so only the bench holds the hand-over to
  the interface; no run takes a start in the cycle after `BIST_DONE` with its request unheld, or
  in the first cycles after a reset (W4); the bench's runs take 49 s together in sign-off's
  simulator, over its guidance of 40 s, since the hand-over run needs a whole frame and two BIST
  commands; release 1.3's group power figures came from windows found in the other simulator,
  65 cycles early in sign-off's run; the ECO adds 345 repair buffers where a fresh layout needs
  none, and leaves room for about 480 more cells under the floorplan check's 55% ceiling; the
  timing models cover the `func` mode only, take no common clock path credit between `cfg_clk`
  and the block's register clock, and cannot know of inputs that switch together
  (`doc/integration.rst`); OpenSTA reads their AXI4-Lite arcs with warning STA-1212; capture
  holds the resets, so capture patterns never exercise the clears, and the SRAMs take scan data
  on their enables in shift and capture; the reset's clear-to-output paths are not timed; 122
  ungated registers still change in under half the cycles of the dense run; the power figures
  come from a zero-delay simulation, so glitch power is left out.

## Build

The project needs the installed sign-off command `signoff` (the project's sign-off: only
its SIGNOFF PASS is signed off), the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS merge, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` may be a link to a
cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command: model self-test, bench, coverage and mutants, flow through placement, equivalence, floorplan, scan and reset checks, early sign-off |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make finish` | clock tree, routing, routed repair, final DEF and GDS: the release 1.2 database |
| `make eco-layout` | the released layout: the ECO of `eco/` applied to the release 1.2 database, in `build/eco/flow` |
| `make eco-fresh` | a fresh layout of the patched RTL, for the next base-layer spin, timed by sign-off |
| `make eco-schedule`, `make eco-schedule-mutants` | the BIST schedule and hand-over runs on the patched RTL or `SCHEDULE_NETLIST`, and on each mutant of `eco/mutants` |
| `make eco-report`, `make eco-picture`, `make eco-path-report` | the ECO's change tables, `doc/eco_region.png`, and its worst setup path cell by cell |
| `make handoff`, `make eco-handoff` | GDS, netlist, LEF, Liberty and SPEF for each corner, and SDC for each mode in `build/handoff/`, from the release 1.2 or the ECO'd layout |
| `make check-handoff-timing` | each corner's model against the routed design, and the chip-level harness around model and netlist |
| `make signoff` | the release 1.2 database, the ECO, GDS and hand-off views of the ECO'd layout, `signoff run signoff/masthead_enc_eco.toml`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make drc-extra`, `make eco-drc-extra` | the kit's extra DRC rules on the merged layout of release 1.2 or of the ECO, in a run of their own |
| `make synth-units` | synthesis with the units kept, and the cells of each unit |
| `make power-window`, `make power-runs`, `make power-peak` | each BIST group's March window found on the RTL or a netlist, sign-off's power and IR drop on the dense run, the typical frame and each group's window, and a table that fails if a group draws more than the typical frame |
| `make check-current-peak`, `make check-taps-peak`, `make power-summary` | current density and supply pin currents on every run at 1.25 times its power, and the worst of them |
| `make power-report` | power by unit and group |
| `make speed-grade-report` | every endpoint by path class in each mode and corner |
| `make hold-report` | the routed layout's hold cells by master and endpoint class |
| `make check-lockstep` | every bench run of the patched copy but `bist_handover` with the release 1.2 RTL beside it |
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
| `flow/` | layout scripts by stage |
| `eco/` | the functional ECO of releases 1.3 and 1.3.1: RTL and bench patches, mutants, design file, the stage's scripts, the path report, the fresh layout's flow patch |
| `checks/` | the project's own checks (reset X, scan shift, current density, supply pin current, hand-off timing, chip-level harness, abstract, lockstep with release 1.2, BIST power windows, power runs and their summary) |
| `signoff/` | sign-off configurations of the block and of its ECO, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
