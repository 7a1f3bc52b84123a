Release 2.0: the 133 MHz grade
==============================

Release 2.0 is a speed grade of the same block: ``core_clk`` at 133 MHz
(7.5 ns), the function of release 1.1, and the outline, pins and abstract of
1.1, so that the chip swaps the instance. The change of 1.1 now stands in the
tree (``rtl/``, the model, ``tb/`` and ``tests/cases/``); release 1.0 is built
from a copy that ``releases/release_1_0.patch`` restores, and 1.1's ECO takes
its netlist from the tree synthesized as the 118 MHz part. The grade's design
description is ``design_g133.json`` and its sign-off configuration
``signoff/flow_tracker_g133.toml``. No RTL changed for the grade.

Figures below come from the grade's final layout, judged by the record run
(Sign-off) and by the own checks on the same layout, unless a section names
an earlier trial. The release run rebuilt that layout from a clean clone
(Release run, at the end).

Earlier releases
----------------

Built from the copy, with the 118 MHz constraints and no grade settings, the
1.0 routed netlist and DEF carry release 1.0's digests, and the ECO of 1.1 on
it gives release 1.1's ECO netlist::

    flow_tracker.v: OK
    flow_tracker.def: OK
    81456ed93985f0d7  build/eco1/layout/eco/flow_tracker.v

Trial at placement
------------------

The tree synthesized at 7.5 ns and placed on the 1.0 floorplan, before any
change of the flow. Worst setup path of each class at the slow corner with
ideal clocks (``scripts/path_classes.tcl``), in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - func
     - mbist
     - Path
   * - Table macro read to capture register
     - +0.041
     - +0.041
     - ``u_slice1.u_way0`` A_DOUT[28] to ``u_slice1.capture[28]``
   * - Queue macro read (port B) to ``exp_tdata``
     - +2.160
     - -0.290
     - ``u_queue_low`` B_DOUT[5] to ``exp_tdata[5]``
   * - Key compare and forwarding select to the current records
     - +0.026
     - +0.026
     - ``u_slice2.capture[63]`` to ``u_slice3.current_record[43]``
   * - Record update with its bypass
     - -0.764
     - -0.764
     - ``compare_packet[197]`` to ``u_slice4.update_record[60]``
   * - Write stages
     - +2.982
     - +2.982
     - ``sweep_running`` to ``u_slice4.write_stage[62]``
   * - Into the table macros
     - +1.678
     - +1.678
     - ``mbist_memory_enable`` to ``u_slice3.u_way0`` A_BIST_MEN

The update path is the one that release 1.0 saw at global route: weak
drivers on long nets, here a ``sg13g2_nand4_1`` on 0.121 pF taking 1.75 ns,
before any repair::

    1    0.121    2.160    1.746    4.022 v _23104_/Y (sg13g2_nand4_1)
    1    0.116    0.601    0.950    4.971 v rebuffer5905/X (sg13g2_buf_1)
                                    -0.764   slack (VIOLATED)

The repairs after the tree close it (+0.894 ns at global route), so it needs
no register and no RTL change. The table read meets the period only with
equal clock arrival and ideal wires; the queue read in mbist does not. Both
are what the clock plan is for.

Clock plan
----------

Each macro clock pin gets a planned negative latency that the tree builder
builds as skew (floorplan notes, Clock plan, for the derivation and the
figure of each macro). The plans routed, in order:

.. list-table::
   :header-rows: 1

   * - Plan, port A / port B (ns)
     - Other changes
     - Least offset (ns)
     - Sign-off or own check
     - Idle over full load, typical
   * - 0.6 / 0.6
     - hold margin 0.1 ns
     - 0.544
     - setup -0.306 (mbist, ``exp_tready`` to ``exp_tdata``); hold -0.061
       (fast, scan links into ``u_slice4.capture``)
     -
   * - 0.6 / 0.6
     - hold margin 0.2 ns, guard on ``exp_tready``, scan input bound
     - 0.500
     - slack, electrical and clocks pass (+0.059 ns)
     - 15.3%, over the limit
   * - 0.40 / 0.65
     - as above
     - 0.308
     - slack, electrical and clocks pass
     - 13.6%
   * - 0.40 / 0.65
     - pins of 1.0 (the placer had moved 311 pins)
     - 0.321
     - slew 3% over on two macro inputs; a point 150.3 um from the spares
     - 14.0%
   * - 0.40 / 0.65
     - electrical margin 25%, spare reach 135 um
     - 0.339
     - slack, electrical, clocks and frozen pass
     - 16.6%, over the limit
   * - 0.36 / 0.65
     - as above (trial folder)
     -
     -
     - 16.8%, over the limit
   * - 0.33 / 0.65
     - as above
     - 0.270
     - every check passes
     - 13.9%, kept

