Floorplan
=========

Masthead-ENC is a long, flat block: 16 SRAM macros in four columns, one column for each
pair of strips, with the strips' logic in the bands between the macros' pin edges. The
floorplan, pin placement, scan swap and power grid are made by ``flow/floorplan.tcl`` and
the scripts that it sources. Every object is found by query, so the same scripts serve each
new netlist. ``flow/setup.tcl`` holds every size and margin named below.

Outline
-------

The outline is fixed. It was derived from the netlist at the RTL freeze (commit 831e0ba),
and ``flow/setup.tcl`` now holds it as figures, so that a later synthesis setting or an ECO
cannot move the die, the pins or the macros once the chip has the block's outline. The
derivation counts the growth of every flop into its scan twin:

- core area = (standard cells + scan growth + macros) / 0.52
- core width = sqrt(core area x 4.5), rounded up to the 0.48 um site
- core height = core area / core width, rounded up to the 3.78 um row
- die = core + 9.60 um east and west, + 11.34 um north and south, so that the core origin
  lies on both signal track grids and on a row boundary

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, as synthesized
     - 1,007,270 um2 (55,081 cells with the macros)
   * - scan growth of 12,581 flops
     - 182,616 um2
   * - macros
     - 1,166,041 um2
   * - core
     - 4,515.36 x 1,005.48 um (4.54 mm2), aspect 4.49
   * - die
     - 4,534.56 x 1,028.16 um (4.66 mm2)
   * - utilization at the floorplan
     - 51.9%
   * - utilization after placement
     - 53.3%

The floorplan reports the utilization of the netlist that it is given in the fixed core,
and stops with an error above 53.5%, 1.5 points over the sizing target. Placement adds
about 1.4 points (repair buffers, the ``scan_en`` tree and the lockup latch), so a netlist
at that margin places near 55%, the upper bound that ``make check-floorplan`` accepts. A
larger netlist needs a new outline, agreed with the chip. ``make check-floorplan`` also holds
the core and the die to the fixed figures.

The long axis runs east-west. The netlist holds about twice the instances of the first
estimate, so the core is 7.5% wider and taller than the 4,200 x 935 um of the plan.

Macros
------

The x positions of the first floorplan are scaled by the ratio of the core width to
4,200 um (1.075 here) and snapped to the site grid. Each macro is found by its master, and
its strip by the index in its instance path (``g_strip[N]``). Coordinates are lower-left
origins in the die.

.. list-table::
   :header-rows: 1

   * - macro
     - strips
     - x (um)
     - y (um)
     - orientation
     - pin edge
   * - tile buffer, lower of pair k
     - 2k
     - 196.32 + 1,128.96k
     - 376.11
     - R0
     - south
   * - tile buffer, upper of pair k
     - 2k+1
     - 196.32 + 1,128.96k
     - 515.08
     - MX
     - north
   * - state memory, south
     - 2k
     - 349.92 + 1,128.96k
     - 56.70
     - MX
     - north
   * - state memory, north
     - 2k+1
     - 349.92 + 1,128.96k
     - 898.04
     - R0
     - south

- The pairs sit on the horizontal centre line, back to back, with a 2 um gap. NWell and
  Metal2 of both macros reach the shared edge, and the gap keeps them apart.
- The south memories are raised by 45.36 um (12 rows), so that their VDDARRAY tie fits above
  the VSS trunk, and the north memories sit against the core top. Both follow from the power
  grid below.
- Every macro keeps a 6 um halo, 12 um on its pin edge. Rows are cut under the macros and
  their halos, and a hard blockage covers each halo.
- A 24 um band in front of each pin edge is a partial blockage at 50% density. It keeps
  room for the escapes of the 186 or 372 pins, while the read registers still sit next to
  them.

Pins
----

Signal pins lie on Metal3 (west edge) and Metal4 (north and south edges). The centre
windows are 240 um wide, centred on the die. Up to release 1.2 the placer set the order inside
each window after the first global placement. Since release 1.4 every signal pin takes release
1.2's layer, place and shape from ``flow/pins_release_1_2.tsv``, which ``flow/pin_positions.py``
wrote from that release's LEF, so that the chip's abstract does not change with a new layout.
The floorplan stage stops if a port is missing from the table or lies off its edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
   * - clock, core reset
     - ``clk_core``, ``rst_core_n``
     - south, centre
     - Metal4
   * - sensor stream
     - ``s_axis_*``
     - south, centre
     - Metal4
   * - output stream
     - ``m_axis_*``
     - north, centre
     - Metal4
   * - AXI4-Lite
     - ``s_axil_*``
     - west
     - Metal3
   * - cfg clock and reset
     - ``cfg_clk``, ``rst_cfg_n``
     - west
     - Metal3
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - Metal3
   * - supply
     - ``VDD``, ``VSS``
     - west and east, three pins per rail at each end
     - TopMetal1

