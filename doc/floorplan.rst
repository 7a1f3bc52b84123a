Floorplan notes
===============

The flow tracker is placed flat, with its ten table macros and two queue
macros in fixed positions chosen from the data flow, and the 22,784 cells of
the frozen netlist around them in a core of 2,550.24 x 1,701.00 um. These notes derive the outline, the macro columns, the strips and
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

The outline is fixed at RTL freeze for the frozen netlist, at 54% starting
utilization: the synthesized cells and the macros over the core, before scan,
repair and the clock trees. The frozen netlist has 538,784 um2 of cells by
their LEF outlines (22,784 cells with clock gating throughout), so the core
needs (1,802,324 + 538,784) / 0.54 = 4.335 mm2, or 2,550 x 1,700 um at 3:2.
Rounded to whole sites and rows it is 2,550.24 x 1,701.00 um (5,313 sites of
0.48 um, 450 rows of 3.78 um), inside a die of 2,570.40 x 1,721.16 um with a
10.08 um margin. The die starts at the origin, and rows start on a multiple
of the row height, so the core starts at (10.08, 11.34) um and the north
margin is 8.82 um. The floorplan stage reports 54.0% for it. The floorplan check
holds this starting figure to 54 +/- 4% and prints the placed figure beside
it; scan flops, repair, spares and the clock trees add about 190,000 um2.

The first outline, 2,620.80 x 1,750.14 um, was derived from the first
synthesis (36,076 cells, 653,086 um2 of cells) at 53.5%; the gated netlist
filled 51.0% of it, and the runs up to "Whole sign-off" used it.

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
     - 40 + 2 x (2 x 191.34 + 120 + 40) + (2 x 219.77 + 80 + 40)
     - 1,684.9
     - 1,700.0

The east column takes the plan's 80 um queue strip (Floorplan), which leaves
60 um of rows between the halos for the export logic; with the 120 um strip of
the first outline it needed 1,724.9 um, more than the 1,701 um core. Across
the core, 860 + 784.48 + 100 + 784.48 = 2,529 um, which leaves a band of
21.3 um along the east edge for the test pins and their buffers. The west band
is 40 um narrower than in the first outline.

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
     - over the channel, 1,665 to 1,745 um
     - Metal2
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - south
     - under the west band, 0 to 860 um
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
     - 20 outer and 19 inner, one a rail on each fed edge, 5 apart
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

Each tap is a 20 um TopMetal2 finger that runs from its bus to the die edge,
where the chip's ring joins it. The bus nearer the edge is cut where the
inner rail's taps pass through it, with 4 um on each side. Along each edge
the taps alternate between the rails, and each sits midway between two
TopMetal1 strap pairs, clear of the vias under both buses.

The bus drop is I/2 x R for the current spread evenly over half a tap span,
with 0.0145 ohm a square on TopMetal2. The strap drop is I x R / 8 for a strap
fed at both ends, with 0.021 ohm a square on TopMetal1 and 34.7 straps a rail
across the core. The via stacks count 20 ohm a cut on Via1 to Via4 and 4 ohm on
TopVia1. The total of 5.6 mV leaves a factor of 3.4 for uneven current.
TopMetal2 straps of 4 um at a 151.2 um pitch tie the TopMetal1 straps together
between the buses. These are estimates for the first outline, 1,750 um tall;
the frozen outline is 2.8% shorter and has 33.7 straps a rail, which lowers
the strap drop. Sign-off and the own self-test run below measure the routed
grid.
Sign-off measured 99.3 mW (82.8 mA) over the SYN flood's full-rate window and
a worst drop of 4.78 mV (0.398%, ``VSS``) on the routed grid, and the self-test
drop check 0.581% at 109.1 mW (run record "Closure").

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
* The stages of each synchronizer stay together in stage order, with no
  lockup latch or chain end between them, so that every stage but the last
  feeds only the next flop. First stages are found from the netlist (a flop
  whose data comes from another domain or from a constant), and the stages
  that follow from the single data load of each stage. No chain starts or
  ends on a first stage. The 23 synchronizers of the trial netlist have two or
  three stages, and the stage fails if the walk of a chain finds one split.
* The clock gates that synthesis infers come with their test enable tied
  low. The scan swap joins it to ``test_mode``, as the instantiated gates
  have it, and fails on any gate left tied (36 of the 40 gates).
* ``scan_out[k]`` is driven through a buffer from the last flop, and
  ``scan_in[k]`` feeds the first flop's scan data pin.
* The scan enable tree takes the flops in eights along the same serpentine,
  a buffer at each group's centre, level by level up to the port, with strips
  three times taller at each level.

Spare cells
-----------

The plan (Test and layout checklist) spaces the spare groups 231 um along a
table macro and 204 um along a queue macro, from half the macro height
across. The nearest rows, however, lie beyond the 10 um halo, so the distance
across is 95.7 + 10 = 105.7 um for a table macro and 109.9 + 10 = 119.9 um for
a queue macro. With (p/2)^2 + 105.7^2 <= 150^2 and (p/2)^2 + 119.9^2 <= 150^2
the pitch is at most 212 um along a table macro and 180 um along a queue
macro.

The spare stage places the groups after detailed placement. Each group holds
two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, a
``sg13g2_mux2_1`` and a ``sg13g2_sdfrbpq_1``, with four tie cells (eight loads
at most each). The flop hangs on the branch of the self-test clock gate
(``u_mbist_gate``), which is closed in functional operation, with its reset
tied high, so that the tree reaches it and a patch can use it, but it takes
no clock power in idle. A patch that uses the flop moves its clock pin to the
branch that it needs. Every cell but the flop is dont_touch, since a
dont_touch flop stops the tree builder. The tie nets are named
``spare_N_tied_M``, apart from the tie cells (``spare_N_tie_M``), because a
net and an instance of one name stop the parasitics from being read. Groups start on a 180 um grid,
each snapped to the nearest row segment that holds it, and more are added at
the core point farthest from any group until every sample point (10 um apart)
lies within 140 um of one. The 10 um under the limit is left for
legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - spare groups
     - 182 of 8 cells and 4 ties
     - routed
   * - farthest point of the core from a group centre
     - 140.5 um at (2165, 1276) um, limit 150 um
     - routed
   * - spare groups
     - 176 of 8 cells and 4 ties
     - frozen outline
   * - farthest point of the core from a group centre
     - 147.4 um at (2560.1, 426.3) um, limit 150 um
     - frozen outline
   * - farthest point of the core from a group centre
     - 145.3 um at (2560.1, 975.1) um, limit 150 um
     - closure

At the frozen outline the farthest point lies on the east core edge beside
the slice 3 pairs, in the 21 um east band. The stage placed the groups for
140 um on its 10 um samples, so legalization and the finer 5 um grid of the
check took 7.4 um of the 10 um left for them; we did not trace which group
moved.

``scripts/check_layout.py spares`` measures the distance from every point of
the core, macros included, on a 5 um grid, to the centre of the nearest
complete group. It failed as it should on a copy of the routed DEF with 20
groups renamed (461.8 um).

Placement runs
--------------

All runs use the first synthesis of the full RTL, with the functional
constraints, the slow corner, 5% derate and the constraints' uncertainty. The
first run with the functional constraints alone stopped at scan stitching,
because the eight scan data pins that the scan inputs drive had no input delay
and counted as unconstrained endpoints. The scan-input run added an input
delay of 4.2 ns on ``scan_in`` to a copy of those constraints and went on to
detailed placement; the functional constraints now give ``scan_in`` that
delay. The routed run is the flow as committed, from synthesis to the ECO, on
the same netlist.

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

Each mode is timed after detailed placement with its own constraints
(``make mode-timing``), at the slow corner with ideal clocks. The flow repairs
with the functional constraints alone, and every mode stays within the trial
netlist's target of -0.42 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack (ns)
     - TNS (ns)
   * - func
     - +0.635
     - 0
   * - shift
     - +7.645
     - 0
   * - capture
     - +7.645
     - 0
   * - mbist
     - +0.268
     - 0

These are the figures of the routed run's placement, after the port buffers
that sign-off asks for at every switching port were added. Without them MBIST
read +0.431 ns.

What is left sits in the channel between the slice 1 and 4 pairs, where the
export chain from slice 4 to the queue runs north. The slice logic stays in its strips without regions,
so we set none.

.. figure:: layout_placed.png

   Detailed placement at the frozen outline (run record "Frozen outline"),
   with the TopMetal2 edge buses and their taps. Made by
   ``scripts/layout_picture.tcl``.

Clock tree
----------

The tree is built on ``core_clk`` after the spare groups are placed. The
builder traces the clock through the root muxes, so the export and ring
domains hang on the same tree below their muxes, and balances the gated
branches and the 12 macro clock pins against the free registers. Leaves take
eight sinks at most, the kit's fanout limit, within a 60 um diameter, and the
skew bound is 150 ps. ``exp_clk`` and ``ring_clk`` enter at their muxes, which
stand near their pins.

Before the tree is built, every clock gate is moved beside the source of its
clock, the ``core_clk`` pin or its domain's root mux, legalized into the
nearest free sites and fixed there, since the builder would otherwise move it
back towards its registers. Each gated branch then carries its own
distribution, and the part of the tree that runs in idle reaches only the
gates and the free sinks (129 registers and the 28 macro clock pins). The
clock now reaches the gates up to 2.07 ns before the last register, against
1.21 ns when the builder placed them, so the enable paths lose that time.
They start at -3.05 ns after the tree and are repaired to positive slack in
the same stage.

