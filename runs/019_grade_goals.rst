The grade's goals on the layout of the tree
===========================================

The grade's layout of the tree (RTL of b17998b) missed two goals that
releases 2.1 and 2.2 had set, setup slack of at least +0.15 ns and at most
111.6 mW at the SYN flood, and its ``core_clk`` registers spread wider than
release 2.2's on the project's clock check. The RTL, constraints and sign-off
configuration did not change; only the stages on the routed database did,
from the same ``eco`` stage. The grade's figures below come from the flow
of commit 3afc632 (run ``grade record``); the run that each other figure
comes from is named beside it.

Causes found
------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause, as read on the layout
   * - Setup +0.051 ns (mbist) on the enable path from ``annot_ready`` into
       ``u_annotation_queue.u_output_gate``
     - The global route's antenna repair hung a diode (``ANTENNA_252``) on
       the gate's output net. The gates stage reads the padding chain below a
       gate as the buffers that each drive the next alone, so it found none
       below this gate, though 12 stand there, and left its clock pin at the
       root. It was the only head of the root with a diode on its output.
   * - Register spread 351 ps at slow on the clock check
     - The trim's buffers, once legalized and routed, moved their branches
       by -0.18 to +0.28 ns where one buffer, 0.11 ns, was planned (the
       clock check on the trim stage against the gates stage, by branch):
       a buffer put in lands where the crowded corner at the clock pin has
       room, and a buffer taken out may have driven
       the wire to its branch's tree. The trim planned 0.248 ns; the clock
       check read 345 ps after it (405 ps before it).
   * - Power 111.74 mW
     - Release 2.2's layout was rebuilt at 3fa4d4c (its routed netlist and
       DEF matched the release's digests, ``make release-2.2-check``), and
       sign-off's power group run on it gave 111.55 mW, as at the release.
       Taken apart by instance against this layout (below), 0.10 mW is in
       the flops that the reset-crossing mends added, all on the
       free-running clock, and the rest in the layout.

Power by part against release 2.2
---------------------------------