Power grid
----------

The grid is a comb on TopMetal1, with Metal5 ties across the macros and Metal1 rails on the
rows. No other layer carries a strap, and TopMetal2 is not used. Supply enters only at three
TopMetal1 pins per rail at each short end.

- A VSS trunk runs along the south edge and a VDD trunk along the north edge, each over the
  full die length. Each covers the die margin and 103 um of the core, so it lies over the row
  of state memories on its edge.
- Fingers of 12 um hang from each trunk, VDD fingers south from the VDD trunk and VSS
  fingers north from the VSS trunk. They alternate every 30 um, so each rail has a finger
  every 60 um, and they stop 5 um short of the other trunk. Fingers pass over the macros.
- Where a finger crosses a Metal1 rail of its own net, a via stack joins them, with one row
  of four cuts on each level so that Metal2 to Metal4 stay open.
- A row under a trunk can only reach that trunk's rail. The 250 rows there are kept in the
  outline, but they get no rails and lie under a hard placement blockage. The rows from
  y = 120.96 um to 907.20 um take cells.
- Each supply pin reaches its trunk through a lead of the pin's height. The trunk itself
  starts 24 um inside the die edge. The IR solver models a wide shape as a coarse mesh
  whose nodes can miss a pin, and a lead gives each pin a node of its own.

Macro ties
~~~~~~~~~~

Every macro gets three Metal5 ties of 6 um: one across its VDD pins, one across its VDDARRAY
pins and one across its VSS pins. A VDD tie must lie north of the VSS trunk and a VSS tie
south of the VDD trunk, since only there does TopMetal1 of its rail pass over it. The VSS
tie takes the widest part of the VSS pins that keeps clear of the two VDD ties.

- A south memory faces north (MX), so its VDDARRAY pins lie in its lowest 73.3 um. It is
  raised by 45.36 um (12 rows), so that its VDDARRAY tie fits above the VSS trunk and the
  finger gap.
- A north memory faces south (R0) and sits against the core top. Its VSS tie lies in the
  8.8 um of its pins below the VDD trunk and the finger gap.
- The grid script counts the macro supply pins that a Metal4 to Metal5 via reaches (48 of
  48) and the ties that reach TopMetal1 of their rail (48 of 48), and stops if one is
  missing. It also stops if a tie has no room.

.. list-table::
   :header-rows: 1

   * - item
     - layer
     - size
   * - VSS trunk, south edge
     - TopMetal1
     - 112.34 um (y = 2.00 to 114.34 um)
   * - VDD trunk, north edge
     - TopMetal1
     - 112.34 um (y = 913.82 to 1026.16 um)
   * - fingers
     - TopMetal1
     - 12 um wide, 60 um pitch per rail, 75 per rail
   * - gap from a finger end to the other trunk
     - TopMetal1
     - 5 um
   * - supply pins and leads
     - TopMetal1
     - 6 x 20 um pins, 30 x 20 um leads
   * - macro ties
     - Metal5
     - 6 um wide, three per macro
   * - rail stacks
     - Via1 to TopVia1
     - 1 x 4 cuts per level
   * - rails
     - Metal1
     - 0.44 um, on every row that takes cells

Sizing
~~~~~~

The dense run gives 76 mW with ideal clocks and the clock tree's estimate, and the grid is
sized for 100 mW to leave room for routed wire, the tree's repairs and hold buffers. At 1.25
times that load the block draws 104 mA, 52 mA at each end. TopMetal1 has 0.021 ohm per
square.

- Trunk, fed from both ends with the load spread along it: drop = R x I x L / (8 W), with
  L = 4,534.56 um and W = 112.34 um, 11.0 mV.
- Finger, fed from one end: drop = (R / w) x j x p x L^2 / 2, with j the mean current per
  um2 of core, p = 60 um and L = 794 um, 0.8 mV.
- Rail stack: 20 ohm per cut on Via1 to Via4 and 4 ohm on TopVia1, four cuts per level,
  carrying the rails of one pitch, 0.1 mV at the mean density.

These add to 0.99% of the supply at 1.25 times the load, and the grid script stops if its
estimate passes 2%. The trunk width sets most of it. The solved drop is about 0.4% higher,
because the coders' clock gates and context flops draw several times the mean density. The
stack next to such a cluster carries up to 0.15 mA, eight times the mean.

The trunks cost rows. Between the memories, 250 rows under the trunks cannot take cells,
691,000 um2 in all. The standard cells fill 48.8% of the rows that remain.