The builder reaches an advance by running the registers later, and the
delay stands in the ungated trunk in front of the clock gates, which runs in
idle. With 0.6 ns on every pin the trunk held 28 ``sg13g2_buf_16`` (11 in
1.0), and over the idle window its 147 buffers took 2.12 mW of the 2.54 mW of
the clock network's cells at the typical corner. Small changes elsewhere
make the builder lay the trunk out anew: at 0.40 ns the idle ratio moved from
13.6% to 16.6% with the pins and spare groups alone (170 trunk buffers, 32
``sg13g2_buf_16``). Port A takes 0.33 ns, the least that keeps the 0.25 ns
bound; port B of the queues takes 0.65 ns, since its read in mbist passes the
select in front of ``exp_tdata``.

Repairs
-------

* **Export input in mbist.** In mbist the export side runs on ``core_clk``,
  so ``exp_tready`` keeps 3.0 ns of a 7.5 ns period where func gives it
  5.5 ns. The repairs before the routed layout time func alone; the repair on
  the routed layout reached -1.231 ns, resized 28 cells, stopped at
  -0.32 ns and said further steps gained less than they cost, also at a lower
  area price. The grade's layout sessions now read ``exp_tready`` 2.5 ns
  later in func (``guard_constraints`` in ``flow/g133.tcl``); sign-off reads
  the mode files only.
* **Hold at the fast corner.** With 0.1 ns of hold margin, sign-off found 86
  endpoints short by up to 61 ps, all scan links into registers of the
  deepest branches, where the layout's own estimate read +0.104 ns on the
  worst (``u_slice4.staging[179]`` to ``u_slice4.capture[30]`` SCD). The
  grade's margin is 0.2 ns, which takes 6,627 hold buffers at the tree stage
  and 598 at global route on the final layout.
* **Pins.** The pin placer, given the grade's netlist, put 311 of the 331
  pins elsewhere along their edges (the abstract compare failed with 311
  differences). The pins stage now takes each pin from the 1.0 layout's pins
  stage; the PINS section of the grade's DEF equals 1.0's line for line, and
  sign-off's ``frozen`` check passes.
* **Slew and spares.** Two self-test address pins of the slice 2 macros read
  17% under their slew limit in the layout and 3% over it at sign-off; the
  grade's last repair takes pins within 25% of their limits (15% for the
  118 MHz part). A spare group moved far enough to leave a point 150.3 um
  from every group; spots are laid for a reach of 135 um (189 groups).
* **Scan input crossing.** A chain that starts in the export domain takes
  ``scan_in[0]`` from ``core_clk`` under the one-period crossing bound; with
  the input's 4.2 ns budget counted from the mean core arrival, 0.07 ns was
  left for the pin-to-flop wire (-0.289 ns at sign-off). Scan inputs move
  only in shift, so the grade bounds those crossings by the shift period
  (``constraints/grade/func_scan_inputs.sdc``).

Classes on the routed grade
---------------------------

