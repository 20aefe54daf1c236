# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2 at 140 MHz, with 16 SRAM macros and an AXI4-Lite register port.

![Routed layout](doc/layout.png)

Release 1.1 (tag `v1.1`) puts the block's rarely loaded registers behind clock gates and
clocks its SRAMs early enough to need almost no hold cells, at the same function, outline, pins,
grid and targets as release 1.0.1. The dense run's power falls from 91.1 to 51.9 mW and the
hold cells from 3,412 to 436 (`runs/power_recovery.rst`). The release run `release_1_1`,
from a clean checkout of commit `2591d3d`, gives **SIGNOFF PASS**. Of the project's own
checks, all pass but one arc of the hand-off check: the timing models' `scan_in[15]` setup
arc is 13.5 ps pessimistic against the 10 ps tolerance, so the release is not signed off in
full. That item and the others that stay open are listed under Release below and in
`signoff/pending`.

## Targets

Figures come from the release run `release_1_1` on commit `2591d3d`
(`runs/release_1_1.rst`) unless a row names another run (`runs/runs.csv`).

| target | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | setup slack +0.824 ns (func and bist), above the 0.55 ns that release 1.1 keeps for a later speed grade | yes |
| `clk_cfg`, `cfg_clk` | 70 MHz, divide-by-two of `clk_core`, forwarded on `cfg_clk`, 0.43 ns uncertainty | in the same timing run, all paths met; `cfg_clk` 3.571 ns high, 10.713 ns low (`doc/interface.rst`) | yes |
| hold | fast corner too, 50 ps uncertainty | +0.066 ns worst (fast corner), repair margin 0.1 ns as in release 1.0.1 | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.132 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | three SDCs, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,597 scan flops in 16 chains of 787 to 788, `make check-scan` passes on the final netlist | yes |
| clock gates | coder and buffer enables | 598 gates: every register that holds in most cycles, on its own load condition (`doc/plan.rst`, Clock gating); `make check-lockstep` holds outputs and readable registers to release 1.0.1 in every cycle | yes |
| dense power | at most 80 mW (release 1.1 aim) | 51.9 mW (sign-off `power`, `test=dense`, run `release_1_1`, commit `2591d3d`); 91.1 mW in release 1.0.1 | yes |
| typical frame power | 20% below release 1.0.1 (release 1.1 aim) | 57.0 mW against 94.9 mW, 40% below (run `power_1_1` on the layout of commit `9e36e38`, which `release_1_1` rebuilt; `make power-runs`, `test=workload`; the project's own figure) | yes |
| hold cells | at most 1,500 (release 1.1 aim) | 436 (run `hold_1_1`, `make hold-report` on the layout of commit `9e36e38`); 3,412 in release 1.0.1 | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), core 4.49:1, 55.0% final | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins; at most 11.7 mA a pin at 1.25 times the dense power, solved per pin (`make check-taps`) | yes |
| static IR drop | 2% per rail at 1.25 times peak, the block's own from its supply pins (sign-off: 1.6% at the dense power) | VDD 0.37%, VSS 0.41% at 51.9 mW; 0.46% and 0.52% at 1.25 times (linear) | yes |
| current density | under 70% of the DC limit at 1.25 times peak | 33.2% worst, `make check-current` | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,665 cycles, each coder codes at least 21,082 decisions (85%) | yes |
| memory BIST | all 16 macros, a failing macro found | the locked bench's `bist_midframe` and `bist_fault` pass on the RTL and both netlists | yes |
| hand-off views | GDS, netlist, abstract, timing model per corner, SPEF, SDC, peak current per tap | `make handoff`; chip-level harness around model and netlist within 7.0 ps at slow; every model arc within 10 ps but the `scan_in[15]` setup arc, 13.5 ps pessimistic (`make check-handoff-timing`) | no, see `signoff/pending` |
| size | about 32,000 placed instances (estimate) | planned size corrected to 47,765 synthesized and 60,101 placed cells at `MERGE_DEPTH` 8 (`doc/plan.rst`, Size) | estimate missed, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers; the extra rules 0 markers in a run of their own on the same layout (`drc_extra_1_1`, `runs/drc_extra.rst`); density rules not run | yes, density left to the chip's fill |

## Release

