# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2 at 140 MHz, with 16 SRAM macros and an AXI4-Lite register port.

![Routed layout](doc/layout.png)

Release 1.0.1 (tag `v1.0.1`) is signed off by the installed sign-off command: the release
run `release_1_0_1` from a clean checkout of commit `e6a6f1b` gives **SIGNOFF PASS**, and the
project's own checks pass on the same layout. The layout is byte for byte that of release 1.0
(tag `v1.0`); release 1.0.1 changes the timing models, the integration notes and the IR
limit's reading. The items that stay open are listed under Release below and in
`signoff/pending`.

## Targets

Figures come from the release run `release_1_0_1` on commit `e6a6f1b`
(`runs/release_1_0_1.rst`) unless a row names another run (`runs/runs.csv`).

| target | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | setup slack +1.103 ns (func and bist) | yes |
| `clk_cfg`, `cfg_clk` | 70 MHz, divide-by-two of `clk_core`, forwarded on `cfg_clk`, 0.43 ns uncertainty | in the same timing run, all paths met | yes |
| hold | fast corner too, 50 ps uncertainty | +0.094 ns worst (shift, fast corner) | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.252 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | three SDCs, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,581 scan flops in 16 chains of 786 to 787, `make check-scan` passes on the final netlist | yes |
| clock gates | coder and buffer enables | one per context register, one on the interval registers, one per merge-buffer word | yes |
| outline | 4.5:1, long axis east-west, 52% utilization; fixed at RTL freeze, die area at most 4,670,000 um2 | die 4,534.56 x 1,028.16 um (4,662,253 um2), core 4.49:1, 51.9% at the floorplan, 53.3% placed, 55.9% final | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` and `make check-abstract` pass | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; TopMetal2 free for the chip | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins; 12.7 to 20.7 mA a pin at 1.25 times the dense power, solved per pin (`make check-taps`) | yes |
| static IR drop | 2% per rail at 1.25 times peak, the block's own from its supply pins (sign-off: 1.6% at the dense power) | VDD 0.66%, VSS 0.77% at 91.1 mW; 0.82% and 0.96% at 1.25 times (linear) | yes |
| current density | under 70% of the DC limit at 1.25 times peak | 57.2% worst (VSS Metal1 rail), `make check-current` | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,642 cycles, each coder codes at least 21,068 decisions (85%) | yes |
| memory BIST | all 16 macros, a failing macro found | `bist_fault` flags exactly the failing macros (16, one tile buffer, one state memory) on the RTL and both netlists | yes |
| hand-off views | GDS, netlist, abstract, timing model per corner, SPEF, SDC, peak current per tap | `make handoff`; `cfg_clk` a clock output of each model and the AXI4-Lite arcs related to it; chip-level harness around model and netlist agrees on every path within 8.2 ps at slow, 6.0 typ, 5.7 fast; models within 3.4 ps of the routed design (`make check-handoff-timing`, tolerance 10 ps, `runs/chip_harness.rst`) | yes |
| size | about 32,000 placed instances (estimate) | planned size corrected to 55,065 synthesized and 71,366 placed cells at `MERGE_DEPTH` 8 (`doc/plan.rst`, Size) | estimate missed, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers; the extra rules 0 markers in a run of their own (`drc_extra`, `runs/drc_extra.rst`); density rules not run | yes, density left to the chip's fill |

## Release

Release 1.0.1 is tagged `v1.0.1`. Its release run (`make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit `e6a6f1b`, beside the locked limits) gives SIGNOFF PASS, and
`make handoff` builds the views in `build/handoff`. The commits after `e6a6f1b` up to the tag
add only records, notes and the header comments of two hand-off scripts, whose output is
unchanged (`runs/`, `README.md`, `doc/integration.rst`). Closed for this release:

- The timing models give `cfg_clk` as a clock output with its delay from `clk_core`, and
  relate every AXI4-Lite arc to it (`flow/model_cfg_clk.py`, which says that it generates
  the file). A chip times the register port with the generated clock that it defines on
  that pin and no multicycle or false path.
- A chip-level harness (`checks/chip_harness.*`) is timed at each corner under one
  chip-side SDC, once around the model and once around the routed netlist with the
  corner's SPEF; every harness path's setup and hold slack agrees within 10 ps. It is part
  of `make check-handoff-timing`, and it fails on the release 1.0 model by one `clk_core`
  period on every AXI4-Lite setup.
- `doc/integration.rst` gives the chip-side clock lines of the harness, and the check fails
  if they differ; the multicycle advice is gone.
- The IR limit is the block's own: the 2% per rail at 1.25 times peak runs from the twelve
  supply pins to the cells, and the chip's trunks are the chip's budget. The pending row
  `limits_ir_share` is removed; the block's 1.0% stays as its own design margin.

Open (`signoff/pending`):

- Size: the first estimate of about 32,000 instances was missed. The design is 71,366 placed
  cells, and the excess is function in the coders and scanners.

Release 1.0 (tag `v1.0`, release run `release_1_0` on commit `04186c3`, `runs/release_1_0.rst`)
closed the fixed outline, the corrected size plan, the BIST fault run, the per-corner views
and the solved supply pin currents.

## Status

- RTL freeze: the RTL is frozen at commit `831e0ba`, its last change.
- Equivalence: sign-off `equiv` and `rtl` pass on the final netlist; CI proves the placed
  netlist equal to the RTL.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density, supply pin current, the hand-off timing
  models with the chip-level harness, and the abstract, which it does not measure.
- Weaknesses: three mutants outside the BIST engine survive, and change no output in
  simulation (`runs/bist_fault.rst`); the BIST fault model is a single stuck read-data bit;
  the timing models cover the `func` mode only, take no common clock path credit between
  `cfg_clk` and the block's register clock (pessimistic by up to 0.35 ns at slow, as flat
  timing is) and cannot know of inputs that switch together (`doc/integration.rst`);
  OpenSTA reads their AXI4-Lite arcs with warning STA-1212; the AXI4-Lite arcs are cut at a
  `clk_core` transition of 0.1 ns (9.3 ps from the netlist at 0.3 ns); the router's
  extraction reads 3.9% more wire capacitance than sign-off's; the power figures come from a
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
| `checks/` | the project's own checks (reset X, scan shift, current density, supply pin current, hand-off timing, chip-level harness, abstract) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
