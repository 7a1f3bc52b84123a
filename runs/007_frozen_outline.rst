Frozen outline
==============

The layout was rebuilt from synthesis to the filled GDS at the outline that
54% starting utilization gives for the frozen netlist, with three changes that
the run "Whole sign-off" asked for, and the sign-off command ran every check on
it (``make signoff SIGNOFF_RUN_OPTIONS=--record``, layout from commit
8f82336). The changes:

* Outline: 2,550.24 x 1,701.00 um in place of 2,620.80 x 1,750.14 um, with the
  plan's 80 um queue strip and an 860 um west band (floorplan notes, Outline).
* Repair sees the test pins' nets: the functional constraints hold
  ``test_mode`` at 0, so repair had left one inverter driving six clock-gate
  test enables across 1,670 um. Repair now runs with the constants lifted.
* Fill drops every piece with a neck narrower than the least fill width,
  measured corner to corner.

The figures, from the layout's logs and the sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen outline
     - Whole sign-off (before)
   * - core, starting / placed utilization
     - 2,550.24 x 1,701.00 um, 54.0% / 60.7%
     - 2,620.80 x 1,750.14 um, 51.0% / 57.4%
   * - global route, edges over adjusted capacity after repair
     - 296 by 714 tracks, all with free tracks
     - 489 by 1,240 tracks, all with free tracks
   * - worst setup / hold on global routes (estimated wires)
     - +0.127 / +0.100 ns
     - +0.810 / +0.100 ns
   * - detailed route
     - 0 markers; 251 antenna nets mended by jumpers, then 0
     - 0 markers
   * - ECO stage, extracted, all modes before the ECO
     - mbist slow +0.231 ns, func slow +0.494 ns, hold +0.034 ns: not needed
     - not recorded
   * - sign-off setup slack, worst
     - +0.066 ns (mbist, slow); func slow +0.234 ns
     - +0.002 ns (mbist, slow); func slow +0.278 ns
   * - sign-off hold slack, worst
     - +0.043 ns (fast)
     - +0.046 ns (fast)
   * - worst slew, every mode and corner
     - 0.412 ns at a macro data pin, limit 0.595 ns
     - six test-enable pins 2.517 ns, limit 2.507 ns
   * - DRC on the filled GDS
     - 0 markers, every deck and density
     - 1,513 fill-width markers
   * - power, SYN-flood run, typical
     - 15.06 mW (macros 5.49, clock 3.61)
     - 14.82 mW
   * - static drop at that power
     - 0.112% (1.345 mV)
     - 0.10%
   * - wire length, vias
     - 3.85 m, 318,776
     - 3.95 m
   * - cells placed, cell area
     - 41,113, 831,739 um2
     - 830,616 um2
   * - decap / plain filler cells
     - 111,997 / 19,310, no run of filler that holds a decap
     -
   * - spare groups, farthest point
     - 176, 147.4 um (limit 150)
     - 182, 141.0 um
   * - core_clk registers, slow: min / mean / max
     - 1.959 / 2.220 / 2.393 ns
     - 2.217 / 2.420 / 2.626 ns

The first sign-off run on this layout ended:

.. code-block:: text

   FAIL  crossings    11 of 13 items passed, 129 s
         fail qualified/u_ring_node.request_write: scan_out[7] takes u_ring_node.request_data with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk
   FAIL  electrical   37 of 38 items passed, 216 s
         fail pending/*: nothing fails under the pending row flow_tracker:electrical: remove the row
   FAIL  drc          3 of 4 items passed, 2249 s
         fail pending/*: nothing fails under the pending row flow_tracker:drc: remove the row
   SIGNOFF FAIL flow_tracker (not signed off): 26 passed; failed: crossings, drc, electrical

Chain 7 now ends on a ring-side request data register, and the entry for that
data, which stood before the scan-out entry, took the crossing into
``scan_out[7]``. The scan-out entry now stands first (commit 9293b7a), and
``--only crossings,electrical`` then passed 13 of 13 and 37 of 37. The two
rows with nothing under them are gone. The whole sign-off, run again at
commit 9293b7a on the same layout (``make signoff-run
SIGNOFF_RUN_OPTIONS=--record``, which wrote ``runs/signoff.csv``), ended:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 144 s
   PASS  electrical   37 of 37 items passed, 171 s
   PASS  slack        78 of 78 items passed, 204 s
   PASS  gatesim      24 of 24 items passed, 242 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 778 s
   PASS  routing      6 of 6 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 2033 s
   SIGNOFF PASS flow_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's, which the table gives.

``make signoff`` on a clean clone of commit d43a2be rebuilt the same layout
(the routed netlist and DEF had the same SHA-256 as this run's) and ended
with every step passed in 43 min 41 s:

.. code-block:: text

   SIGNOFF PASS flow_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === signoff-run passed
   === own-checks-routed passed
   === layout-checks passed
   === floorplan-check passed
   === macro-inputs-check passed
   5 passed, 0 failed

There the record check compared the figures with ``runs/signoff.csv`` and
passed.

The own checks ran on the same routed netlist in ``make signoff``: the scan
shift through all eight chains (1,013 and seven of 1,012 flops), the
four-state reset of the RTL and the netlist, the idle power ratio (12.4% slow,
12.5% typical, limit 15%; full load 23.07 mW slow) and, new, the drop at
self-test power: 99.5 mW in a 4,096-cycle window of March C- on all twelve
macros (88.3 mW in the macros, 7.99 mW a table macro), VDD 6.29 mV (0.524%)
and VSS 5.32 mV (0.443%), limit 2%, at the typical corner. Each check failed
as it must on its bad input (``make own-checks-faults CHECK_STAGE=eco``), the
drop run at 2.745% with each net fed at one of its ten taps.

What the layout shows: the 40 um narrower west band and the shorter core moved
the crowding out of the channel; the global route has 40% fewer edges over
capacity. The clock arrives 0.2 ns earlier at the registers. The worst
path at sign-off is now in MBIST mode from the ``exp_tready`` port to the
``exp_tdata`` registers, which run on ``core_clk`` there (+0.066 ns); the
queue's read data to ``exp_tdata``, which bound before at +0.002 ns, no
longer does.

.. image:: 007_routed.png

Routed layout, Metal4 and Metal5, from ``scripts/layout_picture.tcl``.
