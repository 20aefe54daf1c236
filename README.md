# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2, with 16 SRAM macros and an AXI4-Lite register port. The specification sets
`clk_core` at 140 MHz; release 1.2 closed a 160 MHz grade on the same function, outline and
pins, and release 1.3 runs the memory BIST in groups, as a functional ECO on that layout.

![Routed layout](doc/layout.png)

| grade | `clk_core` | builds from | layout | release run |
| --- | --- | --- | --- | --- |
| 160 MHz, BIST in groups | 6.25 ns | tag `v1.3` and `main` | `make eco-layout`: the ECO on the release 1.2 database | `release_1_3` |
| 160 MHz | 6.25 ns | tag `v1.2`, and `make finish` on `main` | `make finish` | `release_1_2` |
| 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `make finish` | `release_1_1` |

Release 1.3 (tag `v1.3`) bounds the memory BIST's load by design. One BIST command still tests
all 16 macros, but the strips' engines run in four groups of mirrored strip pairs, one group
after another, so the BIST's March phase draws about 46 mW a group where release 1.2 drew
108.3 mW with all 16 macros at once. The change is a functional ECO on the routed release 1.2
database: the frozen RTL, constraints and flow stay as they were, `make finish` still rebuilds
that database (final.def sha256 e8f41a15), the RTL and bench changes are patches in `eco/`, and
`make eco-layout` applies the change as a scripted stage with every start cell left in its
place. `make eco-fresh` lays the patched RTL out from scratch for the next base-layer spin. The
release run under the ECO's own configuration (`signoff/masthead_enc_eco.toml`) gives
**SIGNOFF PASS** with `frozen` applied and passed. One target of the grade is missed and
listed in `signoff/pending`: setup is +0.077 ns at slow against +0.10 ns, on a path of the
BIST sequencer whose first cells the ECO may not touch (`runs/eco_bist_groups.rst`).

## Targets

The first table holds the 160 MHz grade with the BIST in groups, from the release run
`release_1_3` on commit `337287b` (`runs/release_1_3.rst`) unless a row names another run
(`runs/runs.csv`), and
release 1.2's figure beside it. The second holds the specification's rows that the grade does
not change.

