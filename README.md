# Masthead-ENC

Masthead-ENC is the sparse-frame entropy encoder of an electron-counting camera chip. It
takes one 512 x 512 sensor segment of 4-bit counts as a 32-bit AXI4-Stream, codes each
64 x 16 tile of eight strip lanes with a zero-run binarizer and the JPEG 2000 MQ arithmetic
coder, and sends the coded words on a second 32-bit AXI4-Stream. It is one flat block in
IHP SG13G2 at 140 MHz, with 16 SRAM macros and an AXI4-Lite register port.

![Routed layout](doc/layout.png)

The whole sign-off run on the final layout gives **SIGNOFF PASS** (29 checks, run
`signoff_final`, layout of commit `b958810`), and the project's own checks pass on the same
layout. Open items stand in `signoff/pending`: the instance count is more than twice the
planned 32,000, the kit's extra DRC rules were not run on the merged layout, and two gaps in
the locked limits are listed.

## Targets

Figures come from the whole sign-off run `signoff_final` on the layout of commit `b958810`
(`runs/signoff_final.rst`) unless a row names another run (`runs/runs.csv`).

| target | specification | measured | met |
| --- | --- | --- | --- |
| `clk_core` | 140 MHz (7.142 ns), slow corner 1.08 V 125 C, 5% OCV, 0.21 ns uncertainty | setup slack +1.103 ns (func and bist) | yes |
| `clk_cfg` | 70 MHz, divide-by-two of `clk_core`, 0.43 ns uncertainty | in the same timing run, all paths met | yes |
| hold | fast corner too, 50 ps uncertainty | +0.094 ns worst (shift, fast corner) | yes |
| port budgets | 2.9 ns sensor stream, 3.2 ns output stream, 7.8 ns AXI4-Lite, 40% test ports | sign-off `sdc`, `constrained`, `slack` pass; port skew 0.252 ns | yes |
| modes | `func`, `bist`, `shift` (scan shift 20 MHz) | three SDCs, all timed at slow, typical and fast corners | yes |
| full scan | every flop but the macros' | 12,581 scan flops in 16 chains of 786 to 787, `make check-scan` passes on the final netlist | yes |
| clock gates | coder and buffer enables | one per context register, one on the interval registers, one per merge-buffer word | yes |
| outline | 4.5:1, long axis east-west, 52% utilization | core 4,515.36 x 1,005.48 um (4.49:1), 51.9% at the floorplan, 53.3% placed, 55.9% final | yes |
| pins | sensor stream south, output north, AXI4-Lite and test west | `make check-floorplan` passes | yes |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | sign-off `routing` passes with top layer Metal5; grid straps on TopMetal1 and Metal5 only | yes |
| supply | three TopMetal1 pins per rail at each short end | 12 pins; peak 15.9 mA a pin at 1.25 times the dense power (`make check-taps`) | yes |
| static IR drop | 2% at 1.25 times peak (1.6% at the dense run's power) | VDD 0.66%, VSS 0.77% at 91.1 mW | yes |
| current density | under 70% of the DC limit at 1.25 times peak | 57.2% worst (VSS Metal1 rail), `make check-current` | yes |
| throughput | about 32,800 cycles for a 512 x 512 frame | `FIGURE frame_cycles` 32,768 (bench `test=workload`) | yes |
| dense run | under 40,000 cycles, every coder each cycle, every SRAM accessed | 24,671 cycles, each coder codes in at least 86% of them | yes |
| memory BIST | all 16 macros, passing in simulation of the final netlist | bench `bist_midframe` passes on the RTL and in sign-off `gatesim` on the synthesized and final netlists | yes |
| size | about 32,000 placed instances | 71,366 placed cells at `MERGE_DEPTH` 8 | no, see `signoff/pending` |
| DRC | kit deck, no waiver | 0 markers without the extra rules; the extra rules pass on the grid shapes only | partly, see `signoff/pending` |

## Status

- RTL freeze: the RTL is frozen at commit `831e0ba`, its last change. Later RTL changes need
  a reason from a report, a review or a failing test.
- Outline at 52% utilization: core 4,515.36 x 1,005.48 um (4.54 mm2), die 4,534.56 x
  1,028.16 um (4.66 mm2), at 4.49:1.
- Coverage 99.1% of lines and 98.0% of branches; mutants 86.7% of all and 90% of control
  caught (`signoff_final`).
- Equivalence: sign-off `equiv` and `rtl` pass on the final netlist; CI proves the placed
  netlist equal to the RTL.
- `MERGE_DEPTH` is 8, the smallest accepted depth, because the design is already far above
  the planned size (`runs/place_first.rst`).
- Hand-off views (GDS, routed netlist, LEF, Liberty per corner, SPEF per corner, SDC per mode,
  tap currents) are built by `make handoff`; nothing built is committed.
- The sign-off command is the sign-off. The project's own checks (`checks/README.rst`) cover
  scan shift, four-state reset, current density and tap current, which it does not measure.
- Weaknesses: mutants in the BIST engine's read and compare logic survive, since the kit's
  SRAM models never fail; the tap table gives the three pins of an end equal shares; the power figures come from a zero-delay simulation, so
  glitch power is left out.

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
| `make handoff` | GDS, netlist, LEF, Liberty per corner, SPEF and SDC in `build/handoff/` |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run`, then the project's own checks |
| `make picture` | `doc/layout.png` |

Each stage saves a database and is redone only when its inputs' content changes.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | model cases (`tests/cases/`, generated) and typed-in fixtures |
| `constraints/` | SDC per mode (`func`, `bist`, `shift`) |
| `flow/` | layout scripts by stage |
| `checks/` | the project's own checks (reset X, scan shift, current density, tap current) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
| `tools/` | everything specific to the installed tools |
