Floorplan
=========

Masthead-ENC is a long, flat block: 16 SRAM macros in four columns, one column for each
pair of strips, with the strips' logic in the bands between the macros' pin edges. The
floorplan, pin placement, scan swap and power grid are made by ``flow/floorplan.tcl`` and
the scripts that it sources. Every object is found by query, so the same scripts serve each
new netlist. ``flow/setup.tcl`` holds every size and margin named below.

Outline
-------

The core is derived from the synthesized netlist each time the floorplan runs. Every flop
will become its scan twin, so the script adds that growth before it sizes the core:

- core area = (standard cells + scan growth + macros) / 0.52
- core width = sqrt(core area x 4.5), rounded up to the 0.48 um site
- core height = core area / core width, rounded up to the 3.78 um row
- die = core + 9.60 um east and west, + 11.34 um north and south, so that the core origin
  lies on both signal track grids and on a row boundary

For the netlist of this run the figures are:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, as synthesized
     - 1,133,365 um2 (59,081 cells)
   * - scan growth of 14,717 flops
     - 213,620 um2
   * - macros
     - 1,166,041 um2
   * - core
     - 4,663.68 x 1,039.50 um (4.85 mm2), aspect 4.49
   * - die
     - 4,682.88 x 1,062.18 um
   * - utilization at the floorplan
     - 51.8%
   * - utilization after placement
     - 53.3%

The long axis runs east-west. The netlist holds more than twice the instances of the first
estimate, so the core is 11% wider and taller than the 4,200 x 935 um of the plan.

Macros
------

The x positions of the first floorplan are scaled by the ratio of the core width to
4,200 um (1.110 here) and snapped to the site grid. Each macro is found by its master, and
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
     - 202.56 + 1,165.92k
     - 393.12
     - R0
     - south
   * - tile buffer, upper of pair k
     - 2k+1
     - 202.56 + 1,165.92k
     - 532.09
     - MX
     - north
   * - state memory, south
     - 2k
     - 361.44 + 1,165.92k
     - 75.60
     - MX
     - north
   * - state memory, north
     - 2k+1
     - 361.44 + 1,165.92k
     - 913.16
     - R0
     - south

- The pairs sit on the horizontal centre line, back to back, with a 2 um gap. NWell and
  Metal2 of both macros reach the shared edge, and the gap keeps them apart.
- The south memories are raised by 64.26 um (17 rows) and the north memories lowered by
  18.90 um (5 rows). Both moves come from the power grid below.
- Every macro keeps a 6 um halo, 12 um on its pin edge. Rows are cut under the macros and
  their halos, and a hard blockage covers each halo.
- A 24 um band in front of each pin edge is a partial blockage at 50% density. It keeps
  room for the escapes of the 186 or 372 pins, while the read registers still sit next to
  them.

Pins
----

Signal pins lie on Metal3 (west edge) and Metal4 (north and south edges). The centre
windows are 240 um wide, centred on the die. The placer sets the order inside each window
after the first global placement.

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

The grid is a comb on TopMetal1 with Metal5 ties. TopMetal2 is not used.

- A VDD trunk runs along the north edge and a VSS trunk along the south edge, each over the
  full die width. Each rail has three 20 um pins at each short end, inside its own trunk,
  so the end of the trunk is the collector and no rail crosses the other.
- VDD straps hang south from the VDD trunk and VSS straps rise from the VSS trunk,
  interleaved, and stop 5 um short of the other trunk. They reach the Metal1 rails by via
  stacks of at most four cuts in a row, to keep Metal2 to Metal4 open.
- Under each trunk the rows still need the other rail. The trimmed strap keeps its stacks
  up to Metal4 there, and a Metal4 extension joins them to the strap. Over macros there are
  no rows and no extension.
- Every macro gets three Metal5 ties: one across its VDD pins, one across its VDDARRAY pins
  and one across its VSS pins. Each tie lies where straps of its own rail pass over it, so
  the ties stay within the macros and leave Metal5 free elsewhere.