| target of the grade | aim | release 1.3 (ECO) | release 1.2 | met |
| --- | --- | --- | --- | --- |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | the same | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist` | +0.077 ns (strip 6's `strip_idle` to the BIST sequencer's `state[1]`) | +0.243 ns | missed, see `signoff/pending` |
| hold slack | met at both corners in every mode, repair margin of release 1.2 | +0.046 ns worst, every mode | +0.058 ns | yes |
| gated branch latency | within 0.125 ns (slow) and 0.06 ns (fast) of the tap's free registers | worst branch +0.107 / +0.054 ns (`final_clock_tree.rpt` of the ECO'd layout) | +0.106 / +0.054 ns | yes |
| hold cells | at most 1,500 | 318 (`make hold-report` on the ECO'd layout) | 316 | yes |
| frozen placement | no start cell moved (`cells_moved` at most 0); `cells_added` at most the change table's total | `frozen` passes: `cells_added` 672 (bound 672), `cells_removed` 353, `cells_resized` 0, `cells_moved` 0, `nets_rerouted` 1,623 | | yes |
| BIST duration | one command within one frame time of input hold (32,800 cycles) | 20,525 cycles from the first group's start to `BIST_DONE`; input held 20,909 cycles in `bist_midframe` | 5,132 cycles | yes |
| BIST group power | no group above the typical frame | 46.0, 46.3, 46.2 and 46.1 mW for groups 0 to 3, against 63.8 mW for the typical frame (`make power-runs power-peak`) | March phase 108.3 mW | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | 32,768 | yes |
| dense power | at most 80 mW at 160 MHz | 57.7 mW (sign-off `power`, `test=dense`) | 57.6 mW | yes |
| static IR drop | 2% per rail at 1.25 times the peak | VDD 0.61%, VSS 0.67% at 1.25 times the typical frame (79.7 mW), the largest run | VDD 0.98%, VSS 1.19% at the BIST March phase | yes |
| current density | under 70% of the DC limit at 1.25 times each run's power | 49.6% worst, group 2 (strips 2 and 5) on a mid-block VSS Metal1 rail; 38.3% at the typical frame, 34.1% at the dense run (`make check-current-peak`, `make power-summary`) | 66.7% at the BIST March phase | yes |
| supply pins | currents solved at 1.25 times each run's power | 14.46 mA the most loaded pin, VDD west in the typical frame; 10.95 mA the most in any BIST group (`make check-taps-peak`) | 24.6 mA | yes |
| hand-off views | models and harness within 10 ps at every corner | `make check-handoff-timing` passes at slow, typical and fast, arcs within 2.8 ps and the harness within 5.7 ps; `make check-abstract` passes, and the LEF is byte for byte release 1.2's | passed | yes |
| fresh layout of the patched RTL | routed and timed | setup +0.386 ns, hold +0.028 ns, 61,843 placed cells (run `eco_fresh`, `make eco-fresh`) | | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.195 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,602 scan flops in 16 chains of 787 to 790, the ECO's six new flops stitched into the nearest chains; `make check-scan` passes on the ECO'd netlist | yes |
| clock gates | coder and buffer enables | 599 gates; `make check-lockstep` holds outputs and readable registers to release 1.2 in every cycle up to the first BIST start, and after it each strip's words, the registers at each `BIST_DONE` and each command 15,393 cycles longer | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,665 cycles | yes |
| memory BIST | all 16 macros on a register command, a failing macro found | four groups of two strips; the locked bench with the ECO's patch passes on the patched RTL and both netlists, its `bist_schedule` run among them (sign-off `bench` and `gatesim`, `make eco-schedule` on the ECO'd netlist) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 48,144 synthesized and 61,647 placed after the ECO (48,155 and 61,328 in release 1.2) | estimate missed, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers on the ECO'd layout; the extra rules found 0 markers on the release 1.2 layout (`make drc-extra`, run `drc_extra_1_2`) and were not run on the ECO'd one; the density rules were not run | yes |

Releases up to 1.1 recorded their IR drop, current density and supply pin currents at the
dense run only. Release 1.2 recorded them at its peak, the BIST March phase. Release 1.3
records them on every run at 1.25 times that run's own power: the dense run, the typical frame
and the March phase of each BIST group.

## Release

Release 1.3 is tagged `v1.3`. Its release run (`make signoff SIGNOFF_FLAGS=--release` from a
clean checkout beside the locked limits and bench) rebuilt the release 1.2 database from the
committed files, applied the ECO, built the GDS and views of the ECO'd layout and ran the ECO's
sign-off configuration and the project's own checks (`runs/release_1_3.rst`), after a
`--record` run on the same layout. It gave SIGNOFF PASS with 31 checks, `frozen` and the record
among them, and the frozen database and the ECO'd layout byte for byte as before. Every project
check passed but the floorplan check, which the target ran on the routed DEF, where it stops; it
now reads the frozen placement as in release 1.2, and passed there in the release checkout. The change, its trials and the fresh layout are in
`runs/eco_bist_groups.rst`:

- `eco/rtl_bist_groups.patch`: the sequencer runs groups {0, 7}, {1, 6}, {2, 5} and {3, 4};
  the plan (`doc/plan.rst`, Memory BIST) derives the grouping from the power of run `power_1_2`.
- `eco/tb_bist_groups.patch`: the locked bench with the watchdogs and waits that the longer BIST
  needs and a `bist_schedule` run; no expected value, tolerance or stimulus of another run
  changes. `eco/mutants/` holds the two mutants it must catch.
- `eco/netlist_diff.py` derives the change from the frozen and patched syntheses, and
  `eco/eco_stage.tcl` applies it (`make eco-layout`).
- `make check-lockstep` holds the patched RTL to release 1.2's, and the power runs measure
  each group's March window.
- The review of the changed plan (`doc/design_review.rst`, E1 to E5 and V1 to V9).

Open (`signoff/pending`):

- Setup: +0.077 ns at slow against the grade's +0.10 ns, on strip 6's idle flag to the BIST
  sequencer's state, whose first five cells are start cells of the frozen layout. A fresh
  layout of the patched RTL reads +0.386 ns.
- Size: the first estimate of about 32,000 instances was missed. The design is 61,647 placed
  cells, and the excess is function in the coders and scanners.

Not changed, with the reason: the grid is that of release 1.1, since the BIST groups draw less
than the typical frame and the grid meets the limits on every run.

Release 1.2 (tag `v1.2`, release run `release_1_2` on commit `077ffb0`, `runs/release_1_2.rst`)
closed the 160 MHz grade. Release 1.1 (tag `v1.1`, `runs/release_1_1.rst`) gated the rarely
loaded registers and clocked the SRAMs early. Release 1.0.1 (tag `v1.0.1`) related the models'
AXI4-Lite arcs to `cfg_clk` and added the chip-level harness. Release 1.0 (tag `v1.0`) closed
the fixed outline, the size plan, the BIST fault run, the per-corner views and the solved
supply pin currents.

## Status

- RTL: frozen at release 1.2 (its last change is commit `6de7b49`); the ECO's change is
  `eco/rtl_bist_groups.patch`. The changed BIST plan was reviewed as the specification asks
  (`doc/design_review.rst`).
- Equivalence: sign-off `equiv` (against the patched synthesis) and `rtl` (against the patched
  RTL) pass on the ECO'd final netlist; CI proves the frozen design's placed netlist equal to
  its RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density and supply pin current on every power run, the
  BIST windows, the hand-off timing models with the chip-level harness, the abstract, the BIST
  schedule on the ECO'd netlist and the lockstep with release 1.2, which it does not measure.
- Weaknesses: three mutants outside the BIST logic are not caught under the ECO's configuration
  (in strip 6's scanner and strip 3's tile buffer and coder), which sign-off proved equivalent; the BIST fault model is a single stuck read-data bit;
  the input hold passes one frame time when the last tiles of a frame code above 0.8 decisions
  per count, since the grouped BIST takes 15,393 cycles more (`doc/interface.rst`); the
  lockstep check leaves out the fail bits of a command that follows a start held during a BIST;
  the ECO copied 317 cells of logic and added 345 repair buffers, 201 of them to keep new loads
  off start cells, where a fresh layout needs none; the timing models cover the `func` mode
  only, take no common clock path credit between `cfg_clk` and the block's register clock, and
  cannot know of inputs that switch together (`doc/integration.rst`); OpenSTA reads their
  AXI4-Lite arcs with warning STA-1212; capture holds the resets, so capture patterns never
  exercise the clears, and the SRAMs take scan data on their enables in shift and capture; the
  reset's clear-to-output paths are not timed; 122 ungated registers still change in under half
  the cycles of the dense run; the power figures come from a zero-delay simulation, so glitch
  power is left out.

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
| `make eco-schedule`, `make eco-schedule-mutants` | the BIST schedule run on the patched RTL or `SCHEDULE_NETLIST`, and on each mutant of `eco/mutants` |
| `make eco-report`, `make eco-picture` | the ECO's change tables and `doc/eco_region.png` |
| `make handoff`, `make eco-handoff` | GDS, netlist, LEF, Liberty and SPEF for each corner, and SDC for each mode in `build/handoff/`, from the release 1.2 or the ECO'd layout |
| `make check-handoff-timing` | each corner's model against the routed design, and the chip-level harness around model and netlist |
| `make signoff` | the release 1.2 database, the ECO, GDS and hand-off views of the ECO'd layout, `signoff run signoff/masthead_enc_eco.toml`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make drc-extra` | the kit's extra DRC rules on the merged layout, in a run of their own |
| `make synth-units` | synthesis with the units kept, and the cells of each unit |
| `make power-window`, `make power-runs`, `make power-peak` | each BIST group's March window found on the RTL or a netlist, sign-off's power and IR drop on the dense run, the typical frame and each group's window, and a table that fails if a group draws more than the typical frame |
| `make check-current-peak`, `make check-taps-peak`, `make power-summary` | current density and supply pin currents on every run at 1.25 times its power, and the worst of them |
| `make power-report` | power by unit and group |
| `make speed-grade-report` | every endpoint by path class in each mode and corner |
| `make hold-report` | the routed layout's hold cells by master and endpoint class |
| `make check-lockstep` | every bench run of the patched copy with the release 1.2 RTL beside it |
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
| `eco/` | the functional ECO of release 1.3: RTL and bench patches, mutants, design file, the stage's scripts, the fresh layout's flow patch |
| `checks/` | the project's own checks (reset X, scan shift, current density, supply pin current, hand-off timing, chip-level harness, abstract, lockstep with release 1.2, BIST power windows, power runs and their summary) |
| `signoff/` | sign-off configurations of the block and of its ECO, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