Port budgets count from the mean clock arrival at the port registers, so the
constraints are read again once the tree stands, and setup and hold are then
repaired at the slow and fast corners with the macros' Liberty of both. Hold
is repaired to 0.1 ns, which the SRAM inputs need.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - clock buffers
     - 2,421
     - routed
   * - core_clk latency, tree builder
     - 1.94 to 2.08 ns, skew 142 ps, slew at registers 84 ps
     - routed
   * - hold buffers after the tree
     - 1,292
     - routed
   * - worst setup / hold slack after the tree, placement parasitics
     - +0.730 / +0.094 ns
     - routed

On the extracted routed layout ``scripts/check_clock_tree.tcl`` reports the
latency of every register and macro clock pin, as the mean of its early and
late arrival, so that the 5% derates do not count as skew:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow: min / mean / max (ns)
     - Slow skew (ns)
     - Fast: min / mean / max (ns)
     - Fast skew (ns)
   * - core_clk, registers
     - 7,986
     - 1.813 / 1.942 / 2.144
     - 0.331
     - 0.801 / 0.849 / 0.917
     - 0.116
   * - core_clk, macros
     - 12
     - 1.831 / 1.889 / 1.946
     - 0.115
     - 0.815 / 0.836 / 0.859
     - 0.044
   * - exp_clk, registers
     - 181
     - 0.758 / 0.769 / 0.783
     - 0.025
     - 0.315 / 0.326 / 0.336
     - 0.021
   * - exp_clk, macros
     - 2
     - 0.747 / 0.752 / 0.757
     - 0.009
     - 0.319 / 0.320 / 0.321
     - 0.002
   * - ring_clk, registers
     - 114
     - 0.693 / 0.708 / 0.718
     - 0.025
     - 0.297 / 0.304 / 0.308
     - 0.011

The check holds every register to 300 ps of its clock's mean register
arrival and every macro to 500 ps, the bounds of the sign-off clocks check, and
every net of the clock network to a fanout of 8 (1,867 nets, widest 8). It
failed as it should on the database before the tree, where ``core_clk`` drives
6,248 pins.

Skew target
^^^^^^^^^^^

Hold binds the skew at the fast corner. The shortest register-to-register
path, a scan flop's output straight into the next flop's scan input, has
0.131 ns of clock-to-output and a hold time of -0.101 ns at the fast corner
(``sg13g2_sdfrbpq_1`` into 6 fF), so it tolerates 0.232 ns of late capture
clock. The hold uncertainty takes 0.05 ns, the 5% early derate on that path
0.007 ns, and the 5% late derate on the capture clock's own branch below the
common point about 0.05 ns for the 1 ns of fast latency, which leaves
0.125 ns. We aim at 100 ps over all ``core_clk`` registers at the fast
corner, so that such paths need no hold buffer. The same tree is slower at
the slow corner by the ratio of the mean latencies, 2.3, so the target there
is 230 ps, 2.7% of the 8.474 ns period, on top of the 0.25 ns setup
uncertainty.

The routed layout misses both: 286 ps at the slow corner and 154 ps at the
fast corner, from 434 and 153 ps at the frozen outline (run record "Clock
skew"). The layout tool's estimates now come from the extraction rules, so
that the tree builder and the repairs price the wires as extraction does; a
routing rule of double width and spacing on Metal3 to Metal5 was tried and
made the skew worse, since Metal4 is then the only vertical clock layer and
the macros close it. What is left lies in the large gated branches, whose
gates stand at the root and whose registers lie in both macro columns.

Idle power
^^^^^^^^^^

The plan (Idle power) limits idle standard-cell power to 15% of full load.
With the builder free to place the gates, 490 buffers above the 108 gates
and the 182 spare flops ran on every edge in idle, since the gates sat 400 to
2,400 um from the clock pin at depths of 8 to 15 cells. With the gates at
the root and the spare flops on the self-test branch, 171 buffers run in
idle, most of them delay cells between the pin and the gates that balance
the gated branches. We measured with ``make idle-power`` (slow and typical
corners). The figures after the tree and after global routing rest on wire
estimates from the placement, and the routed ones on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates placed by the builder
     - Gates at the root
   * - idle / full load after the tree, slow and typical
     - 19.1% / 19.6% (estimate)
     - 10.7% / 10.8% (estimate)
   * - idle / full load after global routing, slow and typical
     - not measured
     - 10.6% / 10.6% (estimate)
   * - idle / full load routed, slow and typical
     - 21.8% / 22.3%
     - 11.7% / 11.7%
   * - idle / full standard-cell power routed, slow
     - 5.52 / 25.3 mW
     - 2.69 / 23.06 mW
   * - buffers that run in idle
     - 490, and 182 spare flops
     - 171
   * - core_clk latency and skew, tree builder
     - 2.15 to 2.36 ns, 215 ps
     - 2.32 to 2.49 ns, 171 ps
   * - core_clk registers, extracted, slow: min / mean / max, skew
     - 1.955 / 2.141 / 2.364 ns, 410 ps
     - 2.217 / 2.420 / 2.626 ns, 409 ps
   * - core_clk registers, extracted, fast: min / mean / max, skew
     - 0.888 / 0.962 / 1.050 ns, 162 ps
     - 0.964 / 1.056 / 1.145 ns, 181 ps
   * - core_clk macros, extracted, slow: min / mean / max
     - 1.941 / 2.078 / 2.150 ns
     - 2.333 / 2.389 / 2.448 ns
   * - edges over capacity after global routing
     - 355 by 656 tracks
     - 492 by 1,204 tracks
   * - router markers
     - 0
     - 0

The ECO stage's four-mode report on the extracted routed layout, worst setup
and hold slack in ns, found nothing to repair in either run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Gates placed by the builder, slow / fast
     - Gates at the root, slow / fast
   * - func
     - +0.859 / +0.161, +2.929 / +0.061
     - +0.643 / +0.134, +2.935 / +0.054
   * - shift
     - +7.717 / +0.161, +8.183 / +0.061
     - +7.740 / +0.134, +8.191 / +0.034
   * - capture
     - +7.717 / +0.161, +8.183 / +0.061
     - +7.740 / +0.134, +8.191 / +0.034
   * - mbist
     - +0.236 / +0.161, +2.284 / +0.061
     - +0.154 / +0.134, +2.251 / +0.054

Every register stays within 206 ps of its clock's mean arrival and every
macro within 87 ps, inside the 300 and 500 ps of the clocks check, and the
spare spacing (141.0 um) and decap checks pass. The routed ratio of the gates
placed by the builder is that of the earlier routed run. We did not measure
it again, because the power script stops on that layout's parasitics (the
timer finds no pins for nets such as ``spare_48_tie_1``, which share the name
of a tie cell). What still runs in idle is the gates' own clock pins, the
delay cells above them, the free registers and the macros' clock tree.

Routing
-------

Global routing runs on Metal2 to Metal5, on tracks of 0.48 um across and
0.42 um up Metal1 to Metal5 that the floorplan lays on the cells' grid. The
kit's notes propose capacity adjustments of 0.65, 0.5 and 0.15 above. We
judged each setting by the gcell edges whose use exceeds the adjusted
capacity, and read the congestion report for where they lie:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - Edges over (tracks)
     - Where
     - Run
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 1,174 (1,477)
     - vertical in the channel between the columns, horizontal at the west
       mouth of the slice 1 strip
     - routed, first trial
   * - 0.5 / 0.4 / 0.15 / 0.15
     - 200 (209)
     - mostly the slice 1 strip mouth
     - routed, second trial
   * - 0.5 / 0.3 / 0.15 / 0.15
     - 485 (523)
     - the channel again: more Metal3 sends more traffic to it
     - routed, third trial
   * - 0.4 / 0.4 / 0.15 / 0.15
     - 138 (156)
     - slice 1 strip mouth
     - global route probe
   * - 0.4 / 0.4 / 0.05 / 0.05
     - 15 (16)
     - slice 1 strip mouth
     - global route probe
   * - 0.4 / 0.4 / 0 / 0
     - 3 (4)
     - slice 1 strip mouth
     - global route probe

The north-south traffic between the columns has only the 100 um channel on
Metal2 and Metal4, and over the macros only Metal5 carries signals. Metal4 and
Metal5 hold no cell pins, and their straps are drawn shapes that the router
already counts, so a reservation there only takes capacity from the channel
and from the routes over the macros. We keep 40% of Metal2 and Metal3 for pin
access and none of Metal4 and Metal5. A region adjustment at the strip mouths
only cuts capacity further in this router, so it was not kept. In the flow,
after the repairs, 5 edges exceed the adjusted capacity by 6 tracks, and all
of them have free tracks.

Design-rule repair, at detailed placement, after the tree and on the global
routes, lifts the constants that the functional constraints put on
``test_mode``, ``scan_en`` and ``mbist_mode`` and sets them again after, since
sign-off judges slew on those nets too. ``test_mode`` reaches the test enable
of all 108 clock gates; before the change one inverter drove six of them
across 1,670 um, 10 ps over the slew limit at sign-off.

After global routing the stage repairs design rules, setup and hold on the
routes, inserts antenna diodes (one net) and fills the rows. The filler placer
takes the widest cell that fits first, so every gap of four sites or more gets
``sg13g2_decap_8`` or ``sg13g2_decap_4`` and plain ``sg13g2_fill_2`` and
``sg13g2_fill_1`` take what is left. Decap placed before detailed routing
keeps the kit's rule M1.b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - worst setup / hold slack on global routes
     - +0.731 / +0.103 ns
     - routed
   * - decap / plain filler cells
     - 124,781 / 25,432
     - routed
   * - runs of plain filler that hold a decap
     - 0
     - routed
   * - detailed route
     - 0 markers, 0 antenna violations, 0 wiring faults, 69 s on 8 threads
     - routed
   * - wire length
     - 4.08 m (Metal2 0.95, Metal3 1.38, Metal4 0.82, Metal5 0.89)
     - routed
   * - standard cells, placed
     - 51,477 and 150,213 fill and decap cells
     - routed
   * - cell and macro area, utilization
     - 2,718,970 um2, 59%
     - routed

