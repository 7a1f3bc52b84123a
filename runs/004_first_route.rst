First route
===========

The first netlist (36,076 cells, before clock gating throughout) was taken
from detailed placement through the clock tree, global and detailed routing,
the ECO stage, fill and the hand-off views. The floorplan notes hold every
figure. This record keeps what decided the flow.

Global route
------------

The first trial used layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2
to Metal5 and overflowed badly (1,174 edges over the adjusted capacity by
1,477 tracks), then stopped at filler placement. The congestion report put the
overflow on north-south edges: that traffic has only the 100 um channel
between the columns and Metal5 over the macros. Lower adjustments on Metal2
and Metal3 took it to 200 and 485 edges, and global-route-only probes on the
clock tree database with Metal4 and Metal5 left unadjusted took it to 138, 15
and 3 edges. The flow keeps 0.4 on Metal2 and Metal3 and none on Metal4 and
Metal5.

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   Number of violations = 0
   ROUTE VIOLATIONS 0 / ANTENNA VIOLATIONS 0 / WIRING FAULTS 0
   Total wire length = 4082643 um

ECO
---

The flow repairs with the functional constraints only. In the MBIST mode the
export registers run on ``core_clk`` (8.474 ns, not 10 ns), and the path from
the queue's read data to ``exp_tdata[58]`` missed setup by 0.341 ns after
extraction. The ECO stage now times all four modes in one session, a scene per
mode and corner, and repairs only what fails. The first ECO runs had two
faults of their own: extraction did not annotate the timer, so the stage timed
ideal wires, saw a false hold miss of -0.729 ns and resized 2,152 cells for
nothing; it now reads the SPEF back. And refilling after rerouting left runs of
plain filler that could hold a decap; the stage now refills before routing.

.. code-block:: text

   mbist_slow setup -0.341
   ECO reroutes 8 nets
   ROUTE VIOLATIONS 0

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - func
     - +0.722 / +0.063
     - +2.879 / +0.068
   * - shift
     - +8.028 / +0.063
     - +8.301 / +0.068
   * - capture
     - +8.028 / +0.063
     - +8.301 / +0.068
   * - mbist
     - +0.181 / +0.063
     - +2.239 / +0.068

These figures come from the flow's own extraction and timing, not from the
sign-off command, which did not run on this layout.

Fill
----

The project's fill script measured Metal2 at 34.4% against the kit's minimum
of 35%; the other metals lay between 35.8% and 40.9%. Routes leave too few
two-track gaps for bars at 0.45 um spacing. The kit's density deck was not run
on this GDS. DRC, LVS, IR drop and equivalence of the routed netlist were not
run either.
