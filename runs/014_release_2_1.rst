Release 2.1: power and area recovery
====================================

Release 2.1 is the 133 MHz grade of release 2.0 with its clock and hold
repair built anew: the same function, ``core_clk`` of 7.5 ns, outline, pins
and abstract, so that the chip swaps the instance. Its sign-off
configuration is ``signoff/flow_tracker_g133b.toml`` (``flow_tracker-g133b``),
frozen to the rebuilt 2.0 routed layout. No RTL changed; the bench is that of
2.0.

Figures come from the final layout of this record, built by ``make route
views`` at commit 5ef0c20, judged by its record run (``make signoff-run
SIGNOFF_RUN_OPTIONS=--record``) and by the own checks on the same layout,
unless a section names a trial.

Earlier releases
----------------

Release 2.0 is rebuilt in a copy of the tree whose flow files
``releases/release_2_0.patch`` and ``tools/release_2_0.patch`` restore
(``make release-2.0``, ``releases/release_2_0.mk``); the patch is written by
``make release-2.0-patch`` from git, and every copied file is checked against
``releases/release_2_0.tree.sha256``. The copy builds its own 1.0 pins. Its
routed netlist and DEF keep the digests of release 2.0, 1.0 keeps its own
with the tree's flow scripts, and the 1.1 ECO netlist its own::

    release 2.0:  flow_tracker.v: OK    flow_tracker.def: OK    (make release-2.0-check)
    release 1.0:  flow_tracker.v: OK    flow_tracker.def: OK    (make release-1.0-check)
    release 1.1:  flow_tracker.v: OK                            (make eco-check)

The patch changes 16 of the copy's 168 files, two of them in ``tools/``.
No digest changed, so no file path written into a file had to be shown.

Hold cause
----------

``make hold-cause`` times the 2.0 routed layout at the fast corner, one mode
a session, four ways, against sign-off's timing facts of the same layout
(2.0 sign-off, slack check alone, ``--out build/so20_slack``). On the worst
scan link into ``u_slice4.capture``::

    shift signoff_spef: u_slice4.capture[91]$_DFF_P_/SCD  sign-off 0.1405  layout 0.1405  difference -0.0000
    shift eco_scenes:   u_slice4.capture[91]$_DFF_P_/SCD  sign-off 0.1405  layout 0.2210  difference +0.0805
    shift platform:     u_slice4.capture[91]$_DFF_P_/SCD  sign-off 0.1405  layout 0.2210  difference +0.0805
    shift technology:   u_slice4.capture[91]$_DFF_P_/SCD  sign-off 0.1405  layout 0.1468  difference +0.0063

Over every endpoint under 0.4 ns at sign-off, in shift::

    shift signoff_spef: under 0.4 ns at sign-off: 12873 endpoints, layout better by at most +0.0407 ns (exp_tdata[2])
    shift eco_scenes: under 0.4 ns at sign-off: 12873 endpoints, layout better by at most +0.1415 ns (u_slice1.current_record[0]$_DFF_P_/SCD)
    shift technology: under 0.4 ns at sign-off: 12873 endpoints, layout better by at most +0.0416 ns (exp_tdata[1])

``signoff_spef`` reads sign-off's own parasitics in the layout tool, one mode
and corner a session: it gives sign-off's figures, so neither the timer nor
the session setup is the cause. ``eco_scenes`` is 2.0's last repair, every
mode's scenes at once on its own extraction, and ``platform`` the same
extraction in one scene: both read the link 0.08 ns better, so the scenes
are not the cause either. ``technology`` is that extraction with the
technology file's via cut resistance put back over the platform's RC script
(Via1 to Via4 20 ohm against 2, Cont 22 against 2.2) and capacitance scaled
by 0.88 as sign-off scales it at fast: 6 ps apart on the link, 42 ps at
most. The clock paths of the link on sign-off's parasitics::

    0.9776 ^ u_slice4.capture[93]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)   launch
    1.1591 ^ u_slice4.capture[91]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)   capture
    0.1405   slack (MET)

The capture gate's branch has long wires with a via stack at each cell, and
the vias' resistance is what the layout left out. The RC corner alone moves
the link by 6 ps. The layout now puts the technology file's cuts back
(``flow/parasitics.tcl``) and scales capacitance by corner in the routed
layout's repair.

