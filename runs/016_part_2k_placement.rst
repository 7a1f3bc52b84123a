2,048-flow part: placement
==========================

The first synthesis of the tree with ``FLOWS_2048`` (25,297 cells, 580,510
um2 by LEF outline, 22 macros) was taken through the part's floorplan and the
tree's stages to detailed placement, and then on to the GDS with fill
(``make part-2k-views``). The floorplan notes (The 2,048-flow part) derive
the outline, columns and strips; this record keeps the trials that set them
and what they left.

Trials at placement
-------------------

Each trial placed the same netlist in a folder of its own. We read the
worst paths by class, a trial global route of the detailed placement with
the flow's layer adjustments (not part of the flow), its congestion map, and
a map of the registers by unit. Placed slack is the tree's detailed
placement before any timing repair, func at slow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed slack (ns)
     - Trial route: edges over capacity
     - After a setup repair (ns)
     - Outcome
   * - spine 220 um, west band 570 um, strips of 100 um, density 0.5
     - -0.226
     - 1,222 by 2,842 tracks
     - +0.455
     - crowding at the mouths of the slice 1 and 2 strips on the spine,
       where the compare logic stands
   * - spine 320 um, west band 470 um
     - -0.839
     - 1,764 by 3,879 tracks
     -
     - the mouths crowd the same way, bank mux paths 100 um longer; dropped
   * - spine 150 um, west band 640 um
     - -0.642
     - 1,310 by 2,764 tracks
     -
     - dropped
   * - density 0.45
     - -1.241
     - 520 by 1,020 tracks
     - +0.447
     - an ``inv_1`` chain on the self-test write enable set the placed
       slack; dropped for the strips below
   * - strips of 120 um for slices 1 and 2, 90 um for 0 and 3, density 0.5
     - -0.972
     - 288 by 664 tracks
     - +0.398
     - kept
   * - the same at density 0.45
     - -0.967
     - 733 by 1,274 tracks
     -
     - dropped

The placed slack before repair did not follow the floorplan: its worst paths
were single cells of the smallest drive on long nets, such as

.. code-block:: text

   Startpoint: u_slice1.write_stage[16]$_DFF_P_
   Endpoint: u_slice1.current_record[22]$_DFF_P_
        2    0.114    2.247    2.123    3.115 ^ _27094_/Y (sg13g2_a221oi_1)
        1    0.110    1.440    1.184    8.487 ^ _31271_/Y (sg13g2_a22oi_1)
                                       -0.972   slack (VIOLATED)

and a repair of setup on the same placements brought each to +0.40 to
+0.46 ns. The part therefore repairs setup after the tree's detailed
placement (``flow/part_2k_place_repair.tcl``). A repair of func alone left
mbist at -0.495 ns, on the lockup latch where chain 0 leaves the export
domain for the first core flop 3 mm away in half a cycle, so the step
repairs every mode. It then buried one scan data pin seven buffers under
the self-test's expected value, and the floorplan check stopped on chain 5
after 240 flops; putting every scan link back on its source's net undid
the repair (mbist -2.202 ns), so only a pin deeper than six buffers moves up
its own branch.

Flow run
--------

``make part-2k-views`` into ``build/part_2k``, the settings of
``flow/part_2k.tcl`` (strips of 90 and 120 um, density 0.5, setup repair at
placement). The placed and routed DEFs equal those of the trial folder
(sha256 b21a66e3 and 838edd01).

The tree's detailed placement, then the added repair:

.. code-block:: text

   detail_place: worst slack max -0.972
   detail_place: worst slack max 0.424
   clock_tree: worst slack max 0.134
   clock_tree: worst slack min 0.096
   [INFO GRT-9010] 923 gcell edges exceed the adjusted capacity by 2418 tracks; all have free tracks.
   global_route: worst slack max 0.031
   global_route: worst slack min 0.100
   ROUTE VIOLATIONS 0
   ANTENNA VIOLATIONS 0
   WIRING FAULTS 0
   before ECO: 0 route markers, worst setup -0.027 ns, worst hold 0.079 ns
   ECO reroutes 4 nets
   ROUTE VIOLATIONS 0

.. list-table::
   :header-rows: 1

   * - Mode
     - Placed, slow: setup / TNS (ns)
     - Routed, slow: setup / TNS (ns)
     - Routed, fast: hold (ns)
   * - func
     - +0.424 / 0
     - +0.409 / 0
     - +0.079
   * - shift
     - +7.616 / 0
     - +7.649 / 0
     - +0.079
   * - capture
     - +7.616 / 0
     - +7.649 / 0
     - +0.079
   * - mbist
     - +0.424 / 0
     - +0.151 / 0
     - +0.079

Placed hold at fast with ideal clocks was -0.293 ns, repaired after the
tree. The routed figures are the flow's own extraction and timing (``make
part-2k-mode-timing TIMING_STAGE=eco``), not sign-off's. The layout checks
passed: decap in every gap, 315 spare groups with the farthest point
141.0 um from one, every clock net within a fanout of 8. ``signoff run
signoff/flow_tracker_2k.toml --early`` on the placed DEF ended SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed. The floorplan
check passes all 66 items on the placed layout.

Not run: the whole sign-off, the own checks (scan shift, four-state reset,
idle power, self-test drop), equivalence of the netlists and the kit's
density deck on the GDS.