``scripts/check_layout.py fill`` walks every row of the DEF and fails on a gap
that holds no cell and on a run of plain filler four sites wide or more. It
failed as it should on a copy of the routed DEF with 20 ``sg13g2_decap_4``
turned into ``sg13g2_fill_4``.

ECO
---

The ECO stage reads the routed database with the constraints of all four
modes in one session, a scene for each mode and corner, extracts it and
writes the SPEF that the timer reads. If the router left no marker and every
scene meets setup and hold, the routed database goes on unchanged. Otherwise
it repairs what fails, legalizes, puts decap back into the rows, removes the
wires of every net whose cells were added, resized or moved, and routes them
again.

The flow repairs with the functional constraints, and MBIST puts the export
registers on ``core_clk``, 8.474 ns instead of 10 ns. On the routed layout the
path from the queue's read data to ``exp_tdata[58]`` missed by 0.341 ns at the
slow corner. The ECO resized and buffered that logic and rerouted 8 nets:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold (ns), before
     - Slow setup / hold (ns), after
     - Fast setup / hold (ns), after
   * - func
     - +0.722 / +0.059
     - +0.722 / +0.063
     - +2.879 / +0.068
   * - shift
     - +8.028 / +0.059
     - +8.028 / +0.063
     - +8.301 / +0.068
   * - capture
     - +8.028 / +0.059
     - +8.028 / +0.063
     - +8.301 / +0.068
   * - mbist
     - -0.341 / +0.059
     - +0.181 / +0.063
     - +2.239 / +0.068

The "before" column comes from the ECO's session with all modes; the others
from ``make mode-timing`` on the ECO's database, one mode and corner to a
session, as sign-off times them. TNS is 0 in every mode after the ECO.

Two faults of the first ECO runs shaped the stage. Extraction alone does not
annotate the timer in this tool, so the first run timed ideal wires, read a
hold miss of 0.729 ns and resized 2,152 cells for nothing; the stage now reads
the SPEF back. Fillers placed after routing keep decap off the standing wires,
which left 8 runs of plain filler that hold a decap; decap now goes in before
the ECO's routing, and such runs get it with their neighbours' nets rerouted.

Fill and GDS
------------

``scripts/write_gds.py`` reads the routed DEF with the kit's LEF and layer
map, takes every cell from the kit's cell and SRAM GDS, fails if any cell is
left as an abstract, and adds metal fill before it writes the GDS. The map
puts pins on datatype 2, which the kit's DRC reads, so no pin shapes are
copied.

Fill goes on datatype 22 and is cut from the free space itself. Metal within
0.45 um (3 um on the top metals) is kept clear, the rest is cut into cells of
the kit's largest fill size (5 um, 10 um on the top metals) with a 0.42 um gap
(3 um on the top metals), and any part narrower than the kit's least fill
width (1 um, 5 um on the top metals) is dropped. On layers with more room than
needed the gap grows, so each layer lands near 45%. Metal1 to Metal4 need no
fill inside the macros. The first fill, 0.8 um squares 0.42 um apart, broke
the kit's least fill width on Metal1 to Metal4 and could cover at most 43% of
the free space, which left Metal2 at 34.4% against the minimum of 35%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density, first fill (%)
     - Density, cut fill (%)
     - Kit's range (%)
   * - Metal1
     - 40.91
     - 43.78
     - 35 to 60
   * - Metal2
     - 34.39
     - 44.83
     - 35 to 60
   * - Metal3
     - 35.79
     - 44.95
     - 35 to 60
   * - Metal4
     - 39.79
     - 41.40
     - 35 to 60
   * - Metal5
     - 38.75
     - 42.07
     - 35 to 60
   * - TopMetal1
     - 40.23
     - 45.25
     - 25 to 70
   * - TopMetal2
     - 40.29
     - 45.80
     - 25 to 70

Both columns come from the kit's density deck (``make density``) on the first
routed gated layout, before and after the change. The deck found one marker
(Metal2 global density) before and none after, windowed rules included. The
GDS step takes about 7.5 minutes on four threads.

The cut left pieces whose two parts meet only across a corner of the free
space, and sign-off's deck, which measures width corner to corner, found
1,513 of them under 1 um in the run "Whole sign-off". Every piece that fails a
width check at the least fill width is now dropped as well. At the frozen
outline the GDS step wrote 43.7, 45.0, 44.9, 41.7 and 41.7% on Metal1 to
Metal5 and 45.5 and 46.2% on the top metals, in 339 s, and sign-off's decks
found no marker, density included (run record "Frozen outline"). The kit's
own filler table (``run_drc.py --table=metalnfiller``) had passed the earlier
GDS with the 1,513 pieces, so it could not stand in for the check.

Activ and GatPoly get no fill: the rows are full of cells and decap, and the
routed GDS read 36.3% Activ and 24.1% GatPoly over the die before fill,
against the kit's minimum of 35% and 15%.

Hand-off views
--------------

``make views`` writes into ``build/views``: the filled GDS, an abstract LEF,
the final netlist, the SPEF of the routed layout, a Liberty model at each
corner (slow, typical and fast, each in a session of its own, from the
functional constraints without the driving cells that name the slow library)
and the constraints of each mode as the routed layout resolves them.

.. figure:: layout_routed.png

   The routed layout at the frozen outline (run record "Frozen outline"),
   Metal4 (vertical) and Metal5 (horizontal) only. Made by
   ``scripts/layout_picture.tcl``.

The 133 MHz grade
-----------------

The grade (release 2.0) keeps the floorplan of release 1.0: outline, pins,
macro pairs, columns, strips, halos, grid and spare groups. At placement the
paths showed no class that a macro's place limits: the table reads close
with +0.04 ns at placement with ideal clocks, and every class closes at
global route once the macro clocks run early (Clock plan below). So no macro
moved. The pins stage takes every pin, shape for shape, from the pins stage
of the rebuilt 1.0 layout (``PIN_SOURCE_DEF``), since the pin placer, given
the grade's netlist, put 311 of the 331 pins elsewhere along their edges.

Clock plan
^^^^^^^^^^

A table macro's read at the slow corner takes 6.42 to 6.60 ns from its clock
to DOUT, 6.75 to 6.93 ns with the 5% derate. The capture register,
``sg13g2_sdfrbpq_1``, needs 0.33 ns of setup, and the setup uncertainty of
``core_clk`` is 0.25 ns: 7.51 ns with launch and capture clocks arriving
together, 0.01 ns over the period before any wire. The derate also counts on
the clock path that the macro and its capture register do not share, about
1.8 ns of it, early on one side and late on the other, about 0.18 ns more.
The queue macros' port B is as slow (6.60 ns, 6.93 ns with derate) and, in
mbist, its clock is ``core_clk`` through the export root mux (design review
G1). So each macro clock pin must arrive at least 0.25 ns before the
earliest register that captures its read data, at slow, in func and mbist
(design review G2).

The inputs of the macros pay for the offset. ADDR, DIN and BM have negative
setup times (-0.2 to -0.94 ns at slow) and WEN, MEN and REN 0.3 to 0.85 ns,
and hold into the macros only gains. Their read data reaches the capture
registers no sooner than 2.3 ns at fast, so an earlier launch costs no hold
there.

The tree builder gets a negative latency on every macro clock pin and builds
it as skew (``macro_clock_advance`` in ``flow/g133.tcl``): 0.33 ns on port A
of every macro (``A_CLK``, ``A_BIST_CLK``) and 0.65 ns on port B of the queue
macros (``B_CLK``, ``B_BIST_CLK``), whose read passes the select in front of
``exp_tdata``. The builder reaches an advance by running the registers later,
and the delay that this takes stands in the ungated trunk in front of the
clock gates, which runs in idle. The first layout took 0.6 ns on every pin:
it met timing, but the trunk grew from 11 to 28 ``sg13g2_buf_16`` and idle
standard-cell power came to 15.3% of full load at the typical corner, over
the 15% limit. With 0.40 and 0.36 ns on port A the builder laid the trunk out
anew each time and gave 16.6% and 16.8%; with 0.33 ns it gives 13.9%. Port A
takes the least advance that keeps the 0.25 ns bound over the spread of the
capture registers.

``scripts/check_clock_plan.tcl`` (``make clock-plan-check``) finds the
capture registers of each macro's read-data pins by the netlist and holds the
offset against the earliest of them, by the mean of early and late arrival,
on the extracted routed layout. It fails on the 1.0 layout, where the
macros arrive 0.03 to 0.16 ns before their capture registers
(``make clock-plan-check-fault``).