The same comparison on the first routed layout of 2.1 (trial A below,
``make hold-cause HOLD_LAYOUT_DIR=... HOLD_SIGNOFF_DIR=...``, against its
sign-off run ``--only power,slack,clocks,electrical,goals``) gave what
remains for the margin::

    func technology: 21179 endpoints, worst hold sign-off 0.0978 ns, layout 0.0990 ns
    shift technology: under 0.4 ns at sign-off: 13416 endpoints, layout better by at most +0.0286 ns (u_meta_ingress.packet[140]$_DFF_P_/D)
    func technology: under 0.4 ns at sign-off: 13378 endpoints, layout better by at most +0.0316 ns (u_slice3.staging[147]$_DFF_P_/SCD)
    mbist technology: under 0.4 ns at sign-off: 13410 endpoints, layout better by at most +0.0908 ns (u_slice3.staging[147]$_DFF_P_/SCD)

Among the endpoints under 0.2 ns at sign-off, the layout read at most
0.025 ns better in func and shift, and 0.010 ns among those under 0.15 ns;
in mbist two timestamp registers read 0.079 ns better at 0.186 ns. The
routed layout's repair keeps 0.05 ns; the repairs before it repair misses
only. A floor of 0.03 ns was tried with other changes (trials H and I) and
took 2,118 and 2,105 hold buffers in the routed repair against 2,191 at
0.05 ns, so 0.05 ns stays.

Clock structure and the trials
------------------------------

Each trial below is the whole flow from the floorplan, judged on its routed
layout by the cell area of ``scripts`` own count (which equals sign-off's
``cell_area_um2`` on the 2.0 layout, 879,915 um2) and by sign-off runs of
the power and slack checks on its DEF. Goals: area at most 840,000 um2,
power at most 111.6 mW, setup at least 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cell area (um2)
     - Hold buffers
     - Sign-off setup / hold (ns)
     - Sign-off power (mW)
     - Kept
   * - 2.0
     - release 2.0, rebuilt
     - 879,915
     - 7,226
     - +0.068 / +0.071
     - 111.57
     -
   * - A
     - split clock, pads of size 1, trees with cells up to 16 and 110 ps
       leaves, hold margin 0.05 everywhere
     - 875,864
     - 5,483
     - +0.279 / +0.098
     - 112.98
     - no: the trees took 63,836 um2 and 9.18 mW
   * - A, balanced
     - trial A and a stage after detailed routing that measures each
       branch on the extraction and adds or removes pads
     - not judged
     -
     -
     -
     - no: the pads' worth was foretold within 0.05 ns on most branches,
       but a pad is worth about 0.1 ns at slow, so the core branches' means
       still spread 2.20 to 2.56 ns (2.14 to 2.50 before), the registers
       419 ps at slow against 381 ps, and the routed repair took 2,328 hold
       buffers
   * - B
     - trees with cells up to size 8, leaves at 140 ps
     - 850,547
     - 4,961
     - +0.200 / +0.072
     - 111.91
     - yes
   * - E
     - B, and the repairs before routing fix hold misses only
     - 845,080
     - 3,884
     - +0.205 / +0.065
     - 111.92
     - yes
   * - F
     - E, and setup slack beyond 0.12 ns at global route goes back as
       smaller cells
     - 838,794
     - 3,889
     - +0.190 / +0.071
     - 111.86
     - yes: the release
   * - G
     - F with leaves at 170 ps and heads of size 8
     - 844,761
     - 4,218
     - -0.039 / +0.070
     - 111.58
     - no: setup missed
   * - H, I
     - F with a port A branch of size 4 and 8, heads of size 8, hold floor
       0.03, leaves at 140 and 170 ps
     - 857,847 and 855,845
     - 5,735 and 5,606
     - not run
     - not run
     - no: port A came 0.45 ns later, and hold into the macros took 1,900
       more buffers at the tree
   * - F2
     - F with port B's registers aimed 0.85 ns after port B, routed repair
       keeping 0.2 ns of setup
     - 859,701
     - 4,030
     - not run
     - not run
     - no: the routed repair took 1,640 buffers for nine paths
   * - Release
     - F2 with the routed repair held to setup misses
     - 840,035
     - 4,012
     - +0.122 / +0.072
     - 111.78
     - the release

Trials C and D (trial A's trees with cells up to size 8, with and without
hold repair before routing) were stopped at the tree stage once trial B's
slew aim had been judged there; E took their place.

The release layout
------------------

Trial F's settings, with port B's capture registers aimed 0.85 ns after
port B (0.75 ns gave 0.689 ns on the routed layout, under the 0.70 ns bound)
and the routed layout's repair held to setup misses (with a floor of 0.2 ns
it took 1,640 buffers, 18,000 um2, to lift nine paths from +0.055 to
+0.112 ns on the extraction). Built by ``make route views`` at commit
5ef0c20 in 20 minutes 41 seconds on four layout threads.

