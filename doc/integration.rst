Flow tracker integration notes
==============================

The flow tracker is one hard block, ``flow_tracker``, in IHP SG13G2. It holds
ten 512x64 table macros, two 512x32 queue macros and 22,784 synthesized cells,
placed flat. The switch's parser and core connect on the west edge, the export
stream leaves on the north edge, the register ring runs along the south edge
and the test pins sit on the east edge. The supply enters at five taps a rail
on the north edge and five on the south edge. These notes give what the chip
needs to place, wire, clock, reset, test and supply the block. What is seen at
the ports and in the registers is given in the interface specification, and we
cite its sections here rather than repeat them.

Layout figures come from the routed layout of the run record "Closure" (the
118 MHz part). Its DEF, LEF and GDS are the ones described below. Release 1.1
is that layout with a metal-only ECO (Release 1.1 below): pins, blockages,
cells, the clock tree and every layer from Via3 up are those of release 1.0.
Release 2.0 is a 133 MHz grade of release 1.1 with a layout of its own and
the outline, pins and abstract of 1.1 (Release 2.0 below); releases 2.1 and
2.2 rework its clock and hold repair inside the same outline, pins and
abstract (below).

The 2,048-flow part
-------------------

The 2,048-flow part is a new block with the same name, ports and pin
edges, built from the same tree with ``FLOWS_2048``, and it is not a
drop-in for any release: its die is 3,304.80 x 2,208.78 um, and its pins
stand at positions of their own on the same edges (metadata and annotation
west, export north, ring south, test east). It holds 20 table banks and
the two queue macros, and it runs at the 118 MHz part's clocks and
constraints. Its supply enters, as for the other parts, at five taps a rail
on the north edge and five on the south edge. ``make part-2k-views`` builds
its GDS, LEF, Liberty, netlist, SPEF and mode constraints into
``build/part_2k/views``. Its figures so far come from its first full pass
(run record "2,048-flow part: first full pass"), whose record run passes
sign-off; the part is not yet released.

What changes for the chip:

* The switch's annotation decoder. The set takes bits 15:6 of
  ``annot_data`` and the way bit 5, and the closed flag has no room, so a
  close is seen only in the export stream's reason (interface
  specification, Parts).
* ``tracker_ready`` rises 2,051 ``core_clk`` edges after ``core_rst_n``
  rises, against 1,027 for the 1,024-flow part, and an aging round takes
  twice as long at the same ``SCAN_INTERVAL``.
* The ``ID`` register reads 0x464C5432, so that software can tell the
  parts apart. ``MBIST_STATUS_BANK1`` (0x0022) holds the self-test flags of
  the ten bank-1 macros.
* SYN-flood power is 103.01 mW (typical, the part's own macro access
  figures), and the static drop 0.272% on ``VDD`` and 0.254% on ``VSS``;
  the memory self-test, with all 22 macros in the march, draws 202.49 mW
  (typical) and drops 0.641% and 0.868% (own check).

Release 2.2: the grade's recovery closed
----------------------------------------

Release 2.2 is release 2.1's routed layout with its root gates' clock
points, its branch balance and its hold buffers reworked on the routed
database (run record "Release 2.2: the grade's recovery closed"): the same
function, clocks, constraints, time base, placement of every cell that 2.1
placed but the clock padding and the hold buffers, and the same macros and
grid. The chip swaps the instance of 2.1, 2.0 or 1.1 (with the write of 133
into ``TICK_CYCLES`` that 2.0 asks). What differs for the chip from 2.1:

* **Timing models.** ``make views`` writes new models at the three corners,
  each in a session of its own, with the 5% derate on every arc. The
  registers' mean clock arrival at slow is about 0.06 ns earlier than in
  2.1 (the trim of the branch means), which the port arcs carry.
  ``make views-check`` holds each model to the routed netlist at its corner
  within 20 ps per port (3.0, 3.6 and 4.4 ps at slow, typical and fast).
* **Power table.** 105.78 mW at the typical corner under the SYN flood
  (2.1: 106.01 mW), 3.47 mW in idle (2.1: 3.44 mW) and 123.19 mW in the
  self-test (2.1: 123.16 mW); the table below replaces 2.1's.
* **Drop.** 2.2's release run read its worst pins at 0.439% of the supply
  under the SYN flood at 1.25 times its power and 0.707% in the self-test
  (Supply gives the maps that are committed, which are drawn from a later
  layout).
* **Unchanged.** Outline, pins (held by sign-off's frozen check against the
  rebuilt 2.1 layout), the abstract's pins and blockages (``make
  grade-abstract-compare`` against 2.1's abstract), the supply taps, the
  test pins, the modes, the constraints by mode and the time base write.

