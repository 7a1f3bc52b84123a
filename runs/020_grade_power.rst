The grade's power goal on the layout of the tree
================================================

The grade's layout of the tree (RTL of b17998b, flow of 3afc632) took
111.72 mW at the SYN flood against the goal of at most 111.6 mW that
releases 2.1 and 2.2 set, and its sign-off stayed open on that goal. The RTL,
constraints and sign-off configuration did not change. The figures below
come from the flow of commit 7ba28d9 (run ``grade record``, the grade's
rows of ``runs/signoff.csv``); the run that each other figure comes from is
named beside it. Trials are named by what they changed; their flows were not
committed.

Where the power went
--------------------

Sign-off's power analysis (power group, typical corner, SYN flood) by
instance, on the layout of 3afc632 (111.72 mW):

* flops 16.93 mW, the macros' analysis 52.92 mW (sign-off counts their
  accesses, 81.11 mW, in its place);
* the tree levels above the cluster drivers 5.71 mW (1,449 cells), the
  cluster drivers 2.44 mW (3,820 cells), padding buffers 0.40 mW, hand-laid
  clock cells 0.81 mW, clock gates 0.44 mW;
* hold buffers 0.32 mW (1,213), of which 0.24 mW in the 348 before the
  macros' port A inputs (0.20 mW before ``A_ADDR``), whose nets toggle on
  every lookup;
* repair buffers 1.73 mW, other logic, fill and decap 1.73 mW.