Results
~~~~~~~

OpenROAD's static solution of the placed design, with the 12 pins as the only sources and the
dense run's power per instance. The 9% of instances that the simulated netlist did not name
get their vectorless figure, scaled to match the named ones.

.. list-table::
   :header-rows: 1

   * - load
     - VDD drop
     - VSS drop
     - limit
   * - 76 mW, dense estimate
     - 0.80%
     - 0.87%
     - 1.6%
   * - 100 mW, sizing load
     - 1.06%
     - 1.14%
     - 1.6%
   * - 125 mW, 1.25 times the sizing load
     - 1.32%
     - 1.43%
     - 2%

The worst cells are the tile coders' clock gates (strip 5 for VDD, strip 2 for VSS). Along
the die the drop rises from 2 to 6 mV at the ends to 10 to 14 mV near the middle at 100 mW.
Across the die it changes by less than 3 mV, so the fingers add little.

Current density at 1.25 times the sizing load, worst item of each layer in % of the
technology LEF's DC limit:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD
     - VSS
   * - Metal1
     - 1.5%
     - 1.2%
   * - Via1 to Via4
     - 9.6%
     - 8.7%
   * - Metal4 (macro pins)
     - 0.5%
     - 0.1%
   * - Metal5 (ties)
     - 21.4%
     - 22.2%
   * - TopVia1
     - 2.7%
     - 2.5%
   * - TopMetal1 wire and leads
     - 5.9%
     - 6.0%
   * - TopMetal1 pins
     - 5.8%
     - 5.8%

The grid's load at the peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dense run is not the peak. In the memory BIST's March phase all 16 macros are accessed
every cycle for 5,120 cycles, and the block draws 108.3 mW at 160 MHz, of which 76.2 mW are
the macros', against 57.6 mW on the dense run (run ``power_1_2``). The grid was sized for
100 mW with the dense estimate and is unchanged, since it meets the limits at 1.25 times that
peak:

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times the load
     - dense run (57.6 mW)
     - BIST March phase (108.3 mW)
     - limit
   * - static drop, VDD and VSS
     - 0.55%, 0.60%
     - 0.98%, 1.19%
     - 2%
   * - current density, worst item
     - 34.1%
     - 66.7%
     - 70% of the DC limit
   * - most loaded supply pin
     - 13.1 mA
     - 24.6 mA
     -

At the peak the worst items are Metal1 rail segments in rows beside the tile buffers of the
end pairs, about 5 um outside the macros' halos. The cells on them are idle in the March
phase, so the rails carry current between the grid's stacks rather than their own cells'.
The margin depends on the layout: the release 1.1 layout read 75.7% at the same load. Fingers
of 18 um in place of 12 um read 70.5% on the release 1.2 layout, worse than the 66.7% with
12 um, and would take TopMetal1 to about 69% of its 70% global density limit, so they were
not adopted. The router's design rule check of the placed
design with the grid reports no violation. The kit's KLayout deck (back-end tables, without
density, extra and recommended rules) finds none on the grid's own shapes. The full deck on
the merged layout is left to sign-off.

Routing resources
~~~~~~~~~~~~~~~~~

Supply shapes block 5.9% of the Metal5 track length over the core (ties and stack landings)
and 1.2% of the Metal4 track length (stacks). No Metal5 track is blocked over more than 90% of
its length. TopMetal1 covers 52% of the die.

.. list-table::
   :header-rows: 1

   * - placed design
     - value
   * - utilization, cells and macros over the core
     - 53.3%
   * - standard cells over the rows that take cells
     - 48.8%
   * - worst setup slack at placement
     - +0.801 ns
   * - global route overflow
     - none after the third extra iteration

The figures rest on the typical Liberty views, placement parasitics and a clock tree whose
power was estimated without activity. Sign-off's IR run on the routed layout, with the dense
run as the power workload, replaces them.

Trunk stripes
~~~~~~~~~~~~~

The kit's extra DRC rules allow TopMetal1 at most 30 um wide without a slit (Slt.c.TM1). Each
trunk band is therefore drawn as four stripes of 25.985 um with 2.8 um gaps, 103.94 um of metal
in the 112.34 um band. The three pins of a rail at each end sit on stripes 0, 2 and 3, and
20 um bridges cross the whole band at every finger of the rail and at both ends of the
trunk. The script stops if a stripe or bridge reaches 30 um or a gap falls under 2.8 um. The
kit's deck with its extra rules is clean on the grid shapes, and it fails when a gap is
filled.