.. list-table:: Power of the 2.2 routed netlist (``make power-table``, netlist sha256 a15e08a5b1210be4)
   :header-rows: 1

   * - Workload
     - Corner
     - Total mW
     - Standard cells mW
     - Clock network mW
     - Macros mW
   * - Idle
     - slow
     - 2.79
     - 1.10
     - 1.38
     - 0.32
   * - Idle
     - typical
     - 3.47
     - 1.35
     - 1.75
     - 0.36
   * - Idle
     - fast
     - 4.54
     - 1.89
     - 2.19
     - 0.46
   * - SYN flood, full-rate window
     - slow
     - 86.38
     - 12.21
     - 7.81
     - 66.36
   * - SYN flood, full-rate window
     - typical
     - 105.78
     - 14.75
     - 9.91
     - 81.12
   * - SYN flood, full-rate window
     - fast
     - 134.61
     - 18.35
     - 12.44
     - 103.81
   * - Self-test
     - slow
     - 100.89
     - 4.78
     - 5.08
     - 91.03
   * - Self-test
     - typical
     - 123.19
     - 5.98
     - 6.44
     - 110.77
   * - Self-test
     - fast
     - 158.41
     - 7.56
     - 8.08
     - 142.77

Release 2.1: power and area recovery of the grade
-------------------------------------------------

Release 2.1 is the 133 MHz grade with the function, clocks, constraints and
time base of release 2.0; its clock and hold repair are built anew inside
the block (run record "Release 2.1: power and area recovery"). The chip
swaps the instance of 2.0 (or of 1.1, with the write of 133 into
``TICK_CYCLES`` that 2.0 asks). What differs for the chip from 2.0:

* **Timing models.** ``make views`` writes new models at the three corners,
  with the 5% derate on every arc as before. The clock latency inside the
  block is longer (the registers' mean arrival at slow 2.445 ns against
  1.94 ns), which the port arcs carry: setup and hold windows of the
  register ports and clock-to-output times move with it. ``make views-check`` holds each model to the routed netlist at its corner
  within 20 ps per port, as for 2.0.
* **Power table.** The block takes 106.01 mW at the typical corner under
  the SYN flood (2.0: 105.76 mW), 3.44 mW in idle (2.0: 3.83 mW) and
  123.16 mW in the self-test (2.0: 123.92 mW); the table below
  replaces 2.0's.
* **Drop maps.** ``make ir-maps`` writes them anew into ``doc/`` from the
  2.1 layout and its sign-off run.