Clock structure, from the tree stage's log::

    clock structure: core root, registers' mean arrival 2.336 to 2.428 ns after balance, 929 buffers
    clock structure: port B clock pins at 1.603 ns, aim 0.850 ns later
    clock structure: u_export_clock_mux root, registers' mean arrival 2.444 to 2.485 ns after balance, 18 buffers
    clock structure: u_ring_clock_mux root, registers' mean arrival 1.979 to 2.053 ns after balance, 16 buffers

Hold buffers: 2 and 643 at the tree stage, 1,194 and 3 at global route,
2,170 in the routed layout's repair; 4,012 in all.

Clock plan (``make clock-plan-check``), at slow::

    CLOCK PLAN PORT A PASS: 24 clock pins at least 0.250 ns early, least offset 0.827 ns
    CLOCK PLAN PORT B PASS: 4 clock pins at least 0.700 ns early, least offset 0.805 ns
    CLOCK PLAN INPUT SETUP PASS: 12 macro ports at least 0.300 ns, worst 1.274 ns

Per macro, in mbist:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pin
     - Arrival (ns)
     - Capture registers, least / mean / greatest (ns)
     - Offset (ns)
   * - ``u_slice0.u_way0``
     - A_CLK
     - 1.577
     - 64, 2.528 / 2.543 / 2.556
     - 0.951
   * - ``u_slice0.u_way1``
     - A_CLK
     - 1.570
     - 64, 2.537 / 2.544 / 2.555
     - 0.968
   * - ``u_slice1.u_way0``
     - A_CLK
     - 1.634
     - 64, 2.527 / 2.546 / 2.572
     - 0.893
   * - ``u_slice1.u_way1``
     - A_CLK
     - 1.646
     - 64, 2.524 / 2.548 / 2.573
     - 0.878
   * - ``u_slice2.u_way0``
     - A_CLK
     - 1.577
     - 64, 2.530 / 2.540 / 2.581
     - 0.953
   * - ``u_slice2.u_way1``
     - A_CLK
     - 1.583
     - 64, 2.522 / 2.533 / 2.546
     - 0.938
   * - ``u_slice3.u_way0``
     - A_CLK
     - 1.471
     - 64, 2.340 / 2.356 / 2.366
     - 0.869
   * - ``u_slice3.u_way1``
     - A_CLK
     - 1.472
     - 64, 2.341 / 2.359 / 2.370
     - 0.870
   * - ``u_slice4.u_way0``
     - A_CLK
     - 1.526
     - 64, 2.353 / 2.367 / 2.382
     - 0.827
   * - ``u_slice4.u_way1``
     - A_CLK
     - 1.508
     - 64, 2.358 / 2.368 / 2.379
     - 0.850
   * - ``u_export_queue.u_queue_high``
     - A_CLK / B_CLK
     - 1.477 / 1.511
     - 32, 2.368 / 2.415 / 2.445; 64, 2.317 / 2.330 / 2.348
     - 0.891 / 0.806
   * - ``u_export_queue.u_queue_low``
     - A_CLK / B_CLK
     - 1.478 / 1.510
     - 32, 2.371 / 2.422 / 2.447; 64, 2.315 / 2.332 / 2.350
     - 0.893 / 0.805

``A_BIST_CLK`` and ``B_BIST_CLK`` arrive with their port's clock pin.

Clock tree check (``make layout-checks``)::

    === clock tree, slow corner
    core_clk   register    7993    2.223    2.445    2.615    0.392
    core_clk   macro offsets before the register mean 0.798 to 0.974 ns
    exp_clk    macro offsets before the register mean 0.835 to 0.835 ns
    === clock tree, fast corner
    core_clk   register    7993    0.957    1.081    1.218    0.261

Skew: 392 ps at slow against 226 ps (100 ps times the tree's latency ratio
of 2.26) and 261 ps at fast against 100 ps, both missed; 2.0 gave 222 and
174 ps. The three layouts judged for skew gave 381 and 285 ps (trial A),
419 and 284 ps (trial A with the balance stage) and 392 and 261 ps (this
one); floorplan notes, Release 2.1, give the cause.

