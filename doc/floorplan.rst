Floorplan notes
===============

The flow tracker is placed flat, with its ten table macros and two queue
macros in fixed positions chosen from the data flow, and about 36,000 cells
around them. These notes derive the outline, the macro columns, the strips and
bands, the pins, the power grid and the scan chains that the scripts in
``flow/`` build, and give the figures of the placement runs. The stages and
their settings are in ``flow/settings.tcl``, arranged by stage, and
``scripts/check_floorplan.py`` holds a placed design to the targets below.

Outline
-------

The first synthesis of the full RTL gave 36,076 cells with 653,086 um2 of
cell area. The macro area is fixed:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 10
     - 1,501,030
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 2
     - 301,300
   * - total
     -
     - 12
     - 1,802,330

At 54% the core needs (1,802,330 + 653,086) / 0.54 = 4.55 mm2, or about
2,612 x 1,741 um at 3:2. The macro columns below need 1,738 um of height,
so we round the core up to whole rows and sites: 2,620.80 x 1,750.14 um
(5,460 sites of 0.48 um, 463 rows of 3.78 um), inside a die with a 10.08 um
margin. The synthesized netlist fills 53.5% of that core. Scan flops, the
placement repairs and the scan enable tree take the placed design to 57.5%.
The floorplan check accepts 54 +/- 4%, so a netlist that grows by more than
about 15,000 um2 of cells fails it before it crowds the strips.

Macro pairs and columns
-----------------------

Both macros have every signal pin on one long edge, on Metal2. The pipeline
reads both ways of a slice in one cycle and writes one of them, so each slice
pair faces itself: way 0 stands on top in R0 with its pins down, way 1 below in
MX with its pins up, and the strip between them holds that slice's capture
registers, window data, muxes, update datapath and write register. The queue
pair is stacked the same way, the low word on top, with the export logic in its
strip. Read data then converges within about 100 um of the pins, and the write
fans out only to its own pair. Only R0 and MX are used, so the macros' Metal4
supply pins stay vertical under horizontal Metal5 straps.

The export chain runs from slice 0 to slice 4 and into the queue. We stack
slices 0, 1 and 2 from north to south in the west column and slices 3, 4 and
the queue pair from south to north in the east column, so that every hop of the
chain joins neighbours and the queue ends up under the export pins on the
north edge. Slices 0 and 1, whose words hold the key, lie next to the compare
and update logic in the west band.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Reason
   * - strip
     - 120
     - 100 um of rows between two 10 um halos for the slice datapath (about
       1,300 cells a slice) and the export logic in the queue strip
   * - band
     - 40
     - rows along each pair's outer edge and the core edges, so that no point
       of a macro lies farther than half its height from a row
   * - halo
     - 10
     - router access to the pin edges; the kit flow's 40 um leaves no room for
       the bands
   * - channel
     - 100
     - north-south routes between the columns, which cross no macro
   * - west band
     - 900
     - ingress, scheduler, compare and update, annotation queue, statistics,
       registers and ring node

The column heights follow from these:

.. list-table::
   :header-rows: 1

   * - Column
     - Derivation (um)
     - Height (um)
     - Placed, rows snapped (um)
   * - west
     - 40 + 3 x (2 x 191.34 + 120 + 40)
     - 1,668.0
     - 1,682.9
   * - east
     - 40 + 2 x (2 x 191.34 + 120 + 40) + (2 x 219.77 + 120 + 40)
     - 1,724.9
     - 1,737.8

The plan (Floorplan) gives 1,685 um for the east column with an 80 um queue strip. We keep
the full 120 um strip for the export logic, which still fits in the 1,750 um
core. Across the core, 900 + 784.48 + 100 + 784.48 = 2,569 um, which leaves a
band of 51.8 um along the east edge for the test pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
     - Layer
   * - ``meta_*``, ``annot_*``, ``tracker_ready``, ``core_clk``,
       ``core_rst_n``
     - west
     - whole edge
     - Metal3
   * - ``exp_t*``, ``exp_clk``, ``exp_rst_n``
     - north
     - over the channel, 1,705 to 1,785 um
     - Metal2
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - south
     - under the west band, 0 to 900 um
     - Metal2
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_mode``
     - east
     - whole edge
     - Metal3
   * - ``VDD``, ``VSS``
     - north and south
     - five taps a rail on each edge bus
     - TopMetal2

