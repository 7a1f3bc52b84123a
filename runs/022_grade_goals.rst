The grade's goals with the 5 um edge buses
==========================================

With the TopMetal2 edge buses 5 um apart (flow of 8d84dfd) the grade's
layout of the tree missed two of release 2.2's goals that its layout with
4 um buses had met: setup +0.146 ns against at least +0.15 and power
111.69 mW against at most 111.6 mW. ``make gate-path-report`` failed its
comparison with sign-off, and the clock check read 237 ps at slow (222 ps
derived) on the grade and 328 ps on the 2,048-flow part (249 ps listed).
The RTL (b17998b), constraints and sign-off configurations did not change.
A clean rebuild of 5c07e1f gave the record's figures again.

Why a change to the buses reaches the clock tree
------------------------------------------------

The stages up to ``spare_cells`` give the same netlist and placement with
either bus. The layout tool's estimates, which the tree builder decides on,
foretell extraction from the platform's rules, and they read the grid's
TopMetal2. On the ``spare_cells`` database of 8d84dfd:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - Estimated SPEF with and without the 56 TopMetal2 shapes, the grade's
       session settings
     - 154,000 lines differ; nets' capacitance by about 0.01 to 0.03% where
       read
   * - The same without the layout session's rules and the grade's settings
     - equal
   * - The ``clock_tree`` stage again, on the same database
     - the same tree: branch means 2.391 to 2.483 ns, 1,050 padding buffers
   * - The same, after 30,000 strings had been allocated first
     - the same tree
   * - The same, with the 56 TopMetal2 shapes taken out first
     - another tree: 2.353 to 2.445 ns, 1,016 padding buffers

So the figures that the tree's draw moves (the port A offset, the hold
repairs, the clock spread, a few tenths of a milliwatt) are those of one
layout. Winning them back means a margin over such draws, which the changes
below aim at; where they could not give one, the figure is listed.

The figures before
------------------

Sign-off's timing and power groups (``--only timing,power``) on the rebuilt
layout of 8d84dfd:

* worst setup +0.1459 ns: ``u_slice2.u_way1.u_macro/A_DOUT[63]`` into
  ``u_slice2.capture[127]``. That register stood 700 um from its pin (1,010
  um at global placement, where the placer times every path as failing);
  the next capture read keeps +0.499 ns on the layout's extraction. After
  it: func +0.251 ns, mbist +0.211 ns (``exp_tready`` into
  ``u_export_queue.exp_tdata[59]``);
* power 111.69 mW: padding buffers 0.52 mW (1,025), hold buffers 0.37 mW
  (1,875), tree levels above the cluster drivers 5.28 mW, cluster drivers
  2.52 mW, repair buffers about 2.0 mW (instances of the power group);
* the gate-path report's session, in the layout tool's timer, read 12 of
  the 112 enable pins in func 3 to 30 ps apart from sign-off's facts on the
  same DEF, parasitics and constraints; the same script in OpenROAD read all
  112 as sign-off did.

Attempts
--------

Each attempt was judged on sign-off's timing and power groups and the
project's clock check. "a1" and so on name the layouts.

.. list-table::
   :header-rows: 1

   * - Layout, change
     - Aimed at
     - Result
   * - a1: a register that is the only load of a macro output pin stands
       at that pin (global placement; fb783fa)
     - the capture read 0.33 ns short of its neighbours
     - 1 of 642 registers moved; setup func +0.252, mbist +0.197 ns
       (``exp_tready`` into ``read_gray[2]``); power 111.63 mW; clock check
       241 ps at slow; least port A offset 0.575 ns; 232 endpoints mended
       by the last stage. Kept.
   * - a2: the pipeline gates copied for the north half of each column,
       the address gate for the east column (95a831a, reverted f26d3b9)
     - the widest branches, which bound the trim of the branch means
     - those branches narrowed (0.196 to 0.122 ns, 0.146 to 0.109 ns), but
       others came out of routing wider (0.195 and 0.193 ns); retrim
       planned 0.259 ns, clock check 253 ps; power 112.17 mW (nine more
       gates, their trees and padding); setup in mbist +0.146 ns
       (``exp_tready`` into ``exp_tdata[37]``). Not kept.
   * - a3: the last stage's setup floor and the downsize keep at 0.17 ns
       (0.12 and 0.15); chains of kept hold buffers in one cell (0f9f9c9)
     - the ``exp_tready`` paths, which the extraction reads 0.05 to 0.08
       ns under sign-off and the draws put at +0.146 to +0.211 ns; hold
       power
     - setup +0.208 ns (mbist, ``exp_tready`` into the queue macros'
       ``B_MEN``), func +0.243 ns; 130 of 197 chains in one cell (303
       buffers out, 130 cells in; the others went back as they were);
       power 111.64 mW. Kept.
   * - a4: repair buffers that paths no longer need taken out (0f9f9c9,
       4d732ff)
     - repair buffers, about 2 mW
     - 32 of 39 buffers with 8 loads or fewer within 60 um; the first form
       stopped (STA-2200) on two such buffers in a row. Kept; the record
       run is on this layout.
   * - The 2,048-flow part's balance to 210 and 160 ps (240 and 170 ps)
       on global routes (38e3e88, reverted 4864893)
     - its routed spread, 253 ps at slow on a1's placement against a
       balance of 243 ps
     - balance 214 ps at slow, routed 304 ps. Not kept.