Under each bridge that is clear of a macro lies a Metal5 jumper of the bridge's size, joined
to every stripe by TopVia1. The metal is one piece through the bridges already. The jumpers
are there because the IR solver models a wide stripe as parallel lines that meet only at
vias: without them, sign-off read 5 to 7% of drop on VSS, lowest at the centre of the die
(``runs/grid_stripes.rst``). With them it reads 0.44% on VDD and 0.48% on VSS at the dense
run's 57.6 mW and 0.78% and 0.95% at the BIST March phase's 108.3 mW in release 1.2.

Scan
----

Every flop but the macros' is swapped to its scan twin after the floorplan and before the
grid (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and the like). SCE is joined to
``scan_en`` at once. After the first global placement, the chains are stitched by location:

- The flops are cut into 16 bands of equal count from south to north, one chain each.
- Inside a band, the ``clk_cfg`` flops come first, then the ``clk_core`` flops of the band's
  south half from west to east, then those of its north half from east to west. Every chain
  thus starts and ends at the west end, and its ``scan_in`` and ``scan_out`` nets run only
  from the west pins to their band. In release 1.1 the chains took slices from west to east,
  and the port nets of the eastern chains crossed up to 4.3 mm of the block.
- The flops behind one clock gate follow each other, at the place of their mean location.
  A link between two gated branches gets the derate on both unshared clock paths without
  common-path credit, so it needs a hold cell where a link within one branch does not.
- Where a chain changes domain, a lockup latch (``sg13g2_dllrq_1``, RESET_B tied high) on
  the launching clock sits between the two flops. This run needed one, in chain 0.
- No chain ends on a synchronizer flop.
- ``scan_in[i]`` feeds chain i, and the last flop drives ``scan_out[i]``, which the RTL ties
  low until then.
- Placed repair builds the buffer tree of ``scan_en``, at most eight loads a net.

Placement and checks
--------------------

After stitching, every signal port gets a buffer of its own (``buffer_ports``, and a
``sg13g2_buf_4`` for each port that it leaves out, such as the inputs under case analysis).
The design is then placed again, timing and routability driven, at a target density of
0.62. Repair runs at the slow corner with the ``func`` constraints and ideal clocks, and is
followed by detailed placement. A global route then gives the congestion estimate.
``make picture`` draws ``doc/layout.png`` from the final DEF once the design is routed,
and from the placed DEF before that.

``make check-floorplan`` holds the placed design and the flow's settings to these targets:

- utilization (standard cells, spares included, and macros over the core) from 51 to 55%,
  since repair, the scan_en tree, the lockup latches and the spares add to the 52.0% of the
  floorplan
- aspect 4.5 within 0.05, long axis east-west
- every macro inside the core, fixed, with its strip's orientation, position and edge
- no cell in a macro's halo, and every instance placed
- every pin on its edge, and the stream pins within the centre tenth of their edge
- signal pins and wires on Metal1 to Metal5, nothing on TopMetal2, three supply pins per
  rail at each end on TopMetal1
- 16 chains from ``scan_in[i]`` to ``scan_out[i]`` that hold every scan flop, keep their
  polarity, change domain only through a lockup latch and end on no synchronizer flop
- ``scan_en`` reaching every scan flop through a tree of at most eight loads a net
- the spare groups, as listed under Spare cells below

Spare cells
-----------

The next release of the block is to be a change in the metal layers alone, so the layout
carries groups of spare cells that such a change can wire up. A group holds one cell of each
kind below and the tie cells of its inputs. The kinds follow what a fix of this block is
likely to need: gates and a multiplexer for the state machines and counters of the BIST and
the registers, for the strips' enables and selects and the merger's selection, an XOR for a
counter or parity bit, two buffer strengths for a long or loaded net, a flop and a clock
gate.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - area (um2)
     - inputs tied
   * - inverter
     - ``sg13g2_inv_2``
     - 7.26
     - A
   * - NAND, NOR
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 10.89 each
     - A, B
   * - AND-OR-invert
     - ``sg13g2_a21oi_2``
     - 14.52
     - A1, A2, B1
   * - multiplexer
     - ``sg13g2_mux2_2``
     - 19.96
     - A0, A1, S
   * - XOR
     - ``sg13g2_xor2_1``
     - 14.52
     - A, B
   * - buffers
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 9.07, 23.59
     - A
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - D low, RESET_B high
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 30.84
     - GATE, SCE and CLK low
   * - tie cells
     - two ``sg13g2_tielo``, one ``sg13g2_tiehi``
     - 21.77
     - none
   * - group
     - 13 cells
     - 226.80
     -

- The flop is ``sg13g2_sdfrbpq_1``, the scan twin of the netlist's ``sg13g2_dfrbpq_1``
  flops (all but 60, which are ``_2``), so a spare flop is timed, stitched and checked like
  the others.