Idle split (``make idle-split``), before on the rebuilt 2.0 layout and after
on this one, at slow::

    2.0  slow corner: standard cells 20.436 mW at full load, 2.762 mW idle (13.52% of full load)
    2.0  core_clk  pin_to_gates               45    0.4374     0.3019   0.0002    0.7395    3.62%
    2.0  core_clk  gate_pins                 101    0.1511     0.0002   0.0002    0.1515    0.74%
    2.0  core_clk  macro_branches             13    0.0257     0.0414   0.0000    0.0671    0.33%
    2.0  core_clk  free_registers             53    0.1361     0.1494   0.0001    0.2856    1.40%
    2.0  core_clk  macros_and_registers        8    0.0816     0.1724   0.0000    0.2540    1.24%
    2.1  slow corner: standard cells 20.458 mW at full load, 2.455 mW idle (12.00% of full load)
    2.1  core_clk  pin_to_gates               41    0.1210     0.2281   0.0001    0.3492    1.71%
    2.1  core_clk  gate_pins                 105    0.1518     0.0002   0.0002    0.1522    0.74%
    2.1  core_clk  macro_branches              8    0.0797     0.2633   0.0000    0.3430    1.68%
    2.1  core_clk  free_registers             54    0.0853     0.2650   0.0001    0.3503    1.71%
    2.1  core_clk  macros_and_registers        0    0.0000     0.0000   0.0000    0.0000    0.00%

At typical the ratio is 13.86% on 2.0 and 12.30% on 2.1. The pin-to-gates
part fell by half, since the trunk holds no balancing delay; port A's
branch now runs on its own (0.343 mW at slow), where 2.0's trunk carried
the macros and eight registers (0.254 mW).

Own checks seen to fail on a bad input: ``scripts/hold_compare.py`` on a
layout dump line without a tab (``HOLD COMPARE FAIL: /tmp/bad.tsv:1 is not
'pin<TAB>slack'``), ``scripts/idle_split.py`` on a report cut short
(``IDLE SPLIT FAIL: slow: instance table sums to 1.4398 mW, the report's
total is 2.4852 mW``), and the clock plan check on the 2.0 layout (``make
clock-plan-check-fault``, port B at 0.600 ns).

.. image:: 014_routed.png
   :width: 600

The routed 2.1 layout, Metal4 and Metal5 (``make routed-picture
ROUTED_PICTURE=runs/014_routed.png
PICTURE_RESOLUTION=6``).

Power
-----