On the grade's routed layout (run record "Release 2.0: the 133 MHz grade"),
slow corner, ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Arrival
     - Capture registers: count, earliest / mean
     - Offset
     - Worst setup from its read data
   * - ``u_slice0.u_way0``
     - A_CLK
     - 1.525
     - 64, 1.933 / 1.943
     - 0.407
     - +0.407
   * - ``u_slice0.u_way1``
     - A_CLK
     - 1.653
     - 64, 1.923 / 1.953
     - 0.270
     - +0.282
   * - ``u_slice1.u_way0``
     - A_CLK
     - 1.569
     - 64, 1.943 / 1.964
     - 0.374
     - +0.376
   * - ``u_slice1.u_way1``
     - A_CLK
     - 1.576
     - 64, 1.937 / 1.957
     - 0.361
     - +0.359
   * - ``u_slice2.u_way0``
     - A_CLK
     - 1.644
     - 64, 1.919 / 1.942
     - 0.275
     - +0.258
   * - ``u_slice2.u_way1``
     - A_CLK
     - 1.643
     - 64, 1.922 / 1.943
     - 0.279
     - +0.268
   * - ``u_slice3.u_way0``
     - A_CLK
     - 1.603
     - 64, 1.881 / 1.920
     - 0.278
     - +0.282
   * - ``u_slice3.u_way1``
     - A_CLK
     - 1.603
     - 64, 1.885 / 1.908
     - 0.282
     - +0.283
   * - ``u_slice4.u_way0``
     - A_CLK
     - 1.627
     - 64, 1.914 / 1.946
     - 0.286
     - +0.282
   * - ``u_slice4.u_way1``
     - A_CLK
     - 1.629
     - 64, 1.911 / 1.936
     - 0.283
     - +0.280
   * - ``u_export_queue.u_queue_high``
     - A_CLK / B_CLK (mbist)
     - 1.607 / 1.287
     - 32, 1.900 / 1.919; 64, 1.888 / 1.912
     - 0.293 / 0.600
     - +0.143 / +0.073
   * - ``u_export_queue.u_queue_low``
     - A_CLK / B_CLK (mbist)
     - 1.609 / 1.286
     - 32, 1.910 / 1.927; 64, 1.886 / 1.911
     - 0.301 / 0.600
     - +0.152 / +0.104

``A_BIST_CLK`` and ``B_BIST_CLK`` share their port's net and arrive within
1 ps of it. The slacks are the layout tool's on the flow's extraction; the
read of port B in mbist, through the select in front of ``exp_tdata``, is the
thinnest. At the fast corner the macros arrive 0.10 to 0.26 ns before their
capture registers; hold from the read data is at least +1.93 ns and hold
into the macros' inputs at least +0.15 ns, and the worst setup into a macro
input keeps +0.68 ns at slow. The registers' mean arrival at slow is
1.94 ns, against 1.79 ns in release 1.0.

Skew target at 7.5 ns
^^^^^^^^^^^^^^^^^^^^^

The target of release 1.0 came from hold, which does not depend on the
period: the shortest scan link tolerates 0.232 ns of late capture clock at
the fast corner, less the hold uncertainty (0.05 ns), the early derate on the
data (0.007 ns) and the late derate on the capture branch, now about
0.043 ns for 0.86 ns of latency, which leaves 0.132 ns. The aim stays 100 ps
over all ``core_clk`` registers at fast. The grade's tree is 2.25 times
slower at slow than at fast (mean latency 1.935 against 0.860 ns), which
gives 225 ps at slow, 3.0% of 7.5 ns. Macros are not counted.

The routed layout meets the slow target, 222 ps against 225 ps, and misses
the fast one, 174 ps against 100 ps (``make layout-checks``); release 1.0
had 286 and 154 ps against its targets of 230 and 100 ps. On the
first routed grade, the branch of the capture gate alone (644 registers in
both columns) spread 91 ps at fast, and the means of the gated branches
another 0.12 ns, from the register file's gates to the slices' staging
entries. Two changes were tried
at the tree stage and judged by the check: a skew bound of 80 ps in place of
150 ps (385 against 391 ps at fast on placement estimates, no gain), and the
layout tool's own evening-out of the built tree by skew, whose round on
``core_clk`` it undid as worse (699 against 678 ps by its own count). A trunk
down the channel between the columns, or a trim of the early branches, was
not tried. The miss is in the open items.

Repairs of the grade
^^^^^^^^^^^^^^^^^^^^

The earlier repairs time func alone. In mbist the export side runs on
``core_clk``, so ``exp_tready`` keeps 3.0 ns of a 7.5 ns period against
5.5 ns of ``exp_clk`` in func, and the first routed layout left 66 paths to
``exp_tdata`` 0.32 ns short at sign-off. The grade's layout sessions read
``exp_tready`` 2.5 ns later in func (``guard_constraints`` in
``flow/g133.tcl``); sign-off reads only the mode files. The hold margin of
release 2.0's repairs is 0.2 ns: sign-off read the scan links into the
capture registers up to 0.17 ns nearer a miss than the layout did, 86
endpoints missing by up to 61 ps at 0.1 ns of margin. These notes put that
on sign-off's minimum-RC extraction at fast; the timing of release 2.1 shows
that the cause was the via resistance that the layout's RC script left out
(Release 2.1, Hold cause), and the RC corner moves those links by a few ps. For the same reason the repair on the routed layout takes pins
within 25% of their slew and capacitance limits (15% for the 118 MHz part):
two self-test address pins of the slice 2 macros read 17% under their limit
in the layout and 3% over it at sign-off, whose slow extraction has about 11%
more resistance and capacitance. Spare groups are laid for a reach of 135 um
in place of 140 um, since the first grade layouts moved a group far enough
to leave a point 150.3 um from every group. The larger hold margin costs hold
buffers: 6,627 at the tree stage and 598 more at global route.

Release 2.1: power and area recovery of the grade
-------------------------------------------------

Release 2.1 is the grade with the same function, ``core_clk`` of 7.5 ns,
outline, pins and abstract as release 2.0, and its clock and its hold repair
built anew. Floorplan, macros, pins, grid and spare groups are those of 2.0.
Figures below are from the run record "Release 2.1: power and area
recovery", which names the layout each comes from.

Hold cause
^^^^^^^^^^

Release 2.0 paid 7,226 hold buffers for a hold margin of 0.2 ns, set because
sign-off read the scan links into ``u_slice4.capture`` up to 0.17 ns nearer
a miss than the layout did. The floorplan notes of 2.0 put that on
sign-off's minimum-RC extraction at fast. ``make hold-cause`` timed the 2.0
routed layout in the layout tool four ways, each at the fast corner and one
mode a session, against sign-off's own timing of it, endpoint by endpoint:

* on sign-off's own parasitics, the layout tool gives sign-off's figures:
  ``u_slice4.capture[91]`` (the worst of the links) reads 0.1405 ns in
  both, and no endpoint under 0.4 ns differs by more than 0.041 ns (shift),
  so the session setup, one mode and corner a session or every mode's
  scenes at once, is not the cause;
* on the layout's own extraction as 2.0 read it, the same link reads
  0.2210 ns, 0.0805 ns better than sign-off, and endpoints under 0.4 ns up
  to 0.1415 ns better;
* with the technology file's via resistance put back and the capacitance
  scaled by 0.88 as sign-off scales it at fast, 0.1468 ns (+0.0063 ns), and
  at most 0.042 ns better at any endpoint under 0.4 ns.

The cause is the via resistance. The platform's RC script, which the layout
sources, sets every via cut to about a tenth of the technology file's value
(Via1 to Via4 2 ohm against 20, Cont 2.2 against 22), and sign-off extracts
with the technology file's. The capture gate's branch has long wires with a
via stack at every cell, so on sign-off's parasitics the capture register of
that link is clocked 1.159 ns after the clock pin and its launch register
0.978 ns after it, and the layout had the branch's latency short. The
minimum-RC corner alone moves that link by 6 ps. The layout now puts the
technology file's cut resistance back after the platform's script
(``flow/parasitics.tcl``) and scales capacitance per corner as sign-off
does, 1.12 at slow and 0.88 at fast, in the routed layout's repair.

Hold margin
^^^^^^^^^^^

The same comparison on the first routed layout of 2.1, against its own
sign-off run, gave what remains: among the endpoints under 0.2 ns at
sign-off, the layout read at most 0.025 ns better than sign-off in func and
shift (``u_slice1.u_way1.u_macro/A_DIN[60]``), and at most 0.010 ns better
among those under 0.15 ns. In mbist two timestamp registers of the metadata
input read 0.079 ns better, at 0.186 ns at sign-off. The routed layout's
repair keeps 0.05 ns of hold in hand (``eco_hold_floor``), twice the
difference that remains near the margin; the repairs before it, on
estimated wires, repair misses only (``hold_margin`` 0), since those
estimates are not the routed timing. A floor of 0.03 ns saved under 100 of
some 2,200 buffers of the routed repair on two trial layouts, so it was not
taken. The worst sign-off hold of the routed 2.1 layouts tried lay 0.02 to
0.05 ns above the 0.05 ns that their repair kept.

Timing sessions
^^^^^^^^^^^^^^^

From the clock tree on, every stage times func, shift, capture and mbist at
the slow and fast corners together (``timing_scenes``), so a repair for one
mode is judged in all of them. ``exp_tready`` in mbist is repaired with the
other paths, and the guard constraint that 2.0's layout sessions read in its
place is gone.

Clock structure
^^^^^^^^^^^^^^^

``clock_structure split`` (``flow/clock_split.tcl`` and
``flow/clock_split_build.tcl``) builds the grade's clocks as branches that
start at their root:

* Port A of all 12 macros (``A_CLK`` with ``A_BIST_CLK``) hangs on a branch
  laid by hand off the ``core_clk`` root, ahead of every gate: a head at the
  root, one buffer halfway between the macro columns, one per column and one
  per group of six pins, so that every pin sees the same cells and about
  the same wire. The macro pins are out of the register tree. Its offset
  comes from geometry; no delay cell stands in the trunk for it.
* Port B of the queue macros (``B_CLK`` with ``B_BIST_CLK``) hangs on its
  own head at the export root mux's output, with a small tree.
* Every clock gate stays at its root. The four gates of the slices'
  pipeline (capture, compare, update, write), which each clock over 300
  registers in both columns, get one copy for the east column, placed at
  the root beside the first. Registers without a gate hang on one head
  buffer per root.
* Each branch gets a tree of its own (``clock_tree_synthesis -clk_nets``),
  with inverters of size 1 and 2 driving the clusters and cells of size 8 at
  most above them, so the builder puts no delay between the clock pin and
  the gates.