Worst setup of each class on the extracted routed layout, slow corner, the
layout tool's timer on the flow's extraction, in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement, func / mbist
     - Routed, func / mbist
     - Worst routed path
   * - Table macro read to capture register
     - +0.041 / +0.041
     - +0.258 / +0.258
     - ``u_slice2.u_way0.u_macro/A_DOUT[26]`` to ``u_slice2.capture[26]``
   * - Queue macro read (port B) to ``exp_tdata``
     - +2.160 / -0.290
     - +2.523 / +0.073
     - ``u_export_queue.u_queue_high.u_macro/B_DOUT[24]`` to ``u_export_queue.exp_tdata[56]``
   * - Key compare and forwarding select to the current records
     - +0.026 / +0.026
     - +0.703 / +0.703
     - ``u_slice2.capture[63]`` to ``u_slice0.current_record[58]``
   * - Record update with its bypass
     - -0.764 / -0.764
     - +0.848 / +0.848
     - ``u_key_compare.compare_packet[76]`` to ``u_slice4.update_record[63]``
   * - Write stages
     - +2.982 / +2.982
     - +1.631 / +1.631
     - ``u_slot_scheduler.sweep_running`` to ``u_slice4.write_stage[7]``
   * - Into the table macros
     - +1.678 / +1.678
     - +1.395 / +1.395
     - ``u_mbist_controller.mbist_address[8]`` to ``u_slice3.u_way1.u_macro/A_BIST_ADDR[8]``

The placement figures have ideal clocks and no macro clock plan; the routed
ones have the built tree with the plan. The routed write stages start at a
register of the scheduler; the class is not close in either mode.

Clock skew
----------

``make layout-checks``, registers only, mean of early and late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Min / mean / max (ns)
     - Skew (ns)
     - Target (ns)
   * - slow
     - 7,993
     - 1.834 / 1.935 / 2.055
     - 0.222
     - 0.225, met
   * - fast
     - 7,993
     - 0.794 / 0.860 / 0.968
     - 0.174
     - 0.100, missed

The targets derived for 7.5 ns are 225 ps at slow and 100 ps at fast
(floorplan notes, Skew target at 7.5 ns): the slow one is met and the fast
one missed. An earlier text of this record gave 214 ps at slow and called
both missed; the floorplan notes' derivation, from the mean latencies of
this layout, is the one that stands. Two changes were
judged at the tree stage and dropped: a skew bound of 80 ps (391 against
385 ps at fast on placement estimates) and the layout tool's evening-out of
the built tree, whose round on ``core_clk`` it undid as worse.

Sign-off
--------

``make signoff-run SIGNOFF_RUN_OPTIONS=--record`` on this layout, which wrote
the grade's rows of ``runs/signoff.csv``, with the kit's extra DRC rules::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  bench        17 of 17 items passed, 206 s
    PASS  antenna      1 of 1 items passed, 234 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  parasitics   3 of 3 items passed, 262 s
    PASS  electrical   37 of 37 items passed, 272 s
    PASS  frozen       4 of 4 items passed, 290 s
    PASS  corners      18 of 18 items passed, 295 s
    PASS  slack        78 of 78 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  crossings    13 of 13 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  macros       11 of 11 items passed, 369 s
    PASS  power        5 of 5 items passed, 446 s
    PASS  exceptions   3 of 3 items passed, 563 s
    PASS  constrained  33 of 33 items passed, 641 s
    PASS  clocks       29 of 29 items passed, 646 s
    PASS  sdc          40 of 40 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  lvs          11 of 11 items passed, 1161 s
    PASS  routing      6 of 6 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 2609 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_throughput_mpps=66.667 bench_annotation_latency_cycles=7 ... power_mw=111.82 period_ns=7.5 setup_slack_ns=0.0675
    SIGNOFF PASS flow_tracker-g133: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup slack is +0.068 ns in mbist at slow (+0.209 ns in func), the
worst hold slack +0.071 ns at fast. The ``frozen`` check holds ports, pins,
pin order and outline to the rebuilt 1.0 routed layout. The RTL check leaves
9 of 27,849 compare points to its random runs, all set-index bits (release
1.0: 5). That run used 2.328 mW as the queue macros' added power, the scaled
figure of 1.1; ``make macro-power-signoff`` then derived 2.201 mW from the
run's own analysis, and the configuration now holds that (0.25 mW less in
all, within the record's 2%).

Own checks on the grade's layout
--------------------------------