- A south memory faces north (MX), so its VDDARRAY pins lie in its lowest 73.3 um. Its
  VDDARRAY tie must lie above the VSS trunk and the gap, so the macro is raised until the
  tie fits. A north memory takes its VSS tie low, below the VDD trunk, and is lowered until
  that tie fits.
- The grid script counts the macro supply pins that a Metal5 via reaches (48 of 48) and the
  ties that reach a strap (48 of 48), and stops if one is missing.

The grid is sized from an estimate of 150 mW at 1.2 V, since the dense run has not been
measured. At 1.25 times that load the block draws 156 mA, and each end feeds half of it.
TopMetal1 has 0.021 ohm per square.

- Trunk, fed from both ends with the load spread along it: drop = R x I x L / (8 w) with
  L = 4,683 um. A 120 um trunk gives 16.0 mV.
- Strap, fed from one end: each carries the current of its 150 um pitch (5.0 mA) over
  about 915 um. A 16 um strap gives 3.0 mV.
- The total of 19.0 mV is 1.59% of the supply per rail, against the 2% target. The grid
  script stops if its estimate passes 2%.
- Current density is far from the limits: a trunk end carries 78 mA where TopMetal1 allows
  15 mA per um, and three pins of 20 um give 60 um per rail at each end.

.. list-table::
   :header-rows: 1

   * - item
     - layer
     - size
   * - VDD and VSS trunk
     - TopMetal1
     - 120 um wide
   * - straps
     - TopMetal1
     - 16 um wide, 150 um pitch per rail, interleaved
   * - gap from a strap end to the other trunk
     - TopMetal1
     - 5 um
   * - macro ties
     - Metal5
     - 6 um wide, three per macro
   * - rails
     - Metal1
     - 0.44 um, on every row
   * - supply pins
     - TopMetal1
     - 6 x 20 um, three per rail at each end

The estimate is to be replaced by the dense run's power once it is measured. The static
drop is then judged by sign-off, with the pins at the ends as the only sources.

Scan
----

Every flop but the macros' is swapped to its scan twin after the floorplan and before the
grid (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and the like). SCE is joined to
``scan_en`` at once. After the first global placement, the chains are stitched by location:

- The flops are cut into 16 slices of equal count from west to east, one chain each.
- Inside a slice, the ``clk_cfg`` flops come first and the ``clk_core`` flops follow, each
  in 20 um rows run alternately east and west.
- Where a chain changes domain, a lockup latch (``sg13g2_dllrq_1``, RESET_B tied high) on
  the launching clock sits between the two flops. This run needed one, in chain 0.
- No chain ends on a synchronizer flop.
- ``scan_in[i]`` feeds chain i, and the last flop drives ``scan_out[i]``, which the RTL ties
  low until then.
- Placed repair builds the buffer tree of ``scan_en``, at most eight loads a net.

Placement and checks
--------------------

After stitching, the design is placed again, timing and routability driven, at a target
density of 0.62. Repair runs at the slow corner with the ``func`` constraints and ideal
clocks, and is followed by detailed placement. A global route then gives the congestion
estimate. ``make picture`` draws ``doc/layout.png`` from the placed DEF.

``make check-floorplan`` holds the placed design and the flow's settings to these targets:

- utilization (standard cells and macros over the core) from 51 to 55%, since repair, the
  scan_en tree and the lockup latches add to the 52.0% of the floorplan
- aspect 4.5 within 0.05, long axis east-west
- every macro inside the core, fixed, with its strip's orientation, position and edge
- no cell in a macro's halo, and every instance placed
- every pin on its edge, and the stream pins within the centre tenth of their edge
- signal pins and wires on Metal1 to Metal5, nothing on TopMetal2, three supply pins per
  rail at each end on TopMetal1
- 16 chains from ``scan_in[i]`` to ``scan_out[i]`` that hold every scan flop, keep their
  polarity, change domain only through a lockup latch and end on no synchronizer flop
- ``scan_en`` reaching every scan flop through a tree of at most eight loads a net