The export pins sit over the channel because the queue strip can reach the
north edge only through it: the upper queue macro blocks Metal1 to Metal4
above the strip. Within each stretch the pin placer orders the pins by wire
length.

Power grid
----------

The grid takes its supply at five taps a rail on the north edge and five on
the south edge, where the chip's core ring lands. The limit is 1.6% of 1.2 V,
or 19.2 mV a rail, at the SYN-flood power of about 150 mA. We share it out as
follows, with the straps sized for the average current density and the margin
left for crowding, such as the dense ingress logic.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width / pitch (um)
     - Current
     - Drop (mV)
     - Kit's stock grid (mV)
   * - TopMetal2 edge bus
     - 20, one a rail on each fed edge
     - 15 mA a tap, 7.5 mA each way over 262 um
     - 0.7
     - 6.5 (2.2 um)
   * - TopMetal1 vertical straps
     - 6.0 / 75.6
     - 4.3 mA a strap, fed from both ends over 1,750 um
     - 3.3
     - 9.0 (2.2 um)
   * - rail via stacks, Metal1 to TopMetal1
     - four cuts a layer
     - 65 uA a stack at the average cell current
     - 1.4
     -
   * - Metal1 rails
     - 0.44 / row
     - 0.86 uA/um over 37.8 um each way
     - 0.2
     -
   * - total
     -
     -
     - 5.6
     -

The bus drop is I/2 x R for the current spread evenly over half a tap span,
with 0.0145 ohm a square on TopMetal2. The strap drop is I x R / 8 for a strap
fed at both ends, with 0.021 ohm a square on TopMetal1 and 34.7 straps a rail
across the core. The via stacks count 20 ohm a cut on Via1 to Via4 and 4 ohm on
TopVia1. The total of 5.6 mV leaves a factor of 3.4 for uneven current.
TopMetal2 straps of 4 um at a 151.2 um pitch tie the TopMetal1 straps together
between the buses.

An at-speed March C- draws about 8.8 mW, 7.3 mA, in each table macro. Each macro
takes its current through six or seven VDD and VSS Metal5 straps (2 um wide, at a
30.24 um pitch), which cross all of its VDD!, VDDARRAY! and VSS! pins on
Metal4 and reach TopMetal1 every 75.6 um. A strap carries 1.2 mA, against its
limit of 4 mA, and drops under 0.1 mV. The 30.24 um pitch is below the 38.8 um
of the shortest supply pin section (VDD! under the array supply), so every pin
is crossed whatever the orientation. The six macros of a column draw about
50 mA in MBIST over ten TopMetal1 straps a rail, 3.7 mV at mid-height, which
the straps above take with the same margin as under the SYN flood.

Metal5 carries no straps over the cell rows. It runs parallel to the rails
there, so it would take no current from them, and the grid generator could not
connect the rails under parallel Metal5 straps to TopMetal1. Leaving it free
keeps Metal5 for signals, which it carries alone over the macros.

Scan
----

Flops are swapped for the kit's scan flops after the pins are placed and
before the grid is built. The chains are stitched after the first global
placement, from the flops' placed positions:

* Flops are ordered by domain, then in 50 um horizontal strips taken in
  alternating direction, and cut into eight chains of equal length.