Record runs
-----------

``make signoff SIGNOFF_RUN_OPTIONS=--record SIGNOFF_JOBS=8`` at 4a70f11
(flow of 4d732ff, RTL of b17998b), "grade record" and "2K record".

Grade, sign-off::

    PASS  drc          4 of 4 items passed, 5554 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail power_mw: 111.64 (at most 111.6) [open: ...]
    SIGNOFF OPEN flow_tracker-g133c (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 8d84dfd
     - Flow of 4d732ff
     - Bar
   * - Setup, worst
     - +0.146 ns (func and mbist)
     - +0.212 ns (mbist, ``exp_tready`` into
       ``u_export_queue.exp_tdata[45]``); func +0.299 ns
     - at least +0.15 ns: met
   * - Power, SYN flood
     - 111.69 mW
     - 111.64 mW (clock group 9.67 mW)
     - at most 111.6 mW: missed
   * - Hold
     - +0.017 ns
     - +0.038 ns (``A_ADDR[3]`` of ``u_slice1.u_way1``, fast)
     - not negative
   * - Cell area
     - 815,934 um2
     - 807,263 um2
     - at most 840,000 um2
   * - IR drop, SYN flood
     - 0.358% ``VDD``
     - 0.461% ``VDD``, 0.288% ``VSS``
     - at most 1.6%
   * - DRC, own TM2.bR deck included
     - 0 markers
     - 0 markers (``own/topmetal2_wide``: 1 rule ran)
     - none
   * - Gate-path report (after sign-off)
     - failed its comparison at 2 of 13 pins, stopped after func
     - func +0.336 ns, mbist +0.331 ns; 12 and 11 judged pins within 2 ps
     - passes, at least +0.15 ns: met
   * - Clock check, slow / fast
     - 237 / 186 ps
     - 237 / 208 ps (191 ps at fast without the spare flops)
     - 222 / 205 ps: missed, the check fails
   * - Port A offset, least (clock plan check)
     - 0.655 ns
     - 0.441 ns
     - at least 0.25 ns
   * - Hold buffers
     - 1,648 of 3,867 kept; 227 endpoints mended
     - 1,465 of 4,579 kept, 130 chains (303 buffers) in one cell each;
       203 endpoints mended
     - no limit
   * - Self-test drop, ``VDD`` / ``VSS``
     - 0.612% / 1.279%
     - 0.615% / 0.812%
     - at most 2%
   * - Idle, slow / typical
     - 12.3% / 12.6%
     - 12.3% / 12.6%
     - at most 15%

The grade's own steps: 9 of 10 passed; ``layout-checks`` failed on its
spread bound (``FAIL spread core_clk registers spread 237 ps at slow, over
the bound of 222 ps``; the fast corner, run alone afterwards on the same
layout, reads 208 ps against 205). The steps after sign-off passed 3 of 3
(``macro-power-signoff``, ``ir-maps``, ``gate-path-report``).

2,048-flow part. The same record run built the part with the registers
at the macro outputs moved (30 of its 64, its queue's port A captures, 45 to
71 um), which gave it another layout. Its own steps failed two checks
before its sign-off ended, and the run was stopped:

* idle standard-cell power ``IDLE POWER FAIL: idle above 15% of full load
  (slow corner 15.5%, typical corner 16.0%)``, where its layout of the flow
  of 8d84dfd read 14.2% at typical;
* clock check ``FAIL spread core_clk registers spread 253 ps at slow, over
  the bound of 249 ps`` (202 ps at fast, on the layout of a1's placement).

The part's setup did not need the step (+0.354 ns on 8d84dfd), so the step
became a setting of the grade (d76299a) and the part keeps its layout of the
flow of 8d84dfd, whose figures its README section gives: SIGNOFF PASS,
clock check 328 and 188 ps, idle 14.2% at typical. Built again on the flow
of d76299a, the part's layout gave sign-off's timing and power groups
(``--only timing,power``) the same setup (+0.353923 ns), hold (+0.072068
ns) and power (103.28 mW) as that record; its whole sign-off was not run
again in this series.

The grade, built again from the start on the flow of d76299a (where the
register step became a grade setting), gave a final DEF and netlist equal
byte for byte to those of the record run.


Layout
------

.. image:: 022_routed.png
   :width: 480

The grade (Metal4 and Metal5, at 6 um a pixel, drawn with
``scripts/layout_picture.tcl`` from the final stage's DEF of the record).