Release 1.1 is tagged `v1.1`. Its release run (`make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit `2591d3d`, beside the locked limits and the locked bench) gives
SIGNOFF PASS, after a `--record` run on the same layout (`signoff_record_1_1`). The commits
after `2591d3d` up to the tag add records and notes, reword a comment in `flow/clock.tcl`
and add a table of each strip to the power report; the flow rebuilt from the tag's commit
gives the same `final.def` (sha256 59cc26d9). Closed for this release:

- Power by unit and group on the dense run and the typical frame, and the hold cells by
  class, for release 1.0.1 (`runs/power_baseline.rst`, `make power-report`,
  `make hold-report`).
- Clock gates on the registers that the baseline ranks: the distributor's write bus stages,
  skid, index and counters, the memory read data (enabled by a read at the macro pins,
  functional or BIST), the tile queues, the BIST engines, the merger's skids, and registers
  of the scanners and coders. 261 new gates over 5,918 flops.
- The SRAM clock hangs from the column taps without delay cells, and the chains keep each
  gate's flops together. Hold cells fell from 3,412 to 436 at the same repair margin.
- `make check-lockstep` runs every bench run with the release 1.0.1 RTL beside the new one
  and compares the outputs and every readable register in every cycle, and checks each read
  data gate against the macro pins. It runs in `make signoff`.
- `cfg_clk`'s waveform, its stop under both resets and its first edge after them are in
  `doc/interface.rst`, and `doc/integration.rst` says what the fabric's reset must do.
- The gating and clock changes were reviewed; the findings and their checks are in
  `doc/design_review.rst`.

Open (`signoff/pending`):

- Hand-off: the timing models' setup arc of `scan_in[15]` is 13.5 ps pessimistic at slow
  (12.1 typ, 10.8 fast) against the 10 ps tolerance of `make check-handoff-timing`. Its hold
  arc agrees exactly, the other arcs within 3.8 ps. The error lies in the writer's setup arc
  on this 4.3 mm port path, with or without derates.
- Size: the first estimate of about 32,000 instances was missed. The design is 60,101 placed
  cells, and the excess is function in the coders and scanners.

Release 1.0.1 (tag `v1.0.1`, release run `release_1_0_1` on commit `e6a6f1b`,
`runs/release_1_0_1.rst`) related the models' AXI4-Lite arcs to `cfg_clk` and added the
chip-level harness. Release 1.0 (tag `v1.0`, `runs/release_1_0.rst`) closed the fixed
outline, the corrected size plan, the BIST fault run, the per-corner views and the solved
supply pin currents.

## Status

- RTL: its last change is commit `bc38662` (clock gates of release 1.1). The change was
  reviewed as the specification asks (`doc/design_review.rst`, P1 to P5 and Q1 to Q8).
- Equivalence: sign-off `equiv` and `rtl` pass on the final netlist; CI proves the placed
  netlist equal to the RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density, supply pin current, the hand-off timing
  models with the chip-level harness, the abstract and the lockstep with release 1.0.1,
  which it does not measure.
- Weaknesses: two mutants outside the BIST engine survive, as in release 1.0.1, and change
  no output in simulation (`runs/bist_fault.rst`); the BIST fault model is a single stuck
  read-data bit; the timing models cover the `func` mode only, take no common clock path
  credit between `cfg_clk` and the block's register clock, and cannot know of inputs that
  switch together (`doc/integration.rst`); OpenSTA reads their AXI4-Lite arcs with warning
  STA-1212; scan capture is not a timed mode; no bound holds a gated branch's latency to
  its tap's free registers, and the `clk_cfg` branch comes 0.8 ns after the column registers
  at slow; 122 ungated registers of 1,126 flops still change in under half the cycles of the
  dense run; the router's extraction reads more wire capacitance than sign-off's; the power
  figures come from a zero-delay simulation, so glitch power is left out.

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
| `make power-runs`, `make power-report` | power of the routed layout on the dense and typical-frame runs, by unit and group |
| `make hold-report` | the routed layout's hold cells by master and endpoint class |
| `make check-lockstep` | every bench run with the release 1.0.1 RTL beside the current one |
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
| `constraints/` | SDC per mode (`func`, `bist`, `shift`) |
| `flow/` | layout scripts by stage |
| `checks/` | the project's own checks (reset X, scan shift, current density, supply pin current, hand-off timing, chip-level harness, abstract, lockstep with release 1.0.1) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