* The largest domain, core, comes second, so that each chain changes domain
  only between core and export or core and ring, whose crossings the
  constraints bound. A lockup latch (``sg13g2_dllrq_1``, reset tied high,
  enabled on the low phase of the sending flop's clock) sits at each change.
* No chain ends on the first stage of a synchronizer. First stages are found
  from the netlist: a flop whose data comes from another domain or from a
  constant.
* ``scan_out[k]`` is driven through a buffer from the last flop, and
  ``scan_in[k]`` feeds the first flop's scan data pin.
* The scan enable tree takes the flops in eights along the same serpentine,
  a buffer at each group's centre, level by level up to the port, with strips
  three times taller at each level.

Spare-cell pitch
----------------

The plan (Test and layout checklist) spaces the spare groups 231 um along a table macro and 204 um along a
queue macro, from half the macro height across. The nearest rows, however, lie
beyond the 10 um halo, so the distance across is 95.7 + 10 = 105.7 um for a
table macro and 109.9 + 10 = 119.9 um for a queue macro. With
(p/2)^2 + 105.7^2 <= 150^2 and (p/2)^2 + 119.9^2 <= 150^2 the pitch is at most
212 um along a table macro and 180 um along a queue macro.

Placement runs
--------------

All runs use the first synthesis of the full RTL, with the functional
constraints, the slow corner, 5% derate and the constraints' uncertainty. The
run with the functional constraints alone stops at scan stitching, because the
eight scan data pins that the scan inputs drive have no input delay and count
as unconstrained endpoints. The scan-input run adds an input delay of 4.2 ns
on ``scan_in`` to a copy of those constraints and goes on to detailed
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - core
     - 2,620.80 x 1,750.14 um
     - functional
   * - utilization, synthesized netlist
     - 53.5%
     - functional
   * - scan flops swapped
     - 8,097 (+117,530 um2)
     - functional
   * - global placement overflow
     - 0.099
     - functional
   * - global placement HPWL
     - 3.09 m
     - functional
   * - worst setup slack, global placement
     - +0.701 ns (TNS 0)
     - functional
   * - worst setup slack, scan stitching
     - +0.537 ns (TNS 0)
     - scan-input
   * - chains
     - 1,013 and seven of 1,012, 2 lockup latches
     - scan-input
   * - scan enable tree
     - 1,158 buffers in 4 levels
     - scan-input
   * - worst setup slack, detailed placement
     - +0.694 ns (TNS 0)
     - scan-input
   * - HPWL after detailed placement
     - 3.48 m
     - scan-input
   * - utilization, placed
     - 57.5%
     - scan-input
   * - global route probe, edges over capacity
     - 127 edges by 171 tracks, all with free tracks
     - scan-input

The global route probe is a scratch run of the router on the detailed
placement, with layer adjustments of 0.5, 0.4, 0.15 and 0.15 on Metal2 to
Metal5. It is not part of the flow. It located the crowding behind these
changes, each judged at placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over capacity
     - Slack, detailed placement
     - Outcome
   * - density 0.6, scan enable buffered for fanout
     - 556 by 1,019 tracks
     - +0.487 ns
     - horizontal crowding at the mouths of the slice 1 and 2 strips, which
       carry the east column's traffic to the west band as well as their own
   * - density 0.5, scan enable buffered for fanout
     - 108 by 147 tracks
     - +0.694 ns
     - density kept; the scan enable ran through 27 levels of buffers
   * - density 0.5, scan enable tree by median cuts
     - 249 by 316 tracks
     - +0.694 ns
     - four levels, but groups straddled the channel
   * - density 0.5, 120 um channel and 880 um west band, median cuts
     - 240 by 279 tracks
     - +0.451 ns
     - not kept
   * - density 0.5, scan enable tree along the serpentine
     - 127 by 171 tracks
     - +0.694 ns
     - kept

What is left sits in the channel between the slice 1 and 4 pairs, where the
export chain from slice 4 to the queue runs north. The slice logic stays in its strips without regions,
so we set none.

.. figure:: layout_placed.png

   Detailed placement of the scan-input run, with the TopMetal2 edge buses and
   their taps. Made by ``scripts/layout_picture.tcl``.

Not done or not checked here
----------------------------

* The functional constraints give ``scan_in`` no input delay, so scan
  stitching fails its endpoint check in the flow as committed. An input delay
  on ``scan_in`` closes it.
* The drop figures are hand estimates from the kit's sheet resistances. The
  static IR runs under the SYN flood and under MBIST belong to sign-off.
* The spare groups, the clock tree and routing are placed by later stages.