From ``make own-checks CHECK_STAGE=eco``, ``make clock-plan-check``,
``make layout-checks``, ``make views-check grade-abstract-compare``,
``make timebase-check`` and ``make floorplan-check`` on this layout::

    scan_shift: SCAN SHIFT PASS: 8 chains shifted 256 bits each at 25.0 MHz
    reset_x_netlist: RESET X PASS: no unknown control output after reset; 5 annotations, 5 stream beats, 14 ring bytes known
    slow            20.436       2.762       1.688    13.5%     15%
    typical         24.996       3.463       2.206    13.9%     15%
    IDLE POWER PASS: idle standard-cell power within 15% of full load at every corner
    VDD: 174897 pins, worst 1.190893 V at clkbuf_4_1_0__00866_, VDD, Metal1, drop 9.11 mV = 0.759% of 1.2 V, limit 2.0%: PASS
    VSS: 174885 pins, worst 0.007718 V at u_slice3.staging\[206\]$_DFF_P_, VSS, Metal1, drop 7.72 mV = 0.643% of 1.2 V, limit 2.0%: PASS
    CLOCK PLAN PASS: 24 macro clock pins, least offset 0.270 ns
    CLOCK PLAN PASS: 28 macro clock pins, least offset 0.270 ns
    PASS spare spacing: farthest point of the core (2165.1, 1000.1) um lies 135.8 um from a group centre, limit 150 um, sampled every 5 um
    PASS decap in gaps: 0 runs of plain filler hold 4 sites or more, room for a decap
    PORT TIMING PASS: slow flat against slow model, 0 failures
    PORT TIMING PASS: typical flat against typical model, 0 failures
    PORT TIMING PASS: fast flat against fast model, 0 failures
    ABSTRACT COMPARE PASS: build/views/flow_tracker.lef against build/release_1_0/views/flow_tracker.lef, 0 failed
    timebase: TIMEBASE PASS
    FIGURE aged_after_us 1012.111
    PASS scan chains: lengths [1013, 1012, 1012, 1012, 1012, 1012, 1012, 1012] of 8097 flops

The timing models differ from the derated routed netlist by at most 3.1 ps
(slow), 3.7 ps (typical) and 4.4 ps (fast) at any port, against a tolerance
of 20 ps. The self-test drop is 0.759% on ``VDD`` and 0.643% on ``VSS`` at
123.9 mW (typical). The time base bench ages its flow 1012.1 us after a
1000 us timeout with 133 written; with 118 left in place it ages at 889.2 us
and fails (``make timebase-check-fault``).

Power
-----

The power table of the routed netlist (``make power-table``), in mW:

.. list-table::
   :header-rows: 1

   * - Workload
     - Slow
     - Typical
     - Fast
   * - Idle
     - 3.08
     - 3.83
     - 4.97
   * - SYN flood, full-rate window
     - 86.36
     - 105.76
     - 134.56
   * - Self-test, all 12 macros
     - 101.48
     - 123.92
     - 159.30

Sign-off's own figure for the SYN flood is 111.8 mW at the typical corner,
with 16.69 mW in the flops against the table's 10.74 mW. The cause is the
same as on release 1.1. The scan flops' Liberty gives each of CLK, D, SCD and
SCE a default internal-power group beside its state-dependent groups, and
each default table copies one of their rows (the CLK default equals the
``(!D * RESET_B * !SCE * !Q)`` row). Sign-off's analysis adds the default
group at full weight; the layout tool's session weights it by the time that
no state-dependent group holds. On the grade's layout, typical corner, same
window and activity, 8,286 flops, mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Internal
     - Switching
     - Total
   * - sign-off's power check
     - 15.056
     - 1.625
     - 16.686
   * - the power table's session
     - 9.088
     - 1.648
     - 10.742
   * - sign-off's analysis tool on the table's inputs
     - 14.834
     - 1.648
     - 16.488
   * - the table's session, default input groups taken out of a Liberty copy
     - 6.323
     - 1.648
     - 7.977
   * - sign-off's analysis tool, the same copy
     - 6.443
     - 1.648
     - 8.097