* **Unchanged.** Outline, pins (each pin shape of 1.0, line for line in the
  DEF, held by sign-off's frozen check against the rebuilt 2.0 layout), the
  abstract's pins and blockages (``make grade-abstract-compare`` against
  2.0's abstract), the supply taps, the test pins, the modes, the
  constraints by mode and the time base write.

.. list-table:: Power of the 2.1 routed netlist (``make power-table``)
   :header-rows: 1

   * - Workload
     - Corner
     - Total mW
     - Standard cells mW
     - Clock network mW
     - Macros mW
   * - Idle
     - slow
     - 2.78
     - 1.11
     - 1.34
     - 0.32
   * - Idle
     - typical
     - 3.44
     - 1.37
     - 1.71
     - 0.36
   * - Idle
     - fast
     - 4.51
     - 1.90
     - 2.14
     - 0.47
   * - SYN flood, full-rate window
     - slow
     - 86.56
     - 12.41
     - 7.80
     - 66.36
   * - SYN flood, full-rate window
     - typical
     - 106.01
     - 15.01
     - 9.89
     - 81.12
   * - SYN flood, full-rate window
     - fast
     - 134.89
     - 18.66
     - 12.41
     - 103.81
   * - Self-test
     - slow
     - 100.87
     - 4.80
     - 5.04
     - 91.03
   * - Self-test
     - typical
     - 123.16
     - 6.00
     - 6.39
     - 110.77
   * - Self-test
     - fast
     - 158.37
     - 7.58
     - 8.02
     - 142.77

Release 2.0: the 133 MHz grade
------------------------------

The grade runs ``core_clk`` at 133 MHz (7.5 ns) with the function of release
1.1, so the chip swaps the instance of 1.1 for it. What differs for the chip:

* **Clock.** ``core_clk`` at 7.5 ns, in func and in mbist, where the export
  side runs on it. ``exp_clk`` (10 ns), ``ring_clk`` (40 ns), the scan clock
  (40 ns), the uncertainties and the port budgets in ns are those of 1.1. The
  grade's constraints are in ``constraints/g133/``; beside the period, its
  func mode bounds the crossings from ``scan_in`` into the export and ring
  domains by the shift period, since the scan inputs move only in shift.
* **Time base.** ``TICK_CYCLES`` resets to 118. Software must write 133 after
  every core reset, before it enables tracking, or ``now`` runs 12.7% fast
  and flows age early: a 30 s ``IDLE_TIMEOUT`` after 26.6 s, a 1 s
  ``MIN_EVICT_AGE`` after 0.89 s (interface specification, Aging). With 133,
  ``now`` runs 0.25% fast. The drop-in holds only with this write.
* **Timing models.** ``make views`` writes the grade's views into
  ``build/views``, with the 5% derate on every arc as for 1.1. The macros'
  clocks arrive 0.27 to 0.60 ns before the registers that capture their
  reads (floorplan notes, Clock plan), which is inside the block and shows in
  no port arc.
* **Power and drop.** Under the SYN flood the block takes 105.8 mW at the
  typical corner (1.1: 94.1 mW), and 123.9 mW in the self-test. The
  table is below; the drop maps of the grade are written by ``make ir-maps``
  into ``doc/`` (Supply gives the committed maps).
* **Unchanged.** Outline, pins (each pin shape of 1.0, line for line in the
  DEF), the abstract's pins and blockages (``make grade-abstract-compare``),
  the supply taps, the test pins and the modes.

.. list-table:: Power of the grade's routed netlist (``make power-table``)
   :header-rows: 1

   * - Workload
     - Corner
     - Total mW
     - Standard cells mW
     - Clock network mW
     - Macros mW
   * - Idle
     - slow
     - 3.08
     - 1.09
     - 1.67
     - 0.32
   * - Idle
     - typical
     - 3.83
     - 1.34
     - 2.12
     - 0.36
   * - Idle
     - fast
     - 4.97
     - 1.86
     - 2.65
     - 0.47
   * - SYN flood, full-rate window
     - slow
     - 86.36
     - 12.59
     - 7.41
     - 66.36
   * - SYN flood, full-rate window
     - typical
     - 105.76
     - 15.24
     - 9.40
     - 81.12
   * - SYN flood, full-rate window
     - fast
     - 134.56
     - 18.96
     - 11.79
     - 103.82
   * - Self-test
     - slow
     - 101.48
     - 4.78
     - 5.67
     - 91.03
   * - Self-test
     - typical
     - 123.92
     - 5.96
     - 7.19
     - 110.77
   * - Self-test
     - fast
     - 159.30
     - 7.53
     - 8.99
     - 142.77

The standard cells' figure is the layout tool's power session, which the
power table and the self-test drop check use. Sign-off's own power analysis
reads the flops higher: on release 1.1 it gave 18.6 mW of standard cells
under the SYN flood against this table's 13.3 mW, on the same activity. The
scan flops' Liberty has, on each input pin, a default internal-power group
beside the state-dependent ones, a copy of one of their rows. Sign-off's
analysis adds the default group at full weight, so a flop's clock edge is
counted about twice; the layout tool's session weights it by the share of
time that no state-dependent group holds. Held to a Liberty copy without the
default groups, the two analyses agree on the flops within 0.11 mW. The
table's figure is the one to plan with; sign-off's static drop at the SYN
flood rests on its own, higher figure, which makes that drop a bound from
above.

Outline and pins
----------------

The die is 2,570.40 x 1,721.16 um (4,424,070 um2) and starts at the origin
(``DIEAREA ( 0 0 ) ( 2570400 1721160 )`` in the DEF). The LEF outline and the
GDS share that frame, and coordinates below are in um from its lower left
corner. The core of 2,550.24 x 1,701.00 um runs from (10.08, 11.34) to
(2,560.32, 1,712.34). Rows start on a multiple of the row height, so the
margin is 10.08 um on the west and east edges, 11.34 um on the south edge and
8.82 um on the north edge.

Signal pins lie on the die edge, Metal3 pins of 0.72 x 0.20 um on the west and
east edges and Metal2 pins of 0.20 x 0.72 um on the north and south edges.
Positions are pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - west
     - Metal3
     - ``meta_data[199:0]``
     - y 20.58 to 1,700.58
   * - west
     - Metal3
     - ``annot_data[15:0]``
     - y 554.82 to 609.42
   * - west
     - Metal3
     - ``annot_valid``, ``annot_ready``, ``meta_valid``, ``meta_ready``
     - y 627.90, 628.74, 629.58, 631.26
   * - west
     - Metal3
     - ``tracker_ready``, ``core_clk``, ``core_rst_n``
     - y 728.70, 889.98, 1,351.98
   * - north
     - Metal2
     - ``exp_clk``
     - x 1,665.12
   * - north
     - Metal2
     - ``exp_tvalid``, ``exp_tready``, ``exp_tlast``, ``exp_rst_n``
     - x 1,680.48, 1,681.44, 1,682.40, 1,687.20
   * - north
     - Metal2
     - ``exp_tdata[63:0]``
     - x 1,683.36 to 1,744.80
   * - south
     - Metal2
     - ``ring_in_data[7:0]``, ``ring_in_valid``
     - x 492.00 to 504.48
   * - south
     - Metal2
     - ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_rst_n``
     - x 509.28 to 530.40
   * - south
     - Metal2
     - ``ring_clk``
     - x 567.84
   * - east
     - Metal3
     - ``scan_en``, ``scan_in[5:0]``
     - y 20.58, then 21.42 to 25.62
   * - east
     - Metal3
     - ``scan_in[7:6]``
     - y 1,700.58 and 1,699.74
   * - east
     - Metal3
     - ``mbist_mode``, ``test_mode``
     - y 698.46, 817.74
   * - east
     - Metal3
     - ``scan_out[7:0]``
     - y 1,398.18 to 1,405.74
   * - north and south
     - TopMetal2
     - ``VDD``, ``VSS``
     - five taps a rail on each edge (Supply)

The stretches are fixed by the pin script. North pins stay over the 100 um
channel between the macro columns, south pins under the west band (x below
860 um), and no pin comes within 20 um of a corner. Within a stretch the pin
placer orders the pins by wire length, so a rebuilt layout can move a pin
inside its stretch. The positions above are read from the DEF of the layout of
the run record "Closure".

Clocks
------

The three clocks are asynchronous to each other. Each enters on its own pin,
and the block builds its own trees from there. The repository does not fix
where the chip generates them. The block needs the rates and uncertainties
below at its pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Rate
     - Setup / hold uncertainty
     - Mean latency to registers, slow / fast (ns)
   * - ``core_clk``
     - west, y 889.98
     - 118 MHz (8.474 ns)
     - 250 / 50 ps
     - 1.786 / 0.787 (macros 1.693 / 0.735)
   * - ``exp_clk``
     - north, x 1,665.12
     - 100 MHz (10 ns)
     - 300 / 50 ps
     - 0.984 / 0.415 (macros 0.838 / 0.350)
   * - ``ring_clk``
     - south, x 567.84
     - 25 MHz (40 ns)
     - 1 ns / 50 ps
     - 0.896 / 0.378

Each latency is the mean over the clock's registers (or macro clock pins) of
their early and late arrival, on the extracted routed layout. They come from
the clock tree check of the layout of the run record "Closure".

The tree is built on wire estimates that the layout tool takes from the
platform's extraction rules, so that the tree builder balances the wires as
extraction will see them. The clock nets route on the default rule, because a
rule of double width and spacing made the skew worse. The ``core_clk``
registers spread over 286 ps at the slow corner and 154 ps at the fast corner,
which misses the floorplan's targets of 230 and 100 ps (run record "Clock
skew"). The spread lies inside the block, and its timing and its timing
models include it.

Two root muxes and the clock gates shape the trees:

* The export domain's root mux passes ``core_clk`` when ``test_mode`` or
  ``mbist_mode`` is high, else ``exp_clk``.
* The ring domain's root mux passes ``core_clk`` when ``test_mode`` is high,
  else ``ring_clk``.
* All 108 clock gates (``sg13g2_slgcp_1``) are placed beside the source of
  their clock, the ``core_clk`` pin or their domain's root mux. They include
  the self-test gate and one gate for each table pipeline stage. Every gate's
  test enable is ``test_mode``, so scan opens them all.

The muxes switch only while the clocks are stopped or the domains are in
reset, which is why ``test_mode`` and ``mbist_mode`` are static pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core domain
     - Export domain
     - Ring domain
   * - func
     - ``core_clk``, 118 MHz
     - ``exp_clk``, 100 MHz
     - ``ring_clk``, 25 MHz
   * - shift
     - ``core_clk``, 25 MHz
     - ``core_clk``, 25 MHz
     - ``core_clk``, 25 MHz
   * - capture
     - ``core_clk``, 25 MHz
     - ``core_clk``, 25 MHz
     - ``core_clk``, 25 MHz
   * - mbist
     - ``core_clk``, 118 MHz
     - ``core_clk``, 118 MHz (``exp_clk`` unused)
     - ``ring_clk``, 25 MHz

In scan shift and capture the tester drives ``core_clk`` at 25 MHz with 1 ns
of setup uncertainty, and every register runs on it. In MBIST mode the
self-test controller and both ports of the queue macros run on ``core_clk`` at
the functional rate, and the ring keeps working on ``ring_clk``.

Resets
------

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a synchronizer inside the block, so the
chip needs no synchronizer of its own. The interface specification gives the
timing (Clocks and resets) and what each reset alone does (Resets of one
domain). It asks for no order between the three releases. In short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low for at least
     - What the switch sees at the ports
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - ``meta_ready`` and ``tracker_ready`` low during the reset and during
       the init sweep that follows it (1,024 core cycles). Packets taken and
       not yet annotated are lost. Ring requests get the error status.
   * - ``exp_rst_n``
     - 2 ``exp_clk`` cycles
     - ``exp_tvalid`` low. Records offered meanwhile are dropped and counted in
       ``EXPORT_DROPS``. The stream restarts with a whole record.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - ``ring_in_valid`` ignored. The frame in progress and any unsent
       response are dropped.

A domain's logic leaves reset on the second rising edge of its clock after its
reset pin rises, and its first transfer is sampled on the third. The ring has
no handshake, so the ring master must not start a frame before the cycle that
ends with the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A
switch that pairs annotations with frames by order discards its expectations
when ``tracker_ready`` falls (interface specification, Annotation word).

In scan test the tester holds all three reset pins high. ``test_mode`` then
holds the synchronizer outputs inactive.

Supply
------

The grid uses these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width / pitch (um)
   * - Metal1
     - rails along the row edges
     - 0.44 / 3.78
   * - Metal5
     - horizontal straps over the macros only, to their Metal4 supply pins
     - 2.0 / 30.24
   * - TopMetal1
     - vertical straps over the whole core
     - 6.0 / 75.6
   * - TopMetal2
     - horizontal straps between the edge buses
     - 4.0 / 151.2
   * - TopMetal2
     - one edge bus a rail on the north and on the south edge, 5.0 apart
     - 20.0 outer, 19.0 inner

On each fed edge the two rails' buses run side by side, 5 um apart, as the
kit's recommended rule TM2.bR asks of TopMetal2 beside lines wider than 5 um.
The outer bus lies nearer the die edge, and the inner bus behind it, 1 um
narrower on its outer side than in releases 2.2 to 1.0, so that its far side
and the pins stay where they were:

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Bus
     - y (um)
     - x (um)
   * - ``VDD``
     - south
     - outer, in six pieces
     - 16.68 to 36.68
     - 37.16 to 2,537.96
   * - ``VSS``
     - south
     - inner
     - 41.68 to 60.68
     - 49.16 to 2,549.96
   * - ``VSS``
     - north
     - outer, in six pieces
     - 1,689.68 to 1,709.68
     - 49.16 to 2,549.96
   * - ``VDD``
     - north
     - inner
     - 1,665.68 to 1,684.68
     - 37.16 to 2,537.96

Each tap is a TopMetal2 finger 20 um wide that runs from its bus to the die
edge. The outer bus is cut where the inner rail's taps pass through it, with
5 um of clearance on each side. Along each edge the taps alternate between the
rails, and each sits midway between two TopMetal1 strap pairs. Neighbouring
taps lie three or four strap pitches apart (226.8 or 302.4 um). The taps are
the ``VDD`` and ``VSS`` block pins. Each pin runs from the die edge to the far
side of the bus that its tap feeds:

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - x (um)
     - Pin, y (um)
     - Layer
     - Feeds
   * - ``VDD``
     - south
     - 142.48 to 162.48
     - 0 to 36.68
     - TopMetal2
     - south outer bus
   * - ``VSS``
     - south
     - 369.28 to 389.28
     - 0 to 60.68
     - TopMetal2
     - south inner bus
   * - ``VDD``
     - south
     - 671.68 to 691.68
     - 0 to 36.68
     - TopMetal2
     - south outer bus
   * - ``VSS``
     - south
     - 898.48 to 918.48
     - 0 to 60.68
     - TopMetal2
     - south inner bus
   * - ``VDD``
     - south
     - 1,125.28 to 1,145.28
     - 0 to 36.68
     - TopMetal2
     - south outer bus
   * - ``VSS``
     - south
     - 1,427.68 to 1,447.68
     - 0 to 60.68
     - TopMetal2
     - south inner bus
   * - ``VDD``
     - south
     - 1,654.48 to 1,674.48
     - 0 to 36.68
     - TopMetal2
     - south outer bus
   * - ``VSS``
     - south
     - 1,881.28 to 1,901.28
     - 0 to 60.68
     - TopMetal2
     - south inner bus
   * - ``VDD``
     - south
     - 2,183.68 to 2,203.68
     - 0 to 36.68
     - TopMetal2
     - south outer bus
   * - ``VSS``
     - south
     - 2,410.48 to 2,430.48
     - 0 to 60.68
     - TopMetal2
     - south inner bus
   * - ``VSS``
     - north
     - 142.48 to 162.48
     - 1,689.68 to 1,721.16
     - TopMetal2
     - north outer bus
   * - ``VDD``
     - north
     - 444.88 to 464.88
     - 1,665.68 to 1,721.16
     - TopMetal2
     - north inner bus
   * - ``VSS``
     - north
     - 671.68 to 691.68
     - 1,689.68 to 1,721.16
     - TopMetal2
     - north outer bus
   * - ``VDD``
     - north
     - 898.48 to 918.48
     - 1,665.68 to 1,721.16
     - TopMetal2
     - north inner bus
   * - ``VSS``
     - north
     - 1,200.88 to 1,220.88
     - 1,689.68 to 1,721.16
     - TopMetal2
     - north outer bus
   * - ``VDD``
     - north
     - 1,427.68 to 1,447.68
     - 1,665.68 to 1,721.16
     - TopMetal2
     - north inner bus
   * - ``VSS``
     - north
     - 1,654.48 to 1,674.48
     - 1,689.68 to 1,721.16
     - TopMetal2
     - north outer bus
   * - ``VDD``
     - north
     - 1,881.28 to 1,901.28
     - 1,665.68 to 1,721.16
     - TopMetal2
     - north inner bus
   * - ``VSS``
     - north
     - 2,183.68 to 2,203.68
     - 1,689.68 to 1,721.16
     - TopMetal2
     - north outer bus
   * - ``VDD``
     - north
     - 2,410.48 to 2,430.48
     - 1,665.68 to 1,721.16
     - TopMetal2
     - north inner bus

The chip's core ring joins the taps on TopMetal2 at the die edge, each rail at
all ten of its taps. A ring wire that meets the edge across a tap's x range
lands on the pin there, and the abstract keeps the pin open to the die edge
(Routing over the block).

The block's own drop is the static drop from its taps to its worst cell. The
specification allows 2% of the supply a rail (24 mV at 1.2 V) at 1.25 times
the SYN-flood power. Static drop scales with current, so sign-off holds the
drop at the SYN-flood power to 1.6%. The self-test's drop is held to the same
2%. The figures are those of release 2.2, from its release run at commit
3544762 (sign-off's drop and the own self-test check);
release 2.0 gave 0.500% and 0.759% (run record "Release 2.0: the 133 MHz
grade"), and releases 1.0 and 1.1 gave 0.398% under the SYN flood at 99.3 mW
and 0.581% in the self-test at 109.1 mW (run record "Closure"). Sign-off
gives the SYN flood's worst drop (4.21 mV, on ``VDD``); the ``VSS`` figure is
that of the drop map at 1.25 times the power, scaled back.

.. list-table::
   :header-rows: 1

   * - Activity
     - Power
     - Current a rail
     - Drop, ``VDD``
     - Drop, ``VSS``
     - Limit
   * - SYN flood (bench ``synflood``, full-rate window)
     - 111.55 mW (sign-off, typical)
     - 93.0 mA
     - 4.21 mV, 0.351%
     - 3.95 mV, 0.329%
     - 1.6%
   * - March C- on all 12 macros (4,096 core cycles)
     - 123.19 mW (typical)
     - 102.7 mA
     - 8.01 mV, 0.668%
     - 8.48 mV, 0.707%
     - 2%

The drop maps (``make ir-maps``) draw both workloads with the taps. Those
committed in ``doc/`` are drawn from the grade's layout of the tree, which
is signed off but not released, and its record run (run record "The
register spread and the grade's power goal", at 111.40 mW); release 2.2's
release run gave 0.439%, 0.411%, 0.668% and 0.707% for the four. The worst
pin of each committed map:

.. list-table::
   :header-rows: 1

   * - Map
     - Worst drop
     - At (um)
     - Limit
   * - SYN flood at 1.25 times its power, ``VDD``
     - 6.188 mV, 0.516%
     - (855.8, 498.5)
     - 2%
   * - SYN flood at 1.25 times its power, ``VSS``
     - 4.315 mV, 0.360%
     - (1328.3, 896.1)
     - 2%
   * - self-test, ``VDD``
     - 7.382 mV, 0.615%
     - (1355.5, 847.2)
     - 2%
   * - self-test, ``VSS``
     - 9.744 mV, 0.812%
     - (16.1, 933.3)
     - 2%

.. image:: ir_synflood_vss.png
   :width: 480

.. image:: ir_selftest_vss.png
   :width: 480

The current is the power over 1.2 V, shared by ten taps a rail. Both drop
runs feed each rail at its ten taps as ideal sources at 1.2 V, so no drop
outside the block is in them.

The chip's core ring, pads and package add their own drop to the block's.
The block takes 2% of the chip's supply-drop budget, so the chip must hold the
drop from its supply to the taps to the rest of its budget, at the self-test
current as well as at the SYN-flood current.

Power and drop
--------------

``make power-table`` gives the power of the routed netlist in three
workloads: idle (link up, no packets, aging scan running), the SYN flood over
its full-rate window and the memory self-test. Each runs at the slow, typical
and fast corners, and every macro takes the energy of its counted accesses in
the window. The figures, in mW, are those of the run record "Closure"
(netlist sha256 0c02d953), over these windows of core cycles at 8.474 ns:

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench
     - Window
   * - Idle
     - ``tests/power/power_tb.sv``, ``+workload=idle``
     - 40,227.4 to 74,936.9 ns, 4,096 cycles
   * - SYN flood
     - the testbench's ``synflood`` run
     - 18,300.9 to 51,637.6 ns, 3,934 cycles
   * - Self-test
     - ``tests/power/power_tb.sv``, ``+workload=mbist``
     - 13,254.6 to 47,964.1 ns, 4,096 cycles

Clock gates and the clock buffers are the clock network; decap and filler leakage counts with the standard cells. The SRAM
Liberty has all three corners, so no figure rests on a typical-only model,
but the activity comes from a simulation without delays, so glitch power is
left out, and one extraction serves all three corners.

.. list-table::
   :header-rows: 1

   * - Workload
     - Corner
     - Total
     - Standard cells
     - Clock network
     - Macros
     - Leakage
     - Run
   * - Idle
     - slow
     - 2.65
     - 0.94
     - 1.42
     - 0.29
     - 0.095
     - Closure
   * - Idle
     - typical
     - 3.30
     - 1.16
     - 1.82
     - 0.32
     - 0.102
     - Closure
   * - Idle
     - fast
     - 4.33
     - 1.65
     - 2.27
     - 0.41
     - 0.357
     - Closure
   * - SYN flood
     - slow
     - 76.88
     - 11.00
     - 6.46
     - 59.41
     - 0.094
     - Closure
   * - SYN flood
     - typical
     - 94.14
     - 13.32
     - 8.20
     - 72.62
     - 0.102
     - Closure
   * - SYN flood
     - fast
     - 119.83
     - 16.61
     - 10.28
     - 92.94
     - 0.357
     - Closure
   * - Self-test
     - slow
     - 89.31
     - 4.19
     - 4.54
     - 80.58
     - 0.093
     - Closure
   * - Self-test
     - typical
     - 109.06
     - 5.24
     - 5.76
     - 98.05
     - 0.102
     - Closure
   * - Self-test
     - fast
     - 140.25
     - 6.65
     - 7.22
     - 126.38
     - 0.357
     - Closure

The drop of each rail comes from sign-off's static drop run at the SYN-flood
power and from the self-test drop check, both on the routed layout of the run
record "Closure" (Supply). Sign-off's own SYN-flood figure, 99.3 mW at the
typical corner, is 5.2 mW above the table's 94.1 mW. The macros agree
(72.6 mW) and so does the clock network (8.1 against 8.2 mW); the standard
cells differ, 18.6 mW in sign-off's analysis against 13.3 mW in the layout
tool's power session on the same window and parasitics, most of it in the
flops.

Routing over the block
----------------------

Inside the block, signals route on Metal1 to Metal5 and nothing routes above
Metal5 (TopMetal1 and TopMetal2 hold no signal wire). The grid uses Metal1,
Metal5 over the macros, TopMetal1 and TopMetal2.

The GDS adds metal fill on every layer, Metal1 to Metal4 outside the macros
and Metal5, TopMetal1 and TopMetal2 over the whole die, which the routed
database does not hold. The abstract (LEF) therefore closes every routing
layer, Metal1 to TopMetal2, over the whole die. Round each pin it leaves a
notch, the pin grown by the minimum spacing of its layer and open to the die
edge, so that a chip wire can reach the pin from outside the block.

The chip must route nothing over the block, on any layer. Chip signals reach
the block only at its pins on the die edge, and the supply only at its taps
(Supply).

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - capture
     - mbist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - 0
     - 0
   * - ``mbist_mode``
     - 0
     - 0
     - 0
     - 1
   * - ``scan_in[7:0]``
     - ignored
     - chain inputs
     - ignored
     - ignored
   * - ``scan_out[7:0]``
     - not for use
     - chain outputs
     - not read
     - not for use

In functional operation the chip must hold ``test_mode``, ``scan_en`` and
``mbist_mode`` at 0. The functional constraints hold all three at 0, and the
equivalence check compares with ``scan_en`` and ``test_mode`` at 0.
``test_mode`` and ``mbist_mode`` may change only while the clocks are stopped
or the domains (for ``mbist_mode``, the core and export domains) are in reset
(interface specification, Test pins and Memory self-test). ``scan_en`` is timed on
``core_clk`` in capture, where it falls after the last shift edge and rises
after the capture edge, with the scan inputs' budget of 18 ns; shift holds it at
1 and the functional and self-test modes at 0.

Each ``scan_out[k]`` is driven through a buffer from the last flop of chain k,
so it toggles in functional operation. The chip must not use it as a
functional signal. ``scan_in`` is ignored while ``scan_en`` is low, but the
functional constraints still give it the metadata input budget.

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,013 flops and
seven of 1,012 (layout of the run record "Closure"). A lockup latch sits where a chain
passes from one domain's branch of the tree to another's, two in the routed
netlist. In shift and capture the scan ports have 18 ns of input and output
budget against the 25 MHz ``core_clk``. The spare flops are not in the
chains.

Memory self-test
----------------

MBIST runs March C- on all 12 macros in parallel at ``core_clk``, both ports
of the queue macros included, and the ring reads the result. The registers
and their bits are in the interface specification (Registers, Memory
self-test). The procedure:

#. Hold ``core_rst_n`` and ``exp_rst_n`` low (or stop the clocks), set
   ``mbist_mode`` high, and release the resets. ``core_clk`` runs at 118 MHz
   and ``ring_clk`` at 25 MHz. ``meta_ready`` and ``tracker_ready`` stay low,
   and no init sweep runs. ``STATUS`` (0x0008) reads 0x4 while the export
   domain is out of reset.
#. Write 1 to ``MBIST_CONTROL.START`` (0x0020, bit 0) over the ring. Outside
   MBIST mode the write gets the error status and nothing starts. A START
   while a test runs is ignored.
#. Read ``MBIST_STATUS`` (0x0021) until bit 0 (done) is set. Bit 1 shows the
   test running before that.
#. A pass reads 0x5 (done and pass). A failure leaves bit 2 (pass) clear and
   sets the fail flag of each failing macro in bits 27:16. Bit 16 + n flags
   macro n, where slice k way w is n = 2k + w, and the queue macros are 10
   (low word) and 11 (high word).
#. To leave, hold ``core_rst_n`` and ``exp_rst_n`` low, set ``mbist_mode``
   low, and release the resets. The init sweep then clears the table, and
   ``tracker_ready`` rises when it ends.

The self-test's power and drop are given under Supply and Power and drop.

Spare cells
-----------

The block carries 176 spare groups (layout of the run record "Closure"). Every
point of the core lies within 150 um of the centre of a complete group. The
farthest point of the core, at (2,560.1, 975.1) um on the east core edge, lies
145.3 um from a group centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
   * - ``spare_N_inv_0``, ``spare_N_inv_1``
     - ``sg13g2_inv_1``
   * - ``spare_N_nand2_0``, ``spare_N_nand2_1``
     - ``sg13g2_nand2_1``
   * - ``spare_N_nor2_0``, ``spare_N_nor2_1``
     - ``sg13g2_nor2_1``
   * - ``spare_N_mux2``
     - ``sg13g2_mux2_1``
   * - ``spare_N_scan_flop``
     - ``sg13g2_sdfrbpq_1``
   * - ``spare_N_tie_0``
     - ``sg13g2_tiehi``, the flop's ``RESET_B``
   * - ``spare_N_tie_1`` to ``spare_N_tie_3``
     - ``sg13g2_tielo``, every other input, at most 8 loads each

The tie nets are ``spare_N_tied_0`` to ``spare_N_tied_3``. Every cell but the
flop is ``dont_touch``, which keeps timing repair off them. The flop is left
free because a ``dont_touch`` flop stops the tree builder. It takes its clock
from the branch of the self-test clock gate, which is closed in functional
operation, so it costs no clock power in idle.

A metal-only ECO uses a group by moving the pins of a spare cell off its tie
net and onto the nets of the patch, with new wires and vias only. A patch
that uses the flop also moves its clock pin to the branch it needs. The
layout's own ECO stage, which ends the 1.0 flow, is not metal-only: it
repairs timing on the routed database by adding, resizing and moving cells.
The metal-only ECO of release 1.1 (``eco/eco.mk``) edits nets only, routes
the changed nets on Metal2 and Metal3 with every other wire held, and fills
again only the layers whose wiring changed. It uses the multiplexer of group
47, so 175 groups remain complete, and group 47 keeps its other seven cells.

Release 1.1
-----------

Release 1.1 changes one rule at the ports. A SYN with ACK that hits a closed
record no longer restarts the flow (interface specification, Packet
processing). Its annotation has the flow index, the direction and the closed
flag, where release 1.0 gave the new flag. Nothing is written, so
``INSERTS`` and the port's new-flow count do not rise and the record is not
exported a second time. A SYN without ACK still restarts a closed record, and
a miss with SYN and ACK is still inserted. Nothing else changes at the ports,
in the registers or in the timing budgets.

The layout of 1.1 is the 1.0 layout with one spare multiplexer
(``spare_47_mux2``) joined to the ACK bit and to the key compare's write
logic, and four nets rerouted. The masks that change are Metal1, Via1,
Metal2, Via2 and Metal3, with the metal fill of Metal2 and Metal3 (run
record "Release 1.1: metal-only ECO", which lists the area of each). The base
layers, Via3, Metal4, Metal5, TopMetal1, TopMetal2 and their vias and fill are
those of 1.0. The abstract of 1.1 has the pins and blockages of 1.0
(``make eco-views-check``), and the views of 1.1 are built into
``build/eco1/views`` by ``make eco-views``.

Constraints and hand-off views
------------------------------

Each mode has its own constraints file, and every one reads the port file
``constraints/flow_tracker_ports.sdc`` (drivers ``sg13g2_buf_2``, loads
20 fF, 5% derates, port budgets).

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
   * - func
     - ``constraints/flow_tracker_func.sdc``
     - all three at their rates, crossings bounded to one core period
   * - shift
     - ``constraints/flow_tracker_shift.sdc``
     - ``core_clk`` at 40 ns
   * - capture
     - ``constraints/flow_tracker_capture.sdc``
     - ``core_clk`` at 40 ns, paths between domains timed
   * - mbist
     - ``constraints/flow_tracker_mbist.sdc``
     - ``core_clk`` at 8.474 ns for the core and export domains,
       ``ring_clk`` at 40 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in func
     - Input / output delay (ns)
   * - ``meta_*``, ``annot_*``, ``tracker_ready``
     - ``core_clk``
     - 4.2 / 3.8
   * - ``exp_t*``
     - ``exp_clk``
     - 4.5 / 4.5
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 / 18
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 4.2 / 3.8

The budgets count from the mean clock arrival at the port registers (design
plan, Timing budgets). In the written constraints each domain's delays name a
register clock pin as their reference.

``make views`` writes the hand-off views into ``build/views``, and runs
synthesis and the layout first where they are out of date. ``make signoff``
builds them as well.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``flow_tracker.gds``
     - the routed layout with every cell and macro from the kit's GDS, and
       metal fill on datatype 22
   * - LEF
     - ``flow_tracker.lef``
     - abstract of the routed database, with pins and antenna data, and every
       routing layer closed over the die less a notch round each pin
   * - Liberty
     - ``flow_tracker_slow.lib``, ``flow_tracker_typical.lib``,
       ``flow_tracker_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V (cells -40 C,
       macros -55 C), from the functional constraints and the routed
       parasitics
   * - netlist
     - ``flow_tracker.v``
     - the routed netlist after the ECO stage
   * - SPEF
     - ``flow_tracker.spef``
     - the flow's extraction of the routed layout, one file for all corners
   * - SDC
     - ``flow_tracker_func.sdc``, ``flow_tracker_shift.sdc``,
       ``flow_tracker_capture.sdc``, ``flow_tracker_mbist.sdc``
     - each mode's constraints as the routed layout resolves them, with
       propagated clocks, for use with the netlist and SPEF

The Liberty models describe the functional mode only, with the clock latency
inside their arcs. Every arc carries the block's 5% derate (0.95 early, 1.05
late): the setup and hold arcs are written from the derated timing, and the
clock-to-output and clock tree arcs, which the model writer leaves without
derate, are scaled by those factors after writing. Chip timing must therefore
apply no derate to the block's instance. Where the chip sets a design-wide
derate, the instance gets its own factor of 1.0, early and late
(``set_timing_derate -late -cell_delay 1.0`` on the instance, and the same
with ``-early``). Read in this way, each corner's model gives every port the
slack of the derated routed netlist within 3.6 ps at slow, 2.2 ps at typical
and 2.6 ps at fast (``make views views-check`` with ``ROUTED_DIR`` set to a
copy of the release 1.0 routed database). The test modes are timed with their
constraints on the netlist and SPEF.

The mode SDC files name internal registers, since each domain's port delays
take a register clock pin as their reference. They serve with the netlist and
SPEF, and do not apply to the Liberty model of the block.

Open points
-----------

* LVS and DRC take the SRAM macros as black boxes, as the kit gives them.
* The ``core_clk`` registers spread 286 ps at the slow corner and 154 ps at
  the fast corner, above the 230 and 100 ps that the floorplan notes derive
  as targets (Clocks). The block's own timing passes in every mode.
