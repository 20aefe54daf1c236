# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2, with 16 SRAM macros and an AXI4-Lite register port. The specification sets
`clk_core` at 140 MHz; release 1.2 closes a 160 MHz grade on the same function, outline and
pins.

![Routed layout](doc/layout.png)

| grade | `clk_core` | builds from | release run |
| --- | --- | --- | --- |
| 160 MHz | 6.25 ns | tag `v1.2` and `main` | `release_1_2` |
| 140 MHz (the specification's) | 7.142 ns | tag `v1.1` | `release_1_1` |

Release 1.2 (tag `v1.2`) times every mode at 6.25 ns, adds a timed scan capture mode,
keeps the clk_cfg registers within a stated bound of clk_core, returns every scan chain to
the west end, and measures the grid at the block's peak load, the memory BIST's March phase.
The release run `release_1_2`, from a clean checkout of commit `077ffb0`, gives
**SIGNOFF PASS** with the lock and the record, and every one of the project's own checks
passes, the current density and supply pin currents at 1.25 times the peak load among them.
The first size estimate stays missed, as in every release, and is listed with the corrected
plan in `signoff/pending`.

## Targets

The first table holds the 160 MHz grade, from the release run `release_1_2` on commit
`077ffb0` (`runs/release_1_2.rst`) unless a row names another run (`runs/runs.csv`).
The second holds the specification's rows that the grade does not change.

| target of the grade | aim | measured | met |
| --- | --- | --- | --- |
| `clk_core` period | 6.25 ns (160 MHz), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | sign-off times 6.25 ns in `func` and `bist` | yes |
| setup slack | at least +0.10 ns at slow in `func` and `bist` | +0.243 ns (merger fan-in from strip 6) | yes |
| hold slack | met at both corners in every mode, repair margin of release 1.1 | +0.058 ns worst, `func`, `bist`, `shift` and `capture` at slow, typical and fast | yes |
| `clk_cfg`, `cfg_clk` | 80 MHz, edges 1, 2, 5 of `clk_core`, 0.43 ns uncertainty | all paths met; `cfg_clk` 3.125 ns high, 9.375 ns low (`doc/interface.rst`) | yes |
| gated branch latency | within 0.125 ns (slow) and 0.06 ns (fast) of the tap's free registers; `clk_cfg` likewise of `clk_core` | worst branch +0.106 / +0.054 ns; `clk_cfg` -0.105 / -0.037 ns (`final_clock_tree.rpt`) | yes |
| capture mode | `scan_en` timed at 40% of 50 ns, resets held | sign-off `slack` passes `capture` at every corner; `scan_en` hold +0.118 ns | yes |
| hold cells | at most 1,500, capture's included | 316, one of them on `scan_en` for capture (`make hold-report`, run `hold_1_2`) | yes |
| frame time | at most 32,800 cycles | `FIGURE frame_cycles` 32,768 | yes |
| dense power | at most 80 mW at 160 MHz | 57.6 mW (sign-off `power`, `test=dense`) | yes |
| typical frame and BIST power | measured | typical frame 63.6 mW, BIST March phase 108.3 mW, the peak (run `power_1_2`, `make power-runs`) | measured |
| static IR drop | 2% per rail at 1.25 times the peak | VDD 0.98%, VSS 1.19% at 1.25 times the March phase (0.78% and 0.95% at its 108.3 mW, sign-off `ir` at the BIST March phase, run `power_1_2`) | yes |
| current density | under 70% of the DC limit at 1.25 times the peak | 66.7% at the BIST March phase (`make check-current-peak`, run `power_1_2`); 34.1% at the dense run | yes |
| supply pins | currents solved at 1.25 times the peak | 24.6 mA the most loaded pin (`make check-taps-peak`) | yes |
| hand-off views | models and harness within 10 ps at every corner | `make check-handoff-timing` passes at slow, typical and fast | yes |

| target of the specification | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns) | release 1.1: setup +0.824 ns, hold +0.066 ns (`release_1_1`, tag `v1.1`); this release meets it with the 6.25 ns figures above | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.195 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | four SDCs with `capture`, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,597 scan flops in 16 chains of 787 to 788, `make check-scan` passes on the final netlist | yes |
| clock gates | coder and buffer enables | 599 gates; `make check-lockstep` holds outputs and readable registers to release 1.1 in every cycle | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), the outline of release 1.1 | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins, the grid of release 1.1 | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,665 cycles | yes |
| memory BIST | all 16 macros, a failing macro found | the locked bench's `bist_midframe` and `bist_fault` pass on the RTL and both netlists | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected (`doc/plan.rst`, Size): 48,155 synthesized, 61,328 placed | estimate missed, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers; the extra rules found 0 markers in a run of their own (`make drc-extra`, run `drc_extra_1_2`); the density rules were not run | yes |

Releases up to 1.1 recorded their IR drop, current density and supply pin currents at the
dense run only, which is not the peak: the BIST March phase draws about 1.8 times the dense
run's power.