The default input groups give 5.63 of the 5.94 mW (94.7%); with them out the
two tools agree within 0.12 mW. On one flop, ``u_aging_scanner.interval_count[0]``
with only its clock toggling, the session gives 2.850 uW, one table at
0.0107 pJ an edge, and sign-off 5.748 uW, that table and the default one.
The power table and the self-test drop use the session's figure, which counts
each edge once. Sign-off's static drop at the SYN flood rests on its own
111.8 mW and is a bound from above.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``core_clk``
     - 8.474 ns
     - 7.5 ns
   * - Packet rate (bench)
     - 59.004 Mpps
     - 66.667 Mpps
   * - Annotation latency
     - 7 cycles
     - 7 cycles
   * - Worst setup / hold, sign-off
     - +0.356 / +0.031 ns
     - +0.068 / +0.071 ns
   * - ``core_clk`` register skew, slow / fast
     - 286 / 154 ps
     - 222 / 174 ps
   * - Least macro clock offset, slow
     - 0.03 ns (1.0 layout)
     - 0.270 ns
   * - Synthesized cells / placed cells
     - 22,784 / 38,826
     - 22,968 / 45,263
   * - Standard-cell area (sign-off)
     - 800,343 um2
     - 879,915 um2
   * - Wire length (sign-off)
     - 3,804 mm
     - 3,994 mm
   * - SYN-flood power, table, typical
     - 94.14 mW
     - 105.76 mW
   * - SYN-flood power, sign-off
     - 99.3 mW
     - 111.8 mW
   * - Static drop at SYN-flood power, sign-off
     - 0.398%
     - 0.499%
   * - Self-test drop, own check
     - 0.573% / 0.581%
     - 0.759% / 0.643%
   * - Idle over full load, slow / typical
     - 13.2% / 13.6%
     - 13.5% / 13.9%
   * - Spare groups, farthest point
     - 176, 145.3 um
     - 189, 135.8 um
   * - RTL check, compare points left to random runs
     - 5 of 27,849
     - 9 of 27,849

.. image:: 013_routed.png
   :width: 600

The routed grade, Metal4 and Metal5 (``make routed-picture
ROUTED_PICTURE=runs/013_routed.png``).

Release run
-----------

Release 2.0 is commit d56d207. ``make signoff "SIGNOFF_RUN_OPTIONS=--release
-j 5"`` on a clean clone of it, with the locked files beside it, took 86
minutes. It rebuilt the 1.0 layout from its copy with the digests of 1.0, put
the ECO of 1.1 onto it and built the grade; the grade's routed netlist and
DEF equal those of the record run (sha256 6bf3d5fe and 42baa4dc)::

    flow_tracker.v: OK
    flow_tracker.def: OK
    81456ed93985f0d7  build/eco1/layout/eco/flow_tracker.v
    SIGNOFF PASS flow_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS flow_tracker-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS flow_tracker-g133: 31 passed; not applicable: rebuilt, levels, faults
    1.0: 10 passed, 0 failed
    1.1: 9 passed, 0 failed
    2.0: 12 passed, 0 failed

With the release bars each run's figures lie within 2% of its rows of
``runs/signoff.csv``. The grade's SYN-flood power is 111.6 mW there, against
111.8 mW in the record run, since the queue macros' added power was set to
2.201 mW from the record run's own analysis (Sign-off). The three sign-off
runs were given five cores each (``-j 5``): an earlier trial of the 1.0 and
1.1 lists beside other runs lost a sign-off run to the machine's memory
limit. That trial also showed the ECO's own timing and clock tree sessions
reading the grade's constraints, which commit d56d207 mended.

A second release run of d56d207, with the same command on another clean
clone with the locked files beside it, took 137 minutes. Every digest held,
and 1.1 and 2.0 signed off with the figures above (2.0: setup +0.0675 ns,
hold +0.0712 ns, 111.57 mW), but release 1.0 did not::

    SIGNOFF FAIL flow_tracker (not signed off): 29 passed; failed: rtl
    1.0: 9 passed, 1 failed

Its rtl check ran about 85 minutes beside the two other sign-off runs and
the own checks, then read the RTL a second way (its folder
``read_slang-optimised``). There 2,304 ``u_port_stats`` registers had no
partner (``u_port_stats.bytes[194]`` against the netlist's
``u_port_stats.bytes[0][0]``), and 96 ``u_port_stats.snapshot_bytes``
registers were reported as different. The same check alone on the same build
(``signoff run signoff/flow_tracker.toml --only rtl -j 5``) passed in 185 s:
8,092 of 8,097 registers proved, 5 points on random runs. The check was
starved of time, not wrong about the layout: release 2.1 runs each sign-off
alone (run record "Release 2.1: power and area recovery", release runs).