The cluster drivers each clocked 2.2 registers on average: of 3,819 cluster
nets, 1,040 reached one register and none more than six, though a cluster
may hold eight. Each of the grade's 106 branches gets a tree of its own, and
a branch's registers lie among the other branches' registers, so a cluster
of at most 60 um (``clock_cluster_diameter``) found few of its own. The
levels above then drove 3,819 inputs over 257 mm of wire below the spaced
upper half of the trees (typical extraction: 33.1 pF, against 25.0 pF on
the upper half's 222 mm).

Attempts
--------

Each was judged on sign-off's power group (``--only power``) and the
project's clock check, against at most 111.6 mW and a clock check no wider
than release 2.2's 237 ps at slow and 209 ps at fast.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it aimed at
     - Result
   * - The spaced rule on every level of the trees above the cluster
       drivers (``-apply_ndr full``, the builder's default is the upper half)
     - the lower levels' wire: 0.137 against 0.119 fF/um on Metal4 and
       0.118 against 0.104 on Metal5, plain against spaced
     - tree levels -0.124 mW as measured, but 111.95 mW: the router bent
       the spaced lower levels, one branch's subtrees came 0.23 ns apart
       (``u_slice1.u_chain_gate``), the clock check read 312 and 301 ps,
       and more hold buffers stayed (1,884, +0.25 mW). Not kept. It also
       showed the recover stage's fault below.
   * - The tree's slew aim 0.18 ns at slow (0.14)
     - clusters held back by the drivers' slew
     - clock check 400 and 324 ps. Not kept; power not measured.
   * - Clusters of up to 120 um (``clock_cluster_diameter``, 60)
     - the cluster count above
     - 111.55 mW; clock check 217 and 199 ps. Kept (76c99ed).
   * - Hold buffers stepped down a ladder of smaller delay cells where the
       slack allows (on the layout with 60 um clusters)
     - the hold buffers before the macros' inputs, 0.16 ns of hold at fast
       over the floor (median)
     - -0.015 mW; the clock check at slow read 250 ps. Not kept.
   * - One port A leaf buffer for each macro (``macro_branch_group`` 2, 6)
     - the macros' hold time, which grows with their clock pin's slew
       (0.36 ns at slow there)
     - setup -0.048 and hold -0.167 ns before the last stage, which then
       stopped (STA-2200 in ``final.tcl``, a pin that it looked up was not
       found). Not judged further.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - What it gave
   * - The recover stage judges each hold buffer in every scene, and the
       buffers of a chain (joined output to input) together
     - 37ff238
     - on the trial with the spaced rule on every level, the old rule took
       all five buffers of the chain before ``u_slice1.u_way1``
       ``A_ADDR[0]`` out and left -0.62 ns at slow, which the last stage's
       single delay cell cannot mend; on the layout of 3afc632 it keeps
       1,510 of 3,524 (1,213), the last stage mends 33 endpoints (224),
       111.71 mW. Its check that the scenes' slacks agree with the timer's
       own failed on its first version, which paired arrival and required
       times by clock edge and missed other modes' paths
   * - Clusters of up to 120 um
     - 76c99ed
     - 2,603 cluster drivers (three or four registers each), tree levels
       above them -0.48 mW; the same DEF and netlist from two runs in two
       folders
   * - The gates and final stages repair the test pins' nets with func's
       constants lifted
     - 7ba28d9
     - the tree stage had left an inverter of ``test_mode``'s tree at
       ``sg13g2_inv_1``, and sign-off read 3.28 ns of slew on its loads
       (electrical failed on 12 pins; that record run was stopped). Done
       in the final stage alone, the repair put registers of
       ``u_slice1.write_stage`` 20 ps later (clock check 237.4 ps at slow);
       done first in the gates stage, the trims balance it

Power by part against the layout of 3afc632
-------------------------------------------

Sign-off's power group (typical, SYN flood), by instance, the layout of
3afc632 against this one:

.. list-table::
   :header-rows: 1

   * - Part
     - 3afc632
     - 7ba28d9
     - Difference
   * - Tree levels above the cluster drivers
     - 5.713 mW (1,449)
     - 5.232 mW (1,097)
     - -0.481 mW
   * - Cluster drivers
     - 2.440 mW (3,820)
     - 2.510 mW (2,603)
     - +0.070 mW: longer cluster wires (switching +0.168, internal -0.098)
   * - Padding buffers
     - 0.404 mW (780)
     - 0.524 mW (1,031)
     - +0.120 mW
   * - Repair buffers
     - 1.730 mW
     - 1.901 mW
     - +0.171 mW
   * - Flops, hold buffers, clock gates, hand-laid clock cells, other
       logic, fill and decap
     - 20.225 mW
     - 20.176 mW
     - -0.049 mW (hold buffers 0.323 against 0.314 mW, 1,213 against
       1,438)
   * - Sign-off's total, the macros' counted accesses (81.11 mW) in place of
       their analysis
     - 111.72 mW
     - 111.55 mW
     - -0.17 mW

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Before (layout of 3afc632)
     - After
   * - Sign-off's goals check on the grade with the row
       ``flow_tracker-g133c:goals:power_mw`` out of ``tb/pending``
     - the item fails, ``fail power_mw: 111.72 (at most 111.6)``; the row
       made the check open (run record "The grade's goals on the layout of
       the tree", record run)
     - the row removed, ``PASS goals 11 of 11``: power_mw 111.55, setup
       0.1554
   * - Clock check, grade, against 237 ps at slow and 209 ps at fast
       (release 2.2's)
     - 223 ps slow, 206 ps fast
     - 211 ps slow, 205 ps fast
   * - Root gates' enable paths (``make gate-path-report``), at least
       0.15 ns
     - least +0.228 ns
     - least +0.330 ns in func and +0.329 ns in mbist, at
       ``u_annotation_queue.u_output_gate``

Layout
------

.. image:: 020_routed.png
   :width: 480

The grade (Metal4 and Metal5, ``make routed-picture`` at 6 um a pixel).

Stages on the record layout (their logs):

* clock_tree: leaves aim at 140 ps of slew at the registers and drive 8
  pins at most; 2,603 cluster drivers
* gates: test pins' nets, least slew slack -36.3% and capacitance -81.6%
  of their limits with func's constants lifted, 25.0% and 40.5% after the
  repair; ``gate u_annotation_queue.u_output_gate.u_cell enable slack
  -0.250 ns, 4 of 14 padding buffers (0.107 ns each) moved above it``, and
  1 of 10 above ``u_meta_ingress.u_input_gate``
* trim: ``target mean 2.6756 ns, planned register spread 0.223 ns at
  slow``; 48 out, 2 in
* retrim: ``target mean 2.6845 ns, planned register spread 0.242 ns at
  slow``; 5 out, 5 in
* recover: 3,318 chains of 4,327 hold buffers; 2,889 out, 1,438 kept
* downsize: 997 cells take a smaller cell, 3,182 um2 less; 94 on untimed
  outputs keep their size
* final: test pins' nets 14.8% of slew limit with the constants lifted,
  26.2% after; 24 endpoints under the 0.05 ns hold floor mended with one
  delay cell each; worst setup +0.129 ns and hold +0.050 ns on its
  extraction; 120 nets laid again, 0 route markers

Sign-off
--------

Record run (``make signoff-run SIGNOFF_RUN_OPTIONS=--record``, 8 cores),
which wrote the grade's rows of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS flow_tracker-g133c: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  electrical   37 of 37 items passed, 363 s
    PASS  drc          3 of 3 items passed, 2195 s
    PASS  goals        11 of 11 items passed, 0 s
    setup/mbist/slow 0.1554 ns, exp_tready to u_export_queue.exp_tdata[28]/D (func 0.30447 ns, annot_ready to u_annotation_queue.annot_data[4]/D)
    hold/func/fast   0.038428 ns, u_slice1.write_stage[2] to u_slice1.u_way0.u_macro/A_DIN[2] (mbist the same)
    power_mw 111.55, cell_area_um2 815723, ir VDD 0.329% VSS 0.311%, synth_cells 22866, logic_cells 22251
    mutants 29 of 30, control 20 of 20; coverage lines 99.0%, branches 97.9%; gatesim 24 of 24; lvs 11 of 11
    clock slew 109.48 ps at typical (at most 150)

Its sign-off's crossing check passes 13 of 13 on signoff 1.6d; its help
still leaves reset-domain crossings out, so the ``tool:`` row
``reset_crossings`` stays. Drop maps (``make ir-maps``) at 1.25 times the
power: ``VDD`` 0.411%, ``VSS`` 0.389%; self-test ``VDD`` 0.598%, ``VSS``
1.256% (at the ``core_clk`` root's corner of the west edge, within the 2%
of design review R12; 0.916% on the layout of 3afc632). Macro access
power 81.07 mW (``make macro-power-signoff``).

The first record run of this layout, at 76c99ed, failed electrical (12 pins
over the slew limit on ``test_mode``'s tree) and was stopped during its DRC;
7ba28d9 mends it.

Own checks on the same layout
-----------------------------

Steps ``own-checks-routed``, ``layout-checks``, ``floorplan-check``,
``macro-inputs-check``, ``reset-crossings-check``, ``views-check``,
``clock-plan-check``, ``idle-split-routed``, ``timebase-check``,
``power-table`` (10 passed, 0 failed), ``gate-path-report`` on the record
run's parasitics and constraints, ``macro-power-signoff`` and ``ir-maps``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (layout of 3afc632 in brackets)
   * - Clock check, ``core_clk`` registers
     - 211 ps at slow (2.371 to 2.582 ns), 205 ps at fast (1.014 to 1.219
       ns) (223 and 206 ps)
   * - Root gates' enable paths
     - least +0.330 ns in func (112 pins), +0.329 ns in mbist (109 timed, 3
       held constant) (+0.228 ns)
   * - Clock plan
     - port A 0.721 ns least (0.491 ns), port B 0.797 ns (0.813 ns), setup
       into the macros' inputs 0.741 ns least (0.696 ns)
   * - Idle ratio
     - 12.0% slow, 12.4% typical (12.1% and 12.4%)
   * - Self-test drop
     - ``VDD`` 0.598%, ``VSS`` 1.256% (0.644% and 0.916%)
   * - Scan
     - four chains of 1,015 and four of 1,014 flops, shifted through
   * - Spares, decap
     - 189 groups, 137.2 um; no run of filler with room for a decap
   * - Time base
     - aged 1012.1 us after a 1000 us timeout
   * - Power table, SYN flood, typical
     - 105.75 mW: standard cells 14.99, clock 9.64, macros 81.12 mW (105.90
       mW: 14.85, 9.93, 81.12)

The 2,048-flow part
-------------------

None of the files that the part's flow reads changed after its record run
(flow of 5c06d02): the changes are to ``flow/g133.tcl`` and to the stages on
the routed database, which the part does not run. Its record run (run
record "The grade's goals on the layout of the tree") stands.