Sign-off's SYN-flood power by part, from its per-instance report
(``power/instances.tsv`` of each run), summed by instance name and cell; the
macros' added access power of the configuration (28.19 mW) comes on top of
the totals:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.0 (rebuilt, power check alone)
     - 2.1 (record run)
   * - Clock tree cells of the builder
     - 4,748 cells, 8.879 mW
     - 5,299 cells, 8.037 mW
   * - Clock cells laid by hand (heads, chains, port A's branch, groups)
     - none
     - 26 cells, 0.786 mW
   * - Padding buffers below the heads
     - none
     - 963 cells, 0.478 mW
   * - Clock gates
     - 108 cells, 0.411 mW
     - 112 cells, 0.452 mW
   * - Hold buffers
     - 7,226 cells, 0.970 mW
     - 4,012 cells, 0.590 mW
   * - Repair buffers
     - 6,568 cells, 1.690 mW
     - 6,394 cells, 1.671 mW
   * - Registers
     - 8,288 cells, 16.691 mW
     - 8,288 cells, 16.787 mW
   * - Other logic
     - 16,245 cells, 1.729 mW
     - 16,224 cells, 1.781 mW
   * - Macros (analysis)
     - 52.927 mW
     - 52.924 mW
   * - Total of the analysis
     - 83.380 mW
     - 83.591 mW

The split clock's own cells (1.26 mW by hand and in pads) cost more than the
smaller trees (-0.84 mW) and the fewer hold buffers (-0.38 mW) save. Trial G
came to 111.58 mW with leaves at 170 ps and heads of size 8 (registers
-0.12 mW, cells by hand -0.11 mW) and missed setup by 0.039 ns.

Sign-off
--------

``make signoff-run SIGNOFF_RUN_OPTIONS=--record SIGNOFF_JOBS=14`` on the
release layout, alone on the machine apart from the power table and the
self-test drop check for about fifteen minutes, took 73 minutes and wrote the
rows of ``flow_tracker-g133b`` in ``runs/signoff.csv``. With the kit's extra
DRC rules::

    PASS  lvs          11 of 11 items passed, 1801 s
    PASS  routing      6 of 6 items passed, 3471 s
    PASS  drc          3 of 3 items passed, 4393 s
    PASS  rtl          7 of 7 items passed, 1366 s
            note: not a full proof: 9 of 27849 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  clocks       29 of 29 items passed, 759 s
    PASS  frozen       4 of 4 items passed, 462 s
    FAIL  goals        8 of 11 items passed, 0 s
            fail setup_slack_ns: 0.1221 (at least 0.15)
            fail cell_area_um2: 8.4003e+05 (at most 8.4e+05)
            fail power_mw: 111.78 (at most 111.6)
    figures: ... cell_area_um2=8.4003e+05 ... power_mw=111.78 period_ns=7.5 setup_slack_ns=0.1221 hold_slack_ns=0.071822 ...
    SIGNOFF FAIL flow_tracker-g133b (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, bench,
antenna, equiv, grid, macros, coverage (99.0% lines, 97.9% branches),
parasitics, electrical, crossings, corners, slack, gatesim (24 of 24),
power, exceptions, constrained, sdc and ir (0.351% at 111.78 mW). The worst
setup paths at slow are the enables of gates at the root::

    0.1221 annot_ready -> u_annotation_queue.u_output_gate.u_cell (func)
    0.1406 u_core_reset.second$_DFF_PN0_ -> u_export_queue.u_backlog_gate.u_cell

The port's budget counts from the registers' mean arrival, 2.4 ns at slow,
while the gate's clock pin stands at the root, about 0.35 ns from the clock
pin. Trial F read +0.190 ns there after its routed repair had resized 27
cells on those paths; the release layout's routed repair, held to misses,
left them, and with a floor of 0.2 ns the same repair spent 1,640 buffers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
     - Goal or target of 2.1
   * - Setup slack, sign-off
     - +0.068 ns
     - +0.122 ns
     - at least +0.15 ns: missed
   * - Hold slack, sign-off
     - +0.071 ns
     - +0.072 ns
     - not negative
   * - Cell area, sign-off
     - 879,915 um2
     - 840,035 um2
     - at most 840,000 um2: missed by 35 um2
   * - SYN-flood power, sign-off
     - 111.57 mW (release run)
     - 111.78 mW
     - at most 111.6 mW: missed
   * - Hold buffers
     - 7,226
     - 4,012
     - counted
   * - Idle over full load, slow / typical
     - 13.52% / 13.86%
     - 12.00% / 12.30%
     - at most 13.0%
   * - Port A least offset, slow
     - 0.270 ns
     - 0.827 ns
     - at least 0.25 ns
   * - Port B least offset, slow, mbist
     - 0.600 ns
     - 0.805 ns
     - at least 0.70 ns
   * - ``core_clk`` register skew, slow / fast
     - 222 / 174 ps
     - 392 / 261 ps
     - 226 / 100 ps: missed
   * - Clock tree cells (builder, by hand, pads)
     - 4,748
     - 5,299, 26, 963
     -
   * - Static drop at SYN-flood power, sign-off
     - 0.498% at 111.6 mW
     - 0.351% at 111.78 mW
     - at most 1.6%
   * - Self-test drop, own check
     - 0.759% / 0.643%
     - 0.668% / 0.707%
     - at most 2%
   * - Power table, typical: idle, SYN flood, self-test
     - 3.83, 105.76, 123.92 mW
     - 3.44, 106.01, 123.16 mW
     -

Release run
-----------

Release 2.1 is commit 68781fc. ``make signoff SIGNOFF_RUN_OPTIONS=--release``
on a clean clone of it, with the locked files beside it, took 123 minutes (7,353 s): 63 minutes of builds, then 59 minutes for 2.1's sign-off (3,552 s), with its own steps beside it for the first 10 minutes.
The clone was made at fc933d5 and moved to 68781fc, which adds only
documents and ``runs/signoff.csv``, while the layouts were being built and
before any step read either. It rebuilt 1.0, 1.1 and 2.0 with their digests
(``digests: 3 passed, 0 failed``) and 2.1 with the record run's netlist and
DEF (sha256 5dcbea4c and f85a1075). Its sign-off of 2.1 with the release
bars gave::

    SIGNOFF FAIL flow_tracker-g133b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

that is, the goals that the record run missed, setup, cell area and power,
and no other failure. 2.1's own steps gave ``2.1: 9 passed, 1 failed``: the
idle split ran on the placed netlist, which has no clock tree, since the
step list named it without the routed stage; commit bf09694 runs it on the
routed layout, where it gives 12.00% and 12.30% (2.1 layout). The steps
after the sign-off gave ``2.1 after sign-off: 2 passed, 0 failed``. The drop maps need Python's matplotlib, which this machine lacked until it was installed while the sign-off ran, before the step. The sign-off runs of 1.0, 1.1 and 2.0 on
this clone (``make signoff-earlier``) were not run for this release.