Sign-off's power analysis (power group only, typical corner, SYN flood), by
instance; the 2.2 column is the rebuilt 2.2 layout, the other the final
stage of the flow of aaf0b4a, with the downsize stage at its first margins
(111.73 mW; the record run reads 111.72 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.2
     - Layout of the tree
     - Difference
   * - Flops (8,288 and 8,307)
     - 16.775 mW
     - 16.934 mW
     - +0.159 mW: +0.096 mW in the 43 flops that only the tree has against
       the 24 that only 2.2 has (the third stages of the read-pointer and
       acknowledge synchronizers, ``u_node_alive_sync``,
       ``node_alive_count``, ``u_core_running``, ``u_writes_open``,
       ``flush_ack_out``; 4.3 to 6.2 uW each, since the free-running clock
       reaches them on every edge), +0.050 mW in the switching of the shared
       flops' outputs, +0.013 mW in their internal power
   * - Clock tree cells below the heads
     - 5.539 mW
     - 5.647 mW
     - +0.108 mW, spread over the branches (-82 to +62 uW a branch; the
       free registers' tree +23 uW)
   * - Padding buffers
     - 0.480 mW (911)
     - 0.397 mW (759)
     - -0.084 mW
   * - Cluster drivers, macro branch, root muxes and chains, heads
     - 3.303 mW
     - 3.322 mW
     - +0.019 mW
   * - Clock gates
     - 0.453 mW
     - 0.439 mW
     - -0.014 mW
   * - Hold buffers
     - 0.357 mW
     - 0.340 mW
     - -0.017 mW
   * - Other logic, fill and decap
     - 3.530 mW
     - 3.536 mW
     - +0.006 mW
   * - All but the macros
     - 30.437 mW
     - 30.615 mW
     - +0.178 mW
   * - Macros (sign-off takes their counted accesses, 81.07 mW, in place of
       the analysis's 52.92 mW)
     - 81.07 mW
     - 81.07 mW
     - 0

The project's power table (``make power-table``, typical corner, SYN flood
window) reads the same way: standard cells 14.85 mW against 2.2's 14.75
mW, clock network 9.93 against 9.91 mW, macros 81.12 mW on both.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - What it gave
   * - The padding chain is read past antenna diodes; a diode on a gate's
       output net moves with the wire that it guards
     - e2d02e9
     - the gates stage takes 2 of the output gate's 12 buffers above it;
       its enable path +0.512 ns at sign-off (func, slow; timing group on
       the first layout with the change)
   * - A second trim pass (``retrim``) on the extraction of the first,
       within a quarter of a buffer of its mean
     - 267011a
     - first pass 28 buffers out and 21 in, second 26 out and 1 in; the
       clock check 220 and 206 ps
   * - The downsize stage in the route, before the last repair
     - aaf0b4a
     - 314 cells, 670 um2; 111.73 against 111.77 mW (power group)
   * - Downsize margins at the goal (0.3 and 0.15 ns on the extraction)
     - 1bee1d4
     - 360 cells; 111.72 mW; and an untimed net's driver went to size 1,
       which sign-off read at 2.7 ns of slew (electrical failed, 5 pins)
   * - Downsize leaves cells on untimed outputs alone
     - 22b94a9
     - 266 cells, 550 um2; electrical 37 of 37; but setup +0.146 ns on a
       port A read path of ``u_slice2``, whose macros came 0.037 ns later
       as the nets beside the macro clock branch were laid again
   * - The last repair keeps 0.12 ns on the extraction (was 0.09)
     - 3afc632
     - setup +0.152 ns at sign-off on that path
   * - The gate-path report times every clock gate in func and mbist and
       fails under 0.15 ns
     - 2b0f5d4, 510155b
     - fails on the previous layout (``u_annotation_queue.u_output_gate``
       0.0559 ns in func, on sign-off's DEF and parasitics of it in
       ``build/signoff-open``); passes on this one

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Before (layout of the mended reset crossings)
     - After
   * - Sign-off's goals check on the grade, with the rows
       ``flow_tracker-g133c:goals:setup_slack_ns`` and ``...:power_mw`` out of
       the open-items list
     - ``FAIL goals 9 of 11``: setup 0.051029, power 111.74
     - the setup row removed, ``OPEN goals 10 of 11``: setup 0.152274
       passes, power 111.72 fails and stays listed
   * - Root gates' enable paths (``make gate-path-report``)
     - ``GATE PATHS FAIL: u_annotation_queue.u_output_gate.u_cell/GATE keeps
       0.0559 ns in func, under the target of 0.15 ns``
     - least +0.2284 ns in func (112 pins) and mbist (109 timed, 3 held
       constant)
   * - Clock check, grade, against 237 ps at slow (2.2's figure)
     - 351 ps slow, 198 ps fast
     - 223 ps slow, 206 ps fast (2.2's fast figure 209 ps)
   * - Clock check, 2,048-flow part, against 301 and 250 ps
     - 352 ps slow, 337 ps fast
     - 249 ps slow, 208 ps fast

Attempts on the power goal
--------------------------

Three different attempts, each with its cause, and none reached 111.6 mW:

1. **Smaller logic cells** (the downsize stage in the route): 111.77 to
   111.73 mW; the stage finds few cells, since a swap on one path takes the
   slack of its neighbours (1,328 candidates, 314 kept).
2. **Smaller cluster drivers** (``flow/leaves.tcl``, the ``leaves`` stage,
   kept out of the route): 1,985 core_clk cluster drivers are
   ``sg13g2_inv_2``; as ``sg13g2_inv_1`` each would take about half the
   internal energy and input load, and the registers' clock pin power does
   not depend on the slew over 0.02 to 0.33 ns. All swapped, their registers
   came 9 to 44 ps later (median 24 ps) and 190 drivers over the tree's
   0.14 ns slew target; with at most 12 ps later and within the target, 25
   qualify. Their power was not measured; at about 0.1 to 0.3 uW each, 25
   change it by under 0.01 mW. A wider limit would widen the spread inside
   the branches, which the trim does not balance, against the spread
   target of this issue's figures.
3. **Downsize at the goal's margin** (candidates at 0.3 ns, kept at 0.15 ns
   on the extraction, which read the worst setup 0.095 ns under sign-off):
   360 cells, 111.72 mW; with the untimed outputs left alone 266 cells and
   111.73 mW.

The miss stays listed (``tb/pending``, ``flow_tracker-g133c:goals:power_mw``):
111.72 mW against 111.6 in the record run, 0.02 mW under the 111.74 mW
stated for it before.
What remains above 2.2 is the mends' flops (0.10 mW), which no layout change
takes back, and the layout's tree and switching (0.08 mW).

Layout
------

.. image:: 019_routed.png
   :width: 480

The grade (Metal4 and Metal5, ``make routed-picture`` at 6 um a pixel).

Stages after ``eco`` on the record layout (their logs):

* gates: ``gate u_annotation_queue.u_output_gate.u_cell enable slack 0.048
  ns, 2 of 12 padding buffers (0.108 ns each) moved above it``
* trim: ``target mean 2.4861 ns, planned register spread 0.248 ns at slow``;
  28 out, 21 in
* retrim: ``target mean 2.4726 ns, planned register spread 0.258 ns at
  slow``; 26 out, 1 in
* recover: 2,311 of 3,524 hold buffers out, 1,213 kept
* downsize: 266 cells take a smaller cell, 550 um2 less; 94 on untimed
  outputs keep their size
* final: setup repaired to +0.122 ns on its extraction, 224 endpoints under
  the 0.05 ns hold floor mended with one delay cell each (worst hold +0.030
  ns as read after), 523 nets laid again, 0 route markers

Sign-off
--------

Record run (``make signoff-run SIGNOFF_RUN_OPTIONS=--record``), which wrote
the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF OPEN flow_tracker-g133c (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2667 s
    OPEN  goals        10 of 11 items passed
            fail power_mw: 111.72 (at most 111.6) [open: ...]
    setup/func/slow  0.152274 ns, u_slice2.u_way1.u_macro/A_DOUT[63] to u_slice2.capture[127]/D (mbist the same)
    hold/capture/fast 0.026318 ns (func 0.026321 ns), u_slice1.write_stage[27] to u_slice1.u_way0.u_macro/A_DIN[27]
    cell_area_um2 821156, ir_drop_pct 0.310, synth_cells 22866, logic_cells 22251, mutants 29 of 30, control 20 of 20
    coverage: lines 99.0%, branches 97.9%; gatesim 24 of 24; lvs 11 of 11

``scan_en`` in capture, from sign-off's timing facts: setup +11.2 ns at slow
and +17.5 ns at fast, hold +0.60 ns at fast. Drop maps (``make ir-maps``) at
1.25 times the power: ``VDD`` 0.366%, ``VSS`` 0.387%; self-test ``VDD``
0.644%, ``VSS`` 0.916%. Macro access power 81.07 mW (``make
macro-power-signoff``).

Sign-off's crossing check was read again on signoff 1.6d: its help still
leaves reset-domain crossings out, and it passes 13 of 13 here, so the
``tool:`` row ``reset_crossings`` stays.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (release 2.2 in brackets)
   * - Clock check, ``core_clk`` registers (``make layout-checks``)
     - 223 ps at slow, 206 ps at fast (237 and 209 ps); 351 and 198 ps on
       the layout before
   * - Root gates' enable paths (``make gate-path-report``, sign-off's
       parasitics and constraints)
     - least +0.228 ns in func and in mbist, at
       ``u_register_file.u_seed_gate``; the output gate +0.418 ns in func and +0.412 ns in mbist (least
       +0.359 ns)
   * - Clock plan (``make clock-plan-check``)
     - port A 0.491 ns least (0.691 ns), port B 0.813 ns (0.804 ns), setup
       into the macros' inputs 0.696 ns least
   * - Idle ratio (own checks)
     - 12.1% slow, 12.4% typical (12.19% and 12.51%)
   * - Self-test drop
     - ``VDD`` 0.644%, ``VSS`` 0.916% (typical)
   * - Scan
     - four chains of 1,015 and four of 1,014 flops, shifted through
   * - Spares, decap
     - 189 groups, 137.2 um; no run of filler with room for a decap
   * - Time base
     - aged 1012.1 us after a 1000 us timeout
   * - Power table, SYN flood, typical
     - 105.90 mW: standard cells 14.85, clock 9.93, macros 81.12 mW
       (105.78 mW: 14.75, 9.91, 81.12)

The 2,048-flow part
-------------------

The part's ``core_clk`` registers spread 352 ps at slow and 337 ps at fast
on the clock check of its layout of the mended reset crossings, against 301
and 250 ps on its first full pass. Read on the tree, as the floorplan notes
give it (The 2,048-flow part, Clock balance): every gate stands at the
clock pin on the west edge, the branches that run far (the self-test gate's
with the spare flops, and the capture, update and write gates, which the
builder delayed with about 4 mm of wire) take their latency in wire, and
the west band's branches and the free registers are delayed with buffers;
wire keeps its delay from slow to fast while cells speed up 2.3 times, so
the buffered branches came first at fast (0.947 ns) and the wired ones last
(1.284 ns). The self-test trunk, on Metal5 under the double-spacing rule,
also extracted 65 to 75 ps later than its global-route estimate.

The balance step (``flow/part_2k_clock_balance.tcl``, commit 93d1054) was
judged on global routes with the clock check's method before each routed
run. Tried and not kept (slow / fast spread):

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics
     - Spread
   * - the tree builder without its skew bound
     - global route
     - 389 / 284 ps
   * - buffer distance 500 um
     - global route
     - 273 / 224 ps, but latency 3.1 to 3.4 ns and setup -0.015 ns
   * - the double-spacing rule on every clock net
     - global route
     - 302 / 323 ps
   * - the tool's own tree repair
     - global route
     - 333 / 260 ps
   * - the self-test gate at its sinks' centroid
     - global route
     - 312 / 234 ps
   * - the rule off the whole tree, no balance
     - extracted
     - 352 / 269 ps, setup -0.139 ns before the last repair
   * - balance with no slack guard
     - extracted
     - 280 / 217 ps, setup +0.118 ns
   * - balance, guard before the repair
     - extracted
     - 246 / 271 ps
   * - balance, guard after the repair
     - extracted
     - 310 / 256 ps
   * - wire step with the rule kept
     - extracted
     - 287 / 260 ps

Kept: the rule off the nets below the gates, the three wire-delayed gates fed
from the earliest gate's net beside them, then buffers after the gates of
early branches (44) and on the leaf nets of early registers (1,414) until
every register is within 0.24 / 0.17 ns of the latest on global routes; the
eco stage keeps 0.2 ns of setup and 0.08 ns of hold (before its repair
mbist read -0.338 ns on ``exp_tready`` into ``exp_tdata``). The eco stage's
extraction then read setup +0.218 ns and hold +0.082 ns, with 0 route
markers and 0 antenna violations. Small variants of the step moved the
spread by 30 to 60 ps, so the figures are those of this one run.

.. image:: 019_routed_2k.png
   :width: 480

The 2,048-flow part (``make part-2k-routed-picture``).

Record run (``make part-2k-signoff-run SIGNOFF_RUN_OPTIONS=--record``),
which wrote the part's rows of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS flow_tracker_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3649 s
    setup/func/slow  0.241467 ns, u_slice2.u_way1.u_macro/A_DOUT[16] to u_slice2.capture[80]/D (mbist the same)
    hold/func/fast   0.076625 ns
    power_mw 103.57, cell_area_um2 953625, ir_drop_pct 0.364, synth_cells 25316, logic_cells 24411
    mutants 26 of 30, control 20 of 20; coverage lines 98.8%, branches 97.5%; clock slew 76 ps

Against the record run of the layout before (SIGNOFF PASS, 29 passed): setup
+0.241 against +0.270 ns, hold +0.077 against +0.105 ns, power 103.57 against
102.98 mW and cell area 953,625 against 938,803 um2, the balance step's
1,458 buffers and the last repair's higher floors; the part has no power or
area goal. ``scan_en`` in capture: setup +11.0 ns at slow and +17.1 ns at
fast.

Own checks on the same layout (``make part-2k-signoff-steps``,
``part-2k-reset-crossings-check``; 2K: 4 passed, 0 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result (the layout before in brackets)
   * - Clock check, ``core_clk`` registers
     - 249 ps at slow (2.277 to 2.526 ns), 208 ps at fast (1.001 to 1.209
       ns) (352 and 337 ps); with the macros 352 and 234 ps
   * - Idle ratio
     - 14.0% slow, 14.4% typical (13.8% and 14.2%), limit 15%
   * - Self-test drop, 22 macros
     - ``VDD`` 0.630%, ``VSS`` 0.745% (0.616% and 0.741%)
   * - Scan
     - one chain of 1,072 and seven of 1,071 flops, shifted through
   * - Spares
     - 315 groups, 140.3 um
   * - Floorplan, reset crossings, macro power
     - pass