- Each tie cell drives at most eight inputs, the library's fanout limit, so the repairs have
  no reason to touch a tie net. The high tie takes the flop's reset and fills up with gate
  inputs. The clock gate's three inputs and the flop's D are tied low. Outputs are open.
- ``flow/spares.tcl`` creates the groups after the first global placement, before the scan
  chains are stitched. The spare flop's SCE joins ``scan_en`` and its clock pin joins
  ``clk_core``, so the stitch puts it in a chain by the same rules as any flop, and the
  clock stage hangs it on its column's register tree. The clock gate's clock pin is tied
  low, so it is no clock sink.
- The groups are FIXED on legal sites of three rows. Gates and tie cells are dont_touch. The
  flops are not, since the tree builder cannot connect a leaf to a dont_touch flop
  (ODB-0370). ``check_spares`` stops the flow if a spare changes master, place or
  orientation, or a gate or tie loses its dont_touch or tie net. It runs after each repair
  of placement, the clock stage and the routed ECO.

Every placed standard cell must lie within 300 um, Manhattan, of the centre of a group that
holds every kind. The groups are chosen by query from the rows and the hard blockages, with
no coordinate typed in. Points on every row, at most 20 um apart, stand for the area that
can take cells, and they lie within 10 um of any cell centre, so the groups are chosen to
reach every point within 290 um. The choice sweeps from west to east. The westernmost point
left uncovered takes the candidate place that reaches it and leaves the next uncovered point
furthest east (then the one that covers most points), and a group that covers no point of
its own is dropped at the end. The sweep is greedy, and its count moved between 31 and 39
with the grid of candidate places, so it runs on five grids (every 2, 3 and 4 rows at 5 um,
every 3 and 4 rows at 10 um) and the first with the fewest groups is kept.

The count follows from the geometry. A group in the middle of one of the two bands of
logic, about 243 um tall, reaches 300 - 243/2 = 178 um east and west at the band's edges,
so each 4,515 um band needs at least 13 groups. The channels between the macro columns and
the two ends, about 300 um tall between the bands, need the rest. The sweep places 31
groups, 7,031 um2 in all.

.. list-table::
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - place
     - nearest unit
   * - ``spare_0``
     - 52.6
     - 674.7
     - north band
     - distributor
   * - ``spare_1``
     - 147.6
     - 274.0
     - south band
     - strip 0
   * - ``spare_2``
     - 367.4
     - 856.2
     - north band
     - strip 1
   * - ``spare_3``
     - 492.7
     - 221.1
     - south band
     - strip 0
   * - ``spare_4``
     - 727.4
     - 697.4
     - north band
     - distributor
   * - ``spare_5``
     - 877.7
     - 304.3
     - south band
     - strip 0
   * - ``spare_6``
     - 977.5
     - 780.6
     - north band
     - strip 1
   * - ``spare_7``
     - 1,087.4
     - 311.9
     - south band
     - strip 0
   * - ``spare_8``
     - 1,252.6
     - 720.1
     - north band
     - strip 3
   * - ``spare_9``
     - 1,352.9
     - 251.4
     - south band
     - strip 2
   * - ``spare_10``
     - 1,597.7
     - 841.1
     - north band
     - strip 1
   * - ``spare_11``
     - 1,767.6
     - 296.7
     - south band
     - strip 2
   * - ``spare_12``
     - 1,962.5
     - 712.5
     - north band
     - strip 0
   * - ``spare_13``
     - 2,067.6
     - 243.8
     - south band
     - strip 2
   * - ``spare_14``
     - 2,162.6
     - 720.1
     - north band
     - strip 3
   * - ``spare_15``
     - 2,332.6
     - 311.9
     - south band
     - strip 4
   * - ``spare_16``
     - 2,442.5
     - 780.6
     - north band
     - strip 5
   * - ``spare_17``
     - 2,547.6
     - 304.3
     - south band
     - strip 4
   * - ``spare_18``
     - 2,817.8
     - 765.4
     - north band
     - strip 5
   * - ``spare_19``
     - 2,957.5
     - 243.8
     - south band
     - strip 4
   * - ``spare_20``
     - 3,192.7
     - 780.6
     - north band
     - strip 6
   * - ``spare_21``
     - 3,232.6
     - 304.3
     - south band
     - strip 4
   * - ``spare_22``
     - 3,371.8
     - 379.9
     - between the bands
     - strip 5
   * - ``spare_23``
     - 3,542.6
     - 788.1
     - north band
     - strip 5
   * - ``spare_24``
     - 3,577.7
     - 243.8
     - south band
     - strip 6
   * - ``spare_25``
     - 3,892.6
     - 780.6
     - north band
     - strip 7
   * - ``spare_26``
     - 3,997.7
     - 304.3
     - south band
     - strip 6
   * - ``spare_27``
     - 4,262.6
     - 773.0
     - north band
     - strip 7
   * - ``spare_28``
     - 4,317.8
     - 251.4
     - south band
     - strip 6
   * - ``spare_29``
     - 4,397.5
     - 258.9
     - south band
     - strip 6
   * - ``spare_30``
     - 4,480.6
     - 667.2
     - north band
     - strip 7

