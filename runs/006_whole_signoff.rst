Whole sign-off
==============

The committed flow was rebuilt from synthesis to the filled GDS on the gated
netlist, with the clock gates at their sources and the cut metal fill, and the
sign-off command ran every check on it (``signoff run
signoff/flow_tracker.toml --record``). It took about 40 minutes. The verdict
was SIGNOFF FAIL, with 22 checks passed. Five checks failed only because their
pending rows had nothing left under them (crossings, power, IR drop,
parasitics and record), and the rows are gone now. Three stay open:

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed
         fail synth/test=backpressure: fails from seed2, seed3: record of packet 2200 left ahead of record of packet 2199
   OPEN  drc          3 of 8 items passed
         fail rule/M2Fil.a1: 1088 of 'Min. Metal2:filler width = 1.00'
         (M1Fil.a1 14, M3Fil.a1 371, M4Fil.a1 30, M5Fil.a1 10)
   OPEN  electrical   32 of 37 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst u_slice2.g_staging[3].u_entry_gate.u_cell/SCE 2.517 ns (at most 2.507)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: exp_rst_n, ring_rst_n

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, every mode and corner
     - +0.002 ns (mbist, slow); func slow +0.278 ns
   * - worst hold slack
     - +0.046 ns (fast)
   * - power, SYN-flood run, typical corner
     - 14.82 mW (macros 5.49, clock 3.29)
   * - static IR drop
     - 0.10% (1.2 mV), limit 1.6%
   * - LVS
     - clean, macros as black boxes
   * - router markers, antenna
     - 0, 0
   * - coverage
     - 99.0% lines, 97.7% branches
   * - mutants
     - 86.7% of 30, 100% of 20 in control
   * - core, utilization
     - 2,620.8 x 1,750.1 um, 57.4% placed
   * - wire length
     - 3.95 m

Causes, as far as read:

* The gate-level failure reproduces on the RTL with the same seeds, which the
  bench uses to vary its traffic. The default seed never reaches the case, so
  the RTL bench passes; a record-order fault under back-pressure is open in the
  design.
* The fill-width markers are pieces of cut fill narrower than 1 um. The cut
  removes parts under the least width per cell, but not slivers that the cut
  itself leaves at the edges of the free space.
* The six slew pins hang on the ``test_mode`` net, which reaches all 108 clock
  gates; the flow repairs slew with the functional constraints, where the pin
  is a constant. The two reset ports lost their input buffers to timing repair
  after the tree. The flow now buffers every non-clock input and keeps those
  buffers; that change came after this run.

The own checks ran on the same routed netlist: the scan shift through all
eight chains, the four-state reset simulation of the RTL and the netlist, and
the idle power ratio (11.7% at slow and at typical, limit 15%) all passed.

The gate-level failure was traced to the bench. Both RSTs found no free
staging entry, both records waited in the table, and the scanner sent them in
set order from wherever its pointer stood, which the specification allows
(Export staging and the queue; Aging). The bench still held them to packet
order because it had labelled them as closes. It now judges a record that did
not leave at its close as a scanner export, still exactly once and word for
word. With that change the backpressure run passes from seeds 1 to 10, and
sign-off's gate-level check alone, rerun on the same two netlists, passed all
twelve runs from every start:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 79 s
         fail pending/*: nothing fails under the pending row flow_tracker:gatesim: remove the row

The row is gone. Still seen: with a random initial state in the RTL
simulation, an output whose reset synchronizer starts asserted keeps its start
value until the first clock edge, since the internal reset then never falls
and no reset event reaches the output register. In silicon the reset acts on
its level. Sign-off's gate-level runs from random starts do not show it.