* The branches of a root are brought to its latest branch by single
  buffers below their heads, where they run only while the branch is
  enabled. The export root is balanced in mbist, where ``core_clk`` drives
  it, to its latest branch, to port B's clock pins plus 0.75 ns
  (``port_b_offset_aim``), and to the core target, whichever is latest,
  so that the registers that capture B_DOUT, which drive ``exp_tdata``, are
  0.70 ns or more after port B.
* The offsets that the checks hold (port A at least 0.4 ns planned, port B
  at least 0.70 ns) are ``macro_clock_offset``, which only
  ``scripts/check_clock_tree.tcl`` reads; the builder gets no planned
  offset.

Results of release 2.1
^^^^^^^^^^^^^^^^^^^^^^

On the routed 2.1 layout (run record "Release 2.1: power and area
recovery"), ``make clock-plan-check`` gives each macro's offset before the
earliest register that captures its reads, at slow in mbist, by the mean of
early and late arrival; func gives the same for port A:

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A (ns)
     - Least offset, bound 0.25 (ns)
     - Port B (ns)
     - Least offset, bound 0.70 (ns)
   * - ``u_slice0.u_way0``, ``u_way1``
     - 1.577, 1.570
     - 0.951, 0.968
     -
     -
   * - ``u_slice1.u_way0``, ``u_way1``
     - 1.634, 1.646
     - 0.893, 0.878
     -
     -
   * - ``u_slice2.u_way0``, ``u_way1``
     - 1.577, 1.583
     - 0.953, 0.938
     -
     -
   * - ``u_slice3.u_way0``, ``u_way1``
     - 1.471, 1.472
     - 0.869, 0.870
     -
     -
   * - ``u_slice4.u_way0``, ``u_way1``
     - 1.526, 1.508
     - 0.827, 0.850
     -
     -
   * - ``u_export_queue.u_queue_high``
     - 1.477
     - 0.891
     - 1.511
     - 0.806
   * - ``u_export_queue.u_queue_low``
     - 1.478
     - 0.893
     - 1.510
     - 0.805

Every setup into a port A input keeps at least 1.274 ns at slow (bound
0.3 ns). Port A's branch gives 0.83 to 0.97 ns, more than the 0.4 ns planned:
it is four buffers from the root, where the register trees under the gates
take about 2 ns. A smaller branch (buffers of size 4 or 8 under heads of size
8) came 0.45 ns later and cost 1,900 hold buffers into the macros' inputs at
the tree stage, so the branch of size 16 and 8 stays.

Skew target. The derivation of release 2.0 stands: the shortest scan link
tolerates 0.132 ns of late capture clock at fast after uncertainty and
derates, and the aim is 100 ps over all ``core_clk`` registers at fast. The
2.1 tree's mean latency is 2.445 ns at slow and 1.081 ns at fast, a ratio of
2.26, which gives 226 ps at slow. The routed 2.1 layout spreads 392 ps at
slow and 261 ps at fast (``make layout-checks``), against 222 and 174 ps in
2.0: both targets are missed. The branches are brought together on placement
estimates by buffers of about 0.1 ns at slow; the routed layout moved their
means by -0.14 to +0.20 ns against those estimates, and branches whose
registers lie across the die (the free registers, the pipeline gates'
branches) spread up to 0.16 ns at slow and 0.11 ns at fast within
themselves. The idle target came first, as the plan asks.

Idle clock power by part (``make idle-split``, share of the standard cells'
full-load power at slow):

.. list-table::
   :header-rows: 1

   * - Part (``core_clk``)
     - 2.0
     - 2.1
   * - Pin to gates
     - 3.62% (45 cells, 0.740 mW)
     - 1.71% (41 cells, 0.349 mW)
   * - Gate clock pins
     - 0.74%
     - 0.74%
   * - Macro branches
     - 0.33%
     - 1.68% (port A's branch, 8 cells)
   * - Free registers
     - 1.40%
     - 1.71%
   * - Macro and register clock pins on the trunk
     - 1.24% (8 cells)
     - 0.00%
   * - Gated branches, idle
     - 0.13%
     - 0.15%
   * - Idle over full load, slow / typical
     - 13.52% / 13.86%
     - 12.00% / 12.30%

Hold buffers: 645 at the tree stage, 1,197 at global route and 2,170 in the
routed layout's repair, 4,012 in all (2.0: 7,226 on its rebuilt layout).


Dropped on the way
^^^^^^^^^^^^^^^^^^

* A stage after detailed routing that measured every branch on the
  extraction and added or removed pads at the far end of its pad chain.
  The pads' worth was foretold within 0.05 ns on most branches, but one pad
  is worth about 0.1 ns at slow, the spread within the branches stayed, and
  the registers spread 419 ps at slow against 381 ps without the stage.
* Trees with cells up to size 16 and leaves aimed at 110 ps: 63,836 um2 and
  9.18 mW of tree at full load, against 50,916 um2 and 8.09 mW with cells up
  to size 8 and 140 ps.
* Leaves aimed at 170 ps with heads of size 8: 111.58 mW at sign-off, but
  setup -0.039 ns.
* A port A branch of buffers of size 4 or 8 under heads of size 8: port A
  came 0.45 ns later, and hold into the macros' inputs took 1,900 more
  buffers at the tree stage.
* A hold floor of 0.03 ns on the routed layout: under 100 buffers fewer.
* A setup floor of 0.2 ns on the routed layout: 1,640 buffers (18,000 um2)
  to lift nine paths from +0.055 to +0.112 ns on the extraction. The
  routed repair now repairs setup misses only.
* The layout tool's own evening-out of a routed tree was not tried again on
  the split clock.

Release 2.2: the grade's recovery closed
----------------------------------------

Release 2.2 is release 2.1's routed layout, rebuilt by the same flow up to
its last stage (``eco``), with four stages after it that edit the routed
database (``flow/routed.tcl``; settings in ``flow/g133c.tcl``): the same
function, ``core_clk`` of 7.5 ns, outline, pins and abstract. Each stage
reads the one before, times every mode at both corners on its own
extraction with the technology file's via cuts and sign-off's capacitance
scale at each corner, edits the database, legalizes only what it added,
removed, resized or moved, and lays again only the nets that it touched;
every other wire stays. Release 2.1's routed netlist and DEF therefore keep
their digests on the way. Figures below are from the run record "Release
2.2: the grade's recovery closed", which names the run each comes from.

Root gates
^^^^^^^^^^

The gates stay at their root, since the idle target wants the part of the
tree that runs in idle to reach only the gates. The enable paths that
bound 2.1 end at gates whose clock pin stands near the clock pin (0.35 to
0.50 ns at slow), while their launch, a register or a port budget that
counts from the registers' mean arrival, starts near 2.4 to 2.6 ns: such a
path has about 2 ns less than a register-to-register path. The padding
buffers below such a gate delay its registers, not its clock pin. The
``gates`` stage therefore takes, for each root gate whose enable path keeps
less than 0.25 ns on the extraction (``trim_enable_aim``; the extraction
read these paths 0.07 to 0.15 ns under sign-off on 2.1), the first of its
padding buffers from below the gate to above it: the clock's net feeds
them, the last feeds the gate's clock pin, and the gate drives what the
last drove. The gate's registers keep their arrival to within the new
wires, and its clock pin comes later by the buffers' delay and wire. The
moved buffers stand where the legalizer found room near the gate (34 to
123 um from it on 2.2), some way from the branch's padding, so each gained
0.11 to 0.33 ns at sign-off on the first layout that moved them; the count is planned on 0.15 ns a buffer (``trim_enable_gain``). The
moved buffers run on every edge, in idle too; the idle split counts them.

Branch means on the routed clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stage brings the branch means together on placement estimates,
which leave out the via stacks at every clock sink; on 2.1's routed layout
sign-off read the branch means 0.02 to 0.28 ns later than the tree stage
foretold, one branch against another. The ``trim`` stage measures every
branch of the ``core_clk`` root (each gate and its copies, and the free
registers' head) on the routed layout's own extraction: the mean, earliest
and latest register, and the delay of one of its padding buffers (0.10 to
0.12 ns at slow). It then chooses one register mean for all, within 0.10 ns
below and 0.04 ns above the present mean, for the least spread of the
registers, and the earliest target within 5 ps of that least spread, which
takes the most buffers out; each branch loses the last buffers of its
chain, or takes one more, to come nearest that mean. The stage does not
touch the export and ring roots, whose registers are few and which the tree
stage already brought within 0.05 ns of their means.

A step of one padding buffer leaves each branch within about half a buffer
(0.05 ns) of the target, and branches whose registers lie across the die
keep their own spread (up to 0.13 ns at slow on the routed layout). Finer
steps were tried on the routed layout and dropped (Dropped on the way).

Hold buffers
^^^^^^^^^^^^

Release 2.1 put 4,012 hold buffers in: 645 at the tree stage, 1,197 at
global route and 2,170 in its routed repair. That repair keeps more slack
than it is asked for: on the trimmed 2.2 layout it put 1,951 buffers in to
lift 12 endpoints under the 0.05 ns floor to +0.069 ns. The ``recover``
stage takes out each hold buffer whose path keeps 0.07 ns of hold in every
mode without it (``recover_hold_keep``: the floor and 0.02 ns for the wire
that the input net takes on), judged on the extraction as read; the
``final`` stage then lays no blanket repair over the layout but gives each
endpoint under the floor one delay cell before its pin, the smallest that
lifts it to the floor while setup there keeps 0.09 ns
(``final_setup_floor``, about 0.16 ns at sign-off).

Results of release 2.2
^^^^^^^^^^^^^^^^^^^^^^

On the 2.2 record run and the own checks of the same layout (run record
"Release 2.2: the grade's recovery closed"):

* Root gates: no enable path keeps under 0.35 ns at slow in any mode; the
  annotation queue's output gate went from +0.122 to +0.560 ns with two
  buffers above it, and the worst setup of the layout is +0.195 ns, on a
  register path. Eight buffers stand above five gates.
* Branch means on sign-off's arrivals: 2.402 to 2.551 ns at slow (2.1:
  2.370 to 2.670 ns). Register spread, spare flops left out: 228 ps at slow
  and 151 ps at fast (2.1: 399 and 237 ps; 2.0, one tree: 341 and 282 ps).
  The clock check, which counts the spare flops on the layout's own
  extraction, reads 237 and 209 ps. 100 ps at fast is missed, and 222 ps
  at slow by 6 ps (sign-off's arrivals) and 15 ps (the clock check).
* Hold buffers: 1,265 (2.1: 4,012; 2.0: 7,226); cell area 816,533 um2
  (2.1: 840,035 um2).
* Idle over full load: 12.19% at slow and 12.51% at typical (2.1: 12.00%
  and 12.30%), the cost of the eight buffers above the gates.
* Port A at least 0.691 ns before its capture registers (2.1: 0.827 ns),
  port B 0.804 ns (2.1: 0.805 ns), setup into the macros at least 1.354 ns.

Dropped on the way (details and figures in the run record): leaf drivers
sized to the registers' mean, which laid 3,726 clock nets again and widened
the spread; padding buffers sized to the mean, no finer step; padding within
a branch below its early subtrees, which overshot; the layout tool's power
recovery on the routed layout, which took its round back; the layout tool's
hold repair on the trimmed layout, which put 1,951 buffers in for 12
endpoints; and gates moved with an aim of 0.35 ns and one buffer's own delay
as its gain, which moved 18 buffers where 8 serve. A stage that gives
setup slack back as smaller cells (``downsize``, not in the route) was run
on 2.2's ``recover`` stage after the release: only 1,161 logic cells have a
smaller cell of their family, and 306 kept one, 584 um2 (0.07%).

The grade's layout of the tree
------------------------------

The grade is laid out from the tree by release 2.2's flow with one change
at global placement, one at the tree stage and six on the routed database
(``flow/routed.tcl``, settings in ``flow/g133.tcl`` and
``flow/g133c.tcl``). Its stages after ``eco`` are ``gates``, ``trim``,
``retrim``, ``recover``, ``downsize``, ``spread``, ``respread`` and
``final``. Figures are from the
run record "The grade's power goal on the layout of the tree", and those of
the registers at the macro outputs, the hold chains, the buffers taken out
and the last repair's floor from the run record "The grade's goals with
the 5 um edge buses".

* **Registers at the macro outputs.** A macro's read takes most of the
  period at slow (6.84 ns of the 7.5 ns from ``A_CLK`` to ``A_DOUT`` on the
  grade), so a register that is the only load of a macro output pin stands
  at that pin: the global placement stage puts each one farther than 40 um
  from its pin just outside the macro's halo, and detailed placement
  legalizes it (``flow/global_place.tcl``). The placer, which times every
  path as failing before the tree, had put ``u_slice2.capture[127]`` 1,010
  um from ``u_slice2.u_way1`` ``A_DOUT[63]``, where its read kept 0.33 ns
  less setup slack than the other 640; on the grade 1 of 642 such
  registers moves. The step is a setting of the grade
  (``reach_at_output``): on the 2,048-flow part it moved 30 of 64 (its
  queue's port A captures, 45 to 71 um off), and that layout's idle power
  read 16.0% of full load at typical, over the 15% limit.

* **Clusters of up to 120 um.** Each of the grade's 106 branches gets a tree
  of its own, and a branch's registers lie among the other branches'
  registers, so clusters of at most 60 um held 2.2 registers on average
  (3,819 cluster nets, 1,040 of them with one register), and the tree levels
  above them, which drive every cluster driver, took 5.71 mW at the SYN
  flood. With clusters of up to 120 um (``clock_cluster_diameter`` in
  ``flow/g133.tcl``) the drivers' slew binds before the span: 2,603 drivers
  of three or four registers, and the levels above them take 0.48 mW less.
  The registers' mean comes about 0.19 ns later at slow, and the macros'
  port A pins 0.78 to 0.99 ns before it.
* **Test pins' nets.** Every mode holds ``test_mode``, ``scan_en`` and
  ``mbist_mode`` constant, so the layout's timer gives their nets no slew,
  and a repair may take their drivers to the smallest cell; sign-off judges
  them. The ``gates`` stage, the first on the routed layout, and the
  ``final`` stage read and repair slew and capacitance with func's constants
  on those pins lifted (``routed_test_net_repair``), so that the trims
  balance whatever the first repair moves.
* **Hold buffers by scene and chain.** Release 2.2's ``recover`` stage
  took a hold buffer out when the least slack through it over every scene,
  less its fast delay, kept 0.07 ns, each buffer alone. Where the slow scene
  binds, as before the macros' port A inputs, the buffer's slow delay is
  twice its fast one, and buffers in series each counted only their own. The
  stage now reads the slack through each buffer in every scene (every path
  group through the pin, from the timer's reports) and its delay at each
  corner, and takes it out only if, in every scene, the slack less its own
  delay and the delays already taken out of its chain (the hold buffers
  joined output to input) keeps 0.07 ns. It fails if the scenes' least
  slack at a pin disagrees with the timer's own by over 2 ps. A chain of
  two or more kept buffers in a row, each driving only the next, then
  makes way for one cell of ``recover_chain_cells`` (the smallest buffer
  and the three delay cells, smallest delay first), the first that keeps
  the hold slack at its loads, in every mode, at the chain's own figure or
  0.07 ns, whichever is less, and setup at the last stage's floor or the
  chain's own figure; where none does, the chain's own cells go back.
* **Padding past antenna diodes.** The global route's antenna repair may hang
  a diode on a root gate's output net. The padding chain below a head is
  read past such diodes (``pad_chain``), and a diode on a gate's output net
  moves with the wire that it guards when the ``gates`` stage takes buffers
  above the gate. On the grade the repair hung one on the annotation queue's
  output gate; read past it, the gate has 14 padding buffers, and the stage
  takes four above it.
* **A second pass of the branch means.** Once legalized and routed, the
  trim's buffers moved their branches by -0.18 to +0.28 ns where one
  buffer's delay, 0.11 ns, was planned: a new buffer lands where the
  crowded root corner has room, and a buffer taken out may have driven the
  wire to the branch's tree. The ``retrim`` stage runs the trim's plan
  again on the extraction of the first pass, with the target mean held
  within a quarter of a buffer (``retrim_target_window``), and mends the
  branches that the first pass left more than half a buffer off. On the
  grade the first pass took 48 buffers out and put 2 in, the second took 5
  out and put 5 in.
* **Smaller cells in the route.** The ``downsize`` stage, written for 2.2
  and kept out of its route, now runs before the last repair: a logic cell
  takes the next smaller cell of its family where its paths keep 0.3 ns of
  setup on the extraction, and keeps it while they keep the last stage's
  floor of 0.17 ns (``downsize_slack``, ``downsize_keep``), so that the
  last repair does not take the swaps back. A cell whose output no path
  times keeps its size, since the layout's timer gives such a net no slew
  and sign-off judges one there. The stage then takes out each repair
  buffer (named ``rebuffer``, ``split``, ``wire`` or ``max_``) whose output
  keeps 0.3 ns of setup and 0.2 ns of hold in every mode, where its input
  net's driver then drives at most 8 loads within 60 um and neither
  neighbour goes too; one whose loads then keep less than the floor, or
  that leaves a new slew or capacitance violation, goes back in.
* **The register spread.** The trims set branch means; within a branch a
  few clusters come out of routing apart from the rest, and they set the
  spread that the clock check judges. On the grade of the flow of d76299a
  eight ``u_slice4.update_record`` registers under a ``sg13g2_buf_2`` fed
  through 500 um by a ``sg13g2_inv_2`` came 24 ps after all but three
  others at slow, and four spare flops hung alone on long leaf wires of the
  self-test branch came last at fast. The ``spread`` stage
  (``flow/spread.tcl``) times the clock as the check does (the extraction
  as written, the mean of early and late arrival) and aims at the part's
  bound less 15 ps (``CLOCK_SPREAD_LIMITS``). Each step takes the latest or
  the earliest register at the corner furthest over its aim and tries the
  next size of each tree cell on its clock path up to five levels, and for
  an early register a buffer (``sg13g2_buf_1``, ``_4`` or ``_8``) ahead of
  its clock pin or of a tree cell above it; the move that narrows the
  wider spread most stays. A register that a move makes later may lose
  that much hold at its inputs and setup on the paths it launches, and one
  made earlier the reverse; a move stays only where every such register
  keeps the last stage's setup floor and the routed hold floor, and the
  clock slew at slow stays within the tree's 0.14 ns. The stage then gives
  each cluster driver, earliest first, the next smaller cell where the
  spread stays within its aim (or the spread as it stands, if wider) and the
  registers below the driver above it stay 30 ps at slow and 15 ps at fast
  under the latest, since that driver's net is laid again. Laying a
  resized cell's nets again made long clock nets up to 30 ps slower than
  the estimate on their old wires, so the stage runs a second time
  (``respread``) on the extraction of the first, without the smaller
  drivers.
* **The last repair's floor.** The ``final`` stage keeps 0.17 ns of setup
  on the extraction (``final_setup_floor``). With the capture registers at
  their pins the worst paths at sign-off are those from ``exp_tready`` into
  the export queue in mbist, which the extraction reads 0.05 to 0.08 ns
  under sign-off, and which the tree's draws put at +0.155 to +0.211 ns at
  sign-off with the floor at 0.12 ns.

Tried and kept out of the route: the ``leaves`` stage (``flow/leaves.tcl``)
gives a core_clk cluster driver the smaller inverter where the slow slew
stays within the tree's 0.14 ns and its registers come at most 12 ps
later. All 1,985 drivers of size 2 as size 1 would put their registers 9 to
44 ps later (median 24 ps) and 190 over the slew target; within the limit
only 25 qualify. The ``spread`` stage judges the same swap against the
spread window instead of a fixed delay, and on the grade 1,031 drivers take
the smaller cell there.

The 2,048-flow part
-------------------

The 2,048-flow part (release 3.0) is the tree with ``FLOWS_2048``: each way
slice is two 512-word banks, so the table is 20 macros and the queue keeps
its two, 22 macros in all. It is a new part with its own outline, built as
the 118 MHz part (the constraints in ``constraints/``, no grade settings)
with the settings of ``flow/part_2k.tcl`` into ``build/part_2k`` (``make
part-2k-synth``, ``part-2k-place``, ``part-2k-route``, ``part-2k-views``;
``flow/part_2k.mk``). The floorplan and pins stages run scripts of their own
(``flow/part_2k_floorplan.tcl``, ``flow/part_2k_pins.tcl``). Every other
stage runs the tree's script through ``flow/part_2k_stage.tcl``, which puts
the macro check of 22 macros in place of the tree's and adds a setup repair
to detailed placement (Setup repair at placement below). The 1,024-flow
part's stage scripts and settings are untouched.

Outline of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first synthesis with ``FLOWS_2048`` gave 25,297 cells, 580,347 um2 by
their Liberty area and 580,510 um2 by their LEF outlines, which the
floorplan stage counts. With the 22 macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 20
     - 3,002,055
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 2
     - 301,300
   * - total
     -
     - 22
     - 3,303,348

At 54%, (3,303,348 + 580,510) / 0.54 = 7.192 mm2 of core, or 3,284.6 x
2,189.7 um at 3:2. In whole sites and rows that is 3,284.64 x 2,188.62 um
(6,843 sites, 579 rows), 7.189 mm2, for which the floorplan stage reports
54.0%. The die, with the 10.08 um margin, is 3,304.80 x 2,208.78 um from the
origin, 28.3% taller than release 1.0's.

The part's RTL is frozen with its first synthesis (README, RTL freeze), since
its first full pass asked for no RTL change, and the outline is fixed with
it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - frozen netlist
     - 25,297 cells, 580,347 um2 (Liberty area), 8,550 registers, 109 clock
       gates
   * - macros
     - 22, 3,303,348 um2
   * - core
     - 3,284.64 x 2,188.62 um, 7,188,829 um2, 54.0% starting utilization
   * - die
     - 3,304.80 x 2,208.78 um, 7,299,576 um2

The die area is the part's outline goal (``die_area_um2`` between
7,299,000 and 7,300,000 um2 in its sign-off configuration).

Macro columns of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank keeps the pairing of release 1.0: way 0 on top in R0, way 1 below
in MX, facing across a strip. The new constraint is the bank mux in front of
each capture register, which must join the same bit of both banks within the
read's 1.1 ns. Stacked in one column, a slice's two bank pairs stand two
macros apart, and since nothing crosses a macro north-south below Metal5, a
bit's two pins are joined around the macro ends: 550 to 1,330 um of wire.
Side by side at one height in two neighbouring columns, every bit's two pins
lie on one line 784.48 + 220.16 = 1,004.6 um apart, and the mux and capture
register stand near the middle.

So bank 0 of slices 0 to 3 stands in the west column and bank 1 beside it in
the middle column. Three columns of four, four and three pairs leave one
slice to stack, slice 4, at the foot of the east column. The queue pair
stands at the head of the east column under the export pins, and the rows
between them (528 um) stay free. The export chain runs from slice 0 down to
slice 3, across to slice 4 and up to the queue, each hop between neighbours.

.. list-table::
   :header-rows: 1

   * - Column (x of its west edge)
     - Pairs from south to north
     - Height (um)
     - Placed, rows snapped (um)
   * - west (580.32 um)
     - bank 0 of slices 3, 2, 1, 0
     - 40 + 2 x (2 x 191.34 + 90 + 40) + 2 x (2 x 191.34 + 120 + 40) = 2,150.7
     - 2,170.5
   * - middle (1,584.96 um)
     - bank 1 of slices 3, 2, 1, 0
     - 2,150.7
     - 2,170.5
   * - east (2,469.60 um)
     - slice 4 bank 0, bank 1; the queue from the north edge down
     - 40 + 2 x (2 x 191.34 + 100 + 40) + (2 x 219.77 + 80 + 40) = 1,644.9
     - 1,660.2

Four table pairs with their bands take 40 + 4 x (2 x 191.34 + 40) =
1,730.7 um, which leaves 457.9 um of the 2,188.62 um core for four strips,
less the row snapping of eight macros (19.8 um here). Release 1.0's 120 um
strips would need 2,210.7 um before snapping, so the strips average about
110 um. A strip is less crowded than in release 1.0, since each slice now
spreads over the strips of both its bank pairs: a 90 um strip (70 um of rows)
gives a slice 2 x 70 x 784 = 110,000 um2 of rows, against 78,000 um2 in its
one 120 um strip of release 1.0. The strips of slices 1 and 2, beside the
compare and update logic, carry its traffic as well as their own; with four
strips of 100 um a trial route of the placement overflowed 1,222 gcell edges
at their mouths on the spine, and with 120 um for slices 1 and 2 and 90 um
for slices 0 and 3, 288 (run record "2,048-flow part: placement").

Across the core: west band 570.24, west column 784.48, spine 220.16, middle
column 784.48, channel 100.16, east column 784.48 and an east band of
40.64 um, 3,284.64 um in all. The west band holds ingress, the statistics,
the register file and the ring node; the spine holds the slot scheduler, the
compare and update logic and the middle of every slice's logic; the channel
carries the east column's traffic and the export pins stand over it.

Compare and update of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The update takes no register on its control broadcast or write-back (design
review, D2), so the compare and update logic must stand where the farthest
strip closes in one cycle. A side-by-side slice centres on the spine: the
midpoints of its bits' two bank pins lie within 390 um of the spine's centre
line. The compare and update logic therefore stands in the spine at the
height of slices 1 and 2, which hold the middle of its inputs (the way
records of slices 0 to 2, the status of slices 2 to 4). The farthest strip
is slice 4's, in the east column. The placer puts slice 4's current and
update records between its strips and the spine (x 1,730 to 2,470 um), up
to 1.8 mm from the compare's select register (Manhattan), against about
1.3 mm for the farthest strip of release 1.0, and leaves its capture
registers in its bank 1 strip. The long wires are then the capture into the
current record, which has the whole compare cycle, and the write stages into
the macros, which have a cycle of their own.

.. list-table::
   :header-rows: 1

   * - Path, slow corner, ideal clocks
     - Placement estimates (ns)
     - Trial global route (ns)
   * - select into slice 4's current record (farthest strip)
     - +0.909
     - +0.796
   * - update into slice 4's write register (``update_record``)
     - +1.299
     - +1.260
   * - select into slice 1's current record (worst of the class)
     - +0.825
     - +0.307
   * - bank mux into the capture, worst slice
     - +0.424 (slice 1), +0.452 (slice 4)
     - +0.459 (slice 1), +0.471 (slice 4)
   * - MBIST compare, bank 1 flags from the macro pins, worst of 10 banks
     - +0.461 (slice 1)
     - +0.490 (slice 1)
   * - MBIST compare, fail flags from the expected value, worst of 22 macros
     - +1.491 (slice 4)
     - +1.013 (slice 4)

These figures are from the placed layout after its setup repair, by a
script of path classes and a trial global route, neither of them part of the
flow. At placement the bank mux into slice 1's capture sets the worst slack;
on the trial route the compare into slice 1's current record does, as in
release 1.0. No path needs the RTL changed. The stacked slice 4, whose
bank 0 reaches its capture registers around its bank 1 pair, keeps as much
as the side-by-side slices.

Pins of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``meta_*``, ``annot_*``, ``tracker_ready``, ``core_clk``,
       ``core_rst_n``
     - west
     - whole edge
   * - ``exp_t*``, ``exp_clk``, ``exp_rst_n``
     - north
     - over the channel west of the queue, 2,379.4 to 2,459.6 um
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - south
     - under the west band, 0 to 570.3 um
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_mode``
     - east
     - whole edge
   * - ``VDD``, ``VSS``
     - north and south
     - five taps a rail on each edge bus, TopMetal2

Layers are those of release 1.0.

Power grid of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is the grade's, generated over the larger core: TopMetal1 straps
of 6 um at 75.6 um (43 a rail across the core), TopMetal2 edge buses of
20 um outside and 19 um inside, 5 um apart, and five taps a rail on each fed
edge. It differs from release 1.0's only in the inner bus, 1 um narrower
(integration notes, Supply). A packet still enables one
bank of each way slice, so the macros' access current under the SYN flood
is that of release 1.0, and the cells are 11% more. We plan with 160 mA at
the SYN flood, release 1.0's 150 mA rounded up for that growth, and work the
estimates of Power grid again for the taller die:

.. list-table::
   :header-rows: 1

   * - Layer
     - Current
     - Drop (mV)
   * - TopMetal2 edge bus
     - 16 mA a tap, 8 mA each way over 328 um
     - 1.0
   * - TopMetal1 straps
     - 3.7 mA a strap, fed from both ends over 2,189 um
     - 3.5
   * - rail via stacks
     - 44 uA a stack at 22 mA/mm2
     - 1.0
   * - Metal1 rails
     - over 37.8 um each way
     - 0.1
   * - total
     -
     - 5.6

The strap drop grows with the square of the height, and the lower current
density takes part of it back. The total leaves a factor of 3.4 under the
19.2 mV (1.6%) of the SYN flood. In the self-test all 22 macros run the march
at once, about 7.3 mA a table macro, so the eight macros of the west or
middle column draw 58 mA over about ten TopMetal1 straps a rail: 5.6 mA a
strap and 5.4 mV at mid-height, 7.5 mV with the bus and stacks, under the
24 mV (2%) of that run. These are hand estimates; no drop was run on the
part.

Spare cells of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The banks are the macros of release 1.0, so its pitch holds: at most 212 um
along a table macro and 180 um along a queue macro, from 105.7 and 119.9 um
across to the nearest rows. The spare stage runs unchanged: groups start on
the 180 um grid and are added until every 10 um sample lies within 140 um of
one. On the routed layout 315 groups stand, and ``check_layout.py spares``
finds the farthest point of the core, macros included, 141.0 um from a group
at (1,660.1, 410.1) um, over the slice 3 bank 1 pair.

Setup repair at placement
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 repairs timing from the clock tree on. On this die synthesis
leaves some broadcast nets of a millimetre and more on cells of the smallest
drive (an ``a221oi_1`` into 0.114 pF with a 2.2 ns edge, chains of
``inv_1`` into 0.2 pF each). Before any repair the placed timing moved
between -0.23 and -1.24 ns over six trial placements that differed in spine
width, strip heights and density, and each of the three that were repaired
came to +0.40 to +0.46 ns. The part therefore repairs setup
after the tree's detailed placement, in func, shift, capture and mbist at
once, and legalizes again (``flow/part_2k_place_repair.tcl``). Every mode is
repaired because in mbist the export domain runs on ``core_clk``: the lockup
latch where chain 0 leaves the export domain in the north-east for the first
core flop in the south-west drives 3 mm in half a cycle (-2.2 ns before
repair). The repair can bury a scan data pin deep in the buffer tree of its
source's functional loads, and the floorplan check walks a chain through a
bounded number of single-output cells, so such a pin moves up its own branch
to the deepest net within six buffers that has its source's polarity (one
pin, under the self-test's expected value). The bound was six cells until
the first full pass, whose repair drives the end of chain 1 to its
``scan_out`` pin, 3 mm away, through six inverters and the port buffer;
the check now walks up to eight.

Clock balance of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every gate stands at the clock pin on the west edge, and the tree builder
balances the branches on its own estimate at the slow corner. Branches that
run far from there take their latency in wire: the self-test gate's, whose
448 registers and 315 spare flops span the core through nets of 300 to
1,960 um, and the capture, update and write gates, which the builder
delays with about 4 mm of wire (their clock pins' fast-to-slow latency
ratio 0.487, against a median of 0.438). The branches of the west band and
the 100 free registers at the root are delayed with chains of small
buffers. A wire keeps its delay from corner to corner while a cell is about
2.3 times faster at fast, so the buffered branches came first at fast
(0.947 ns) and the wired ones last (1.284 ns). The self-test trunk, routed
with the builder's double-spacing rule on Metal5 over the macros, also
extracted 65 to 75 ps later than its global-route estimate.

The balance step (``flow/part_2k_clock_balance.tcl``, added to the tree's
clock tree stage through ``stage_additions``) therefore takes the
double-spacing rule off the nets below the gates (the root keeps it), gives
the three wire-delayed gates their clock from the earliest gate's net beside
them, and then, timed on global routes at both corners, adds a buffer after
the gate of each early branch and on the leaf net of each early register
until every ``core_clk`` register is within 0.24 ns at slow and 0.17 ns at
fast of the latest (``clock_balance_window``), the latest keeping their
latency and no register passing them; a register whose launched paths keep
under 0.3 ns of setup is not delayed (``clock_balance_slack``). The stage's
repairs then run again. On the part's layout (flow of 8d84dfd, which
later flows leave as it was) the step added 1,218 buffers (58 after gates,
1,160 on leaf nets). The later mean arrival moves the port budgets, so the eco
stage keeps 0.2 ns of setup and 0.08 ns of hold on its extraction
(``eco_setup_floor``, ``eco_hold_floor``): before its repair, mbist read
-0.338 ns on ``exp_tready`` into ``exp_tdata``, which only that stage
times. On the routed layout the clock check gives 328 ps at slow and 188 ps
at fast (run record "The edge buses and the TopMetal2 rule TM2.bR"),
against 352 and 337 ps without the step on an earlier layout. Other
layouts of the same step read 249 ps at slow (5c06d02) and 253 ps (with
the queue's capture registers moved, run record "The grade's goals with
the 5 um edge buses"), and a balance to 210 and 160 ps on global routes
read 304 ps at slow routed, so routing, not the window, sets the figure.

After the part's eco stage the spread stages (``flow/spread.tcl``, The
grade's layout of the tree) run on its routed layout without the smaller
cluster drivers, since no repair follows them (``PART_2K_ROUTED_STAGE`` in
``flow/part_2k.mk``; the part's views and sign-off read the ``respread``
stage). From 328 and 188 ps they took the part to 233 and 162 ps on the
clock check, within its listed 249 and 208 ps: a ``sg13g2_buf_1`` ahead of
``u_core_reset.second`` (1.988 ns, 37 ps before the next register) and
ahead of twelve other early registers, cluster drivers or tree cells, and
nine tree cells a size smaller or larger (run record "The register spread
and the grade's power goal").

Results of the 2,048-flow part
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table below is the first pass, from ``make part-2k-views`` at commit
7ca96b0 (run record "2,048-flow part: placement"), slow corner with 5%
derate and the constraints' uncertainty, clocks ideal before the tree, on
the flow's own extraction with the platform's via cuts. Its whole sign-off
missed setup in mbist by 0.065 ns and hold at fast by 0.017 ns, which that
extraction read about 0.1 ns better. The part now extracts as sign-off
does (Parasitics in ``flow/part_2k.tcl``), and its record run passes
sign-off with +0.256 ns setup and +0.094 ns hold, a static drop of 0.272%
and a spare reach of 139.9 um (run record "2,048-flow part: first full
pass").

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed setup, worst / TNS (``make part-2k-mode-timing``)
     - func +0.424 / 0, shift +7.616 / 0, capture +7.616 / 0, mbist +0.424 / 0 ns
   * - placed hold at fast, ideal clocks
     - -0.293 ns in every mode, repaired after the tree
   * - placed utilization, cells
     - 57.2%, 809,618 um2 with scan and repair
   * - scan chains
     - eight of 1,068 to 1,069 flops, two lockup latches
   * - clock tree, ``core_clk`` registers at slow / fast
     - latency 2.289 to 2.573 / 1.038 to 1.233 ns, skew 284 / 195 ps
   * - global route after repair
     - 923 gcell edges over the adjusted capacity by 2,418 tracks, all with
       free tracks; setup +0.031 ns, hold +0.100 ns
   * - detailed route
     - 0 markers, 0 antenna violations, 0 wiring faults
   * - ECO stage, extracted, every mode at both corners
     - before: mbist -0.027 ns; six endpoints repaired, four nets routed
       again, 0 markers
   * - routed and extracted setup (``TIMING_STAGE=eco``)
     - func +0.409, shift +7.649, capture +7.649, mbist +0.151 ns
   * - routed hold at fast
     - +0.079 ns in every mode
   * - decap and filler
     - 192,449 decap and 23,340 filler cells, no run that holds a decap
   * - GDS with fill
     - Metal1 to TopMetal2 filled to 42.4 to 45.2%

The register skew target of release 1.0 (100 ps over all ``core_clk``
registers at fast, from the shortest scan link's hold) gives 217 ps at slow
by this tree's ratio of mean latencies (2.441 / 1.127 ns). The routed
layout misses both, as release 1.0 did (286 and 154 ps).

The floorplan check (``make part-2k-floorplan-check``) holds the part to
its own column plan in ``flow/part_2k.tcl`` and passes all 66 items:
outline, aspect, utilization (54.0% starting, 57.2% placed), every pair's
facing and strip, the three columns and both channels, halos, rows, pin
sides, taps, layers and the eight chains. ``signoff run
signoff/flow_tracker_2k.toml --early`` on the placed DEF gives SIGNOFF
PARTIAL: lock, sdc, constrained and exceptions pass, placement is not
applicable.

.. figure:: layout_2k_placed.png

   Detailed placement of the 2,048-flow part with the TopMetal2 edge buses
   and their taps. Made by ``make part-2k-picture``.

The drop figures of the part's power grid above are hand estimates; the
measured ones are in the run record. Not done on the 2,048-flow part: a
balancing of its clock tree of its own (its spread misses the derived
targets), a dynamic drop run, and the clock plan check with 22 macros.

Not done or not checked here
----------------------------

* The drop figures of Power grid are hand estimates for the first outline
  from the kit's sheet resistances. The static drop under the SYN flood is
  sign-off's (0.351% on 2.2, 2.2 record) and the self-test drop the own
  check's (0.668% ``VDD``, 0.707% ``VSS`` on 2.2); both are static runs at
  the typical corner, and no dynamic drop was run.
* Timing here uses the flow's extraction rules with the technology file's
  via resistance, one extraction scaled by sign-off's capacitance factor at
  each corner in the routed layout's repair. Sign-off extracts its own
  parasitics with maximum RC at the slow corner and minimum RC at the fast
  one; on the first 2.1 layout the two read hold within 0.025 ns of each
  other at every endpoint under 0.2 ns in func and shift (Release 2.1, Hold
  margin).
* The densities of Fill and GDS are the kit's density deck on the layouts
  named there, not on 2.2; on 2.2 sign-off's DRC of the filled GDS, density
  included, passed in the record run with the kit's extra rules and in the
  release run without them (run record "Release 2.2: the grade's recovery
  closed").
* Sign-off's DRC and LVS take the SRAM macros as black boxes.