The place is the group's centre in the die. The nearest unit is that of the nearest flop
whose name carries a unit, so the table names only one unit for each group. The register
block (``u_axil_regs``) at the west edge and the merger in the north band between the
middle columns are not nearest to any group, but their cells, like all others, lie within
300 um of one, as the check below shows.

.. image:: spares.png

``doc/spares.png`` is drawn by ``flow/picture.tcl`` from the routed release layout
(``PICTURE_DEF=build/flow/final.def PICTURE_PNG=doc/spares.png`` with the environment of
``make picture``). Each group is marked by a 90 um square, a TopMetal2 obstruction made in
the picture's session only.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - spare groups
     - 31
     - 31
   * - spare cells and their area
     - 403 cells, 7,030.8 um2
     - 403 cells, 7,030.8 um2
   * - utilization with the spares
     - 52.09%
     - 54.81%
   * - utilization without them
     - 51.94%
     - 54.66%
   * - worst distance of a cell from a group
     - 292.0 um
     - 297.1 um (a fill cell)

These figures come from the release layout (commit 285097a, place.v sha256 35fe5810,
final.def sha256 59efe18c; ``make check-floorplan`` on the placed and the routed DEF). The
utilization without the spares is that same layout less their area, not a layout of its
own. The spares take 0.15 points of the core, and the 55% ceiling of ``make
check-floorplan`` counts them. The scan check (``make check-scan``) passes on the final
netlist with the spare flops in the chains.

The routed layout keeps 0.19 points, about 8,600 um2, below the ceiling. Layouts of the spin
came out between 54.80% and 55.05% of the core before the clock trees were balanced
(``runs/spin_1_4.rst``), so the margin rests on the flow's other cells as much as on the
spares. A ``sg13g2_buf_4`` in place of the ``sg13g2_buf_8`` would save about 280 um2 over the
31 groups.

``make check-floorplan`` finds the groups by name (``spare_<group>_<kind>``) and fails unless
the groups are numbered from 0 without a gap, each holds every master once and its tie
cells, every input but the flop's clock, scan enable and scan data is tied within the
group (the flop's reset high, the clock gate's clock low), every spare is FIXED inside the
core and out of the macro keep-outs, and every placed cell, fill included, lies within
300 um of a complete group. It prints the count, the area, the utilization without the
spares and the worst distance. ``make check-floorplan-spares-bad`` copies the DEF without
group 0 and expects the check to fail on the cells that this leaves too far from a group.
On the placed release layout it fails with 476 such cells, with the chain that loses the
spare flop, and with the gap in the groups' numbers.

Clock tree
----------

The tree is built by ``flow/clock.tcl`` on the placed design. The trunk is drawn by the script itself,
because the block is 4.5 times as wide as it is tall and has one clock pin at the south
centre. The tree builder only fills in the register trees below the taps. All trunk cells
are found or placed by query from the macro positions, and are dont_touch, so that the
repairs keep the balance.

- ``clk_root`` (``sg13g2_buf_16``) sits beside the ``clk_core`` pin and drives
  ``clk_trunk_centre`` on the centre line, in the gap between pairs 1 and 2.
- The centre buffer drives two branch buffers on the centre line, one in the gap between
  pairs 0 and 1 and one between pairs 2 and 3, about 1,160 um to either side.
- Each branch buffer drives the taps of its two columns (``sg13g2_buf_8``). A column tap
  sits at the column centre, just south of the pin channel of the lower tile buffer. The
  west branch also drives the west tap, in the gap west of pair 0.
- A column tap drives the register tree of its column (``clk_regs_k``) and two macro
  buffers, one for each band, which drive the six clock pins of the band's tile buffer and
  state memory.
- The west tap drives a delay cell, which makes up for the shallow tree of the west end.
  The delay cell drives the register tree of the west end and a feed of three
  ``sg13g2_buf_8`` for the ``clk_cfg`` gate (two up to release 1.3.1).
- Registers and clock gates join the tap of the column in which they are placed. The column
  boundaries lie at the gaps between pairs, and everything west of pair 0 joins the west
  tap. The ``clk_cfg`` gate, wherever it is placed, hangs from its feed. As a leaf of the
  west register tree it clocked its registers 0.8 ns after the column registers at slow in
  release 1.1, since the tree below the gate is as deep as the tree above it.