## Release

Release 1.2 is tagged `v1.2`. Its release run (`make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit `077ffb0`, beside the locked limits and the locked bench) gives
SIGNOFF PASS, after a `--record` run on the same layout (`signoff_record_1_2`), and every one
of the project's own checks passes (`runs/release_1_2.rst`). The flow in the clean checkout
gave the layout of trial `grade_r2` byte for byte (final.def sha256 e8f41a15). The commits
after `077ffb0` up to the tag change notes and records, and let the clock report's two
searches share one step, with its report unchanged. Closed for this release
(`runs/speed_grade_baseline.rst`, `runs/speed_grade.rst`):

- The release 1.1 layout timed at 6.25 ns in every mode and corner by path class, with a
  script (`make speed-grade-report`).
- The input line count behind a clock gate of its own, the one RTL change; no port moves its
  cycle behaviour.
- The flow reads the cell Liberty that sign-off reads, keeps 0.15 ns of setup in hand, and
  repairs `capture` beside `func`.
- The `clk_cfg` gate on a feed of its own, and a bound on every gated branch.
- Scan chains in bands that leave and return to the west end; the hand-off models agree
  with the routed design within 10 ps at every corner.
- Power and IR drop of the dense run, the typical frame and the BIST March phase at 6.25 ns.
- The review of the changed plan (`doc/design_review.rst`, F1 to F5, G1 to G5, C1 to C7).

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The design is 61,328 placed
  cells, and the excess is function in the coders and scanners.

Not changed, with the reason: the grid is that of release 1.1, since it meets the limits at
1.25 times the peak. Its margin on current density is 3.3 points and depends on the layout:
the release 1.1 layout read 75.7% at the same load, on Metal1 rails beside the end pairs'
tile buffers whose cells are idle in the March phase. Fingers of 18 um in place of 12 um read
70.5% on this layout and would take TopMetal1 near its 70% density limit, so they were not
adopted (`doc/floorplan.rst`, The grid's load at the peak).

Release 1.1 (tag `v1.1`, release run `release_1_1` on commit `2591d3d`,
`runs/release_1_1.rst`) gated the rarely loaded registers and clocked the SRAMs early.
Release 1.0.1 (tag `v1.0.1`) related the models' AXI4-Lite arcs to `cfg_clk` and added the
chip-level harness. Release 1.0 (tag `v1.0`) closed the fixed outline, the size plan, the
BIST fault run, the per-corner views and the solved supply pin currents.

## Status

- RTL: its last change is commit `6de7b49` (the input line count's gate). The grade was
  reviewed as the specification asks (`doc/design_review.rst`).
- Equivalence: sign-off `equiv` and `rtl` pass on the final netlist; CI proves the placed
  netlist equal to the RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density, supply pin current at the dense run and at
  the peak, the hand-off timing models with the chip-level harness, the abstract and the
  lockstep with release 1.1, which it does not measure.
- Weaknesses: two mutants outside the BIST engine survive and change no output in
  simulation (`runs/bist_fault.rst`); the BIST fault model is a single stuck read-data bit;
  the timing models cover the `func` mode only, take no common clock path credit between
  `cfg_clk` and the block's register clock, and cannot know of inputs that switch together
  (`doc/integration.rst`); OpenSTA reads their AXI4-Lite arcs with warning STA-1212; capture
  holds the resets, so capture patterns never exercise the clears, and the SRAMs take scan
  data on their enables in shift and capture (blocked for pattern generation); the reset's
  clear-to-output paths are not timed, and a cfg reset asserts between `cfg_clk` edges;
  122 ungated registers still change in under half the cycles of the dense run; the router's
  extraction reads more wire capacitance than sign-off's; the power figures come from a
  zero-delay simulation, so glitch power is left out.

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
| `make finish` | clock tree, routing, ECO, final DEF and GDS |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF for each corner, and SDC for each mode in `build/handoff/` |
| `make check-handoff-timing` | each corner's model against the routed design, and the chip-level harness around model and netlist |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run`, then the project's own checks; `SIGNOFF_FLAGS="--record"` or `"--release"` are passed to the sign-off run |
| `make drc-extra` | the kit's extra DRC rules on the merged layout, in a run of their own |
| `make synth-units` | synthesis with the units kept, and the cells of each unit |
| `make power-runs`, `make power-peak` | sign-off's power and IR drop of the routed layout on the dense run, the typical frame and the BIST March phase, and the peak of the three |
| `make check-current-peak`, `make check-taps-peak` | current density and supply pin currents at 1.25 times the peak |
| `make power-report` | power by unit and group |
| `make speed-grade-report` | every endpoint by path class in each mode and corner |
| `make hold-report` | the routed layout's hold cells by master and endpoint class |
| `make check-lockstep` | every bench run with the release 1.1 RTL beside the current one |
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
| `checks/` | the project's own checks (reset X, scan shift, current density, supply pin current, hand-off timing, chip-level harness, abstract, lockstep with release 1.1, BIST power window, peak run) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