- ``cfg_clk`` leaves through a buffer of its own, which the ``clk_cfg`` tree clocks like a
  register.
- The trunk nets, from the root to the outputs of the taps, are routed at double width and
  spacing on Metal4 and Metal5.

The tree builder runs twice. The first call builds the trees of the 598 gated nets, and the
second those of the five tap register nets, so that it counts the latency behind each gate
and clocks the gates that much earlier (``runs/cts_single_pass.rst``). Leaf clusters have at
most eight loads, the fanout limit of the kit's Liberty, and the skew bound is 0.15 ns. A tap
register net left with more than eight loads gets one more level of buffers, evenly for all
its loads.

The SRAM lead comes from the depth of the register trees against the macro buffer. The
registers of a column sit about 1.4 ns (slow corner) below their tap, and the macro buffer
takes about 0.2 ns, which leaves a lead of 1.06 to 1.31 ns at slow and 0.47 to 0.59 ns at
fast on release 1.5 (``plan.rst``, Memories). Release 1.0.1 had a delay cell ahead of each macro buffer for a lead of 0.5 to
0.7 ns. That lead fell short of the macros' input hold (0.85 ns at slow, 0.34 ns at fast),
and hold repair filled the gap with 1,018 hold cells on the SRAM inputs
(``runs/power_baseline.rst``). The write paths into the macros have over 3 ns of setup slack
to give.

After the tree, the flow sets ``clock_tree_built``, reads the constraints again so that the
port budgets count from the mean register arrival, and repairs at both corners: slew and
load, then setup with 0.15 ns in hand, then hold with a margin of 0.1 ns. Both corners are
loaded in one session, with the slow and fast Liberty of the cells and of both SRAMs, and
with two modes: ``func``, and ``capture`` at both corners as scenes of its own. Capture times
``scan_en`` as data and the ``clk_cfg`` registers at ``clk_core``'s rate, which ``func``
holds by case analysis, so the hold repair sees the scan enable pins only there. The global
route's hold repair and the routed ECO load the same two modes. Every stage reads the
platform's copy of the cells' Liberty, which sign-off reads; the kit's later revision, which
the flow read up to release 1.1, times a 13-stage port path 0.16 ns slower at slow.

``make cts`` writes ``clock_tree.rpt`` from placement estimates, and ``make finish`` writes
``final_clock_tree.rpt`` from the routed wires. ``flow/clock_report.tcl`` lists, for each
clock, corner and tap, the register clock pins and their latency, and for every SRAM
clock pin its clock lead on the registers that launch into it. It stops when it cannot read its
database or finds no register or macro. From the routed design of release 1.5 (final.def
cec9d698, ``final_clock_tree.rpt`` of run ``release_1_5_1``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``clk_core`` register latency in the four columns, min to max (tap means)
     - 2.015 to 2.435 ns (2.161 to 2.369 ns)
     - 0.897 to 1.076 ns (0.944 to 1.044 ns)
   * - ``clk_core`` skew inside a column tap
     - 0.131 to 0.213 ns
     - 0.061 to 0.085 ns
   * - ``clk_core`` skew over the block, all 12,655 registers, ``clk_cfg`` included
     - 0.441 ns
     - 0.179 ns
   * - ``clk_cfg`` register latency
     - 2.296 ns
     - 1.008 ns
   * - worst gated branch against the free registers of its tap (bound 0.125 and 0.06 ns)
     - -0.133 ns (one gate of strip 7's coder, 7 registers, over the bound), then +0.082 ns
     - +0.056 ns
   * - ``clk_cfg`` registers against the ``clk_core`` mean (same bound)
     - +0.068 ns
     - +0.036 ns
   * - SRAM lead on the launching registers
     - ``plan.rst`` (Memories)
     - ``plan.rst`` (Memories)

In release 1.1 the ``clk_cfg`` registers came 0.8 ns after the column registers at slow and
set a skew of 0.93 ns over the block. With the feed of their own they lie within the bound
of ``plan.rst`` (Clocks and resets), and the skew over the block is that of the columns and
the west register tree. The tree builder balances a gated branch against the free registers
of its tap only coarsely, and one branch of release 1.5 lies 0.133 ns off at slow. Paths
between the groups are timed like any other, and the hold repair covers them. With the SRAM
lead the macro input hold needs almost no hold cells.

Reset trees
-----------

Each synchronized reset drives the clears of its domain through the test bypass multiplexer
and a tree of buffers. ``flow/reset_tree.tcl`` builds both trees in placement, after the
timing-driven placement and before the repairs. It removes the buffers that placement put on
the reset net, and builds the net from the multiplexer's output as a balanced tree with the
clock tree builder, under a clock defined on that output for the build alone, which it then
deletes. Leaf clusters hold at most eight loads, as for the clock. The tree is built to a slew
of 0.15 ns, since a clear needs no clock's edge, and every leaf that drives clears alone is set
to ``sg13g2_buf_2``. The levels above the leaves are dont_touch. The leaves are left to the
timing repair, which sizes and buffers them by the slack of their clears.

The core reset reaches 12,035 clears, and what they change is timed into the next cycle
(``plan.rst``, Clocks and resets), so the tree's depth costs every such path, and its area
counts against the 55% ceiling. Built with the builder's slew for registers (84 ps) and
``sg13g2_buf_4`` as the smallest cell, the tree took 2,506 buffers and the core 55.4%
(``runs/spin_1_5.rst``). ``final_clock_tree.rpt`` gives each tree's clears, buffers and levels
and the fall at the clears after the multiplexer, at slow on the flow's extraction. Release
1.5 (final.def cec9d698):

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - buffers
     - levels
     - fall at the clears after the multiplexer (slow)
   * - ``rst_core_n``
     - 12,035
     - 2,373
     - 8
     - 1.64 to 2.24 ns, 1.86 ns on average
   * - ``rst_cfg_n``
     - 56
     - 13
     - 3
     - 0.66 to 0.74 ns

Routing and finish
------------------

``flow/route.tcl`` routes the clock stage's database in one session, and saves the global
route as ``groute`` before the detailed route.

- Signals use Metal2 to Metal5 and nothing above. Global routing reduces the capacity of
  Metal2 by 65%, Metal3 by 45% and Metal4 and Metal5 by 15%, which keeps the crowded lower
  layers open for the detailed route. Metal3 kept 50% until the gated design ended one
  track short at the mouth of a tile buffer's pin channel.
- ``repair_antennas`` with ``sg13g2_antennanp`` and a 30% margin runs on the global routes,
  and ``check_antennas`` follows.
- The stage stops after the global route if any gcell ends over its capacity, or if setup
  or hold on the global routes misses by more than 5% of the period (0.3125 ns), the budget
  the plan sets before routing.
- Hold is repaired again on the global routes with the 0.1 ns margin, and the detailed route
  follows, on Metal2 to Metal5.

``flow/eco.tcl`` reads the routed database and times it on extracted wires. Where setup,
hold (under 0.05 ns), slew, load or fanout is missed, it repairs in an incremental global
route session, places the new cells, routes the touched nets again and repeats the antenna
repair if the new wires need it. ``flow/finish.tcl`` then adds the fill cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells), and writes ``final.odb``,
``final.def`` and ``final.v`` before any extraction. ``flow/gds_merge.py`` merges the DEF
with the kit's layouts of the cells and both SRAMs in KLayout into ``final.gds``, with
``masthead_enc`` as its only top cell, and stops if a master has no layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0
   * - setup WNS and hold at global route, after the hold repair
     - +0.621 ns, +0.100 ns
   * - router markers
     - 0
   * - setup WNS and hold on extracted wires, before the ECO
     - +0.566 ns, +0.100 ns
   * - ECO
     - none needed, the routed database is kept
   * - hold cells in the final layout
     - 316
   * - instances, macros included, fill cells not
     - 61,344
   * - fill cells
     - 93,422
   * - utilization, cells and macros over the core
     - 55%
   * - signal wire length
     - 3.99 m, of which Metal2 0.83 m, Metal3 1.41 m, Metal4 0.67 m, Metal5 1.08 m

These are the figures of release 1.2 at 6.25 ns (the layout of trial ``grade_r2``, final.def
sha256 e8f41a15). The figures come from the flow's extraction with the platform's rules, at
both corners, which reads more wire capacitance than sign-off's: sign-off gives +0.243 ns of
setup on the same layout. Every stage
hands an extraction to the timer through a SPEF, written and read back, because the
extraction alone showed 0.5 ns of false hold misses (``runs/eco_first.rst``).

Hand-off views
--------------

``make handoff`` writes ``build/handoff/``: the GDS, the routed netlist, a LEF abstract,
the SDC of each mode as read on the routed design (with its port budgets against the
routed tree), and for each corner a SPEF and a Liberty timing model. Each corner's model is
written in a session with that corner's libraries alone, from the ``func`` SDC without its
``set_driving_cell`` lines, since the driving cell would be counted into every arc. The
platform's extraction rules hold a single model, so ``flow/corners.tcl`` writes a copy for
each corner with the wire capacitance scaled as sign-off scales it (1.12 slow, 1.00 typical,
0.88 fast), and each corner is extracted with its own copy.
