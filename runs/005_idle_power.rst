Idle power and the clock tree
=============================

The own idle-power check on the first routed gated layout measured idle at
21.8% of full-load standard-cell power at the slow corner and 22.3% at
typical, against the limit of 15%. The RTL gates 98.4% of the registers, and
only 424 of 8,387 flops saw a clock edge in idle. The power went to the tree:

* the tree builder placed the 108 clock gates 400 to 2,400 um from the
  ``core_clk`` pin, 8 to 15 cells deep, so 490 buffers above the gates ran on
  every edge (3.45 of the 5.52 mW idle);
* the 182 spare-group flops hung directly on ``core_clk`` (0.745 mW).

Fixes, in one run:

* Each clock gate is moved beside its clock's source (the ``core_clk`` pin or
  its domain's root mux), legalized and fixed before the tree is built, since
  the builder otherwise moves gates back towards their registers. A trial that
  left them free reached only 12.2% at the clock tree stage.
* The spare flops take their clock from the self-test gate, which is closed in
  functional operation. Tying the clock pin off left an unclocked register pin,
  which the timer reports and sign-off's ``constrained`` check would fail.
* The spare tie nets got names of their own (``spare_N_tied_M``). The old names
  equalled instance names, which broke the parasitics read and, in the first
  whole sign-off run, the netlist reads of the equivalence, structure,
  crossings and gate-level checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - idle ratio after the tree, slow / typical (estimate)
     - 19.1% / 19.6%
     - 10.7% / 10.8%
   * - idle ratio routed, slow / typical
     - 21.8% / 22.3%
     - 11.7% / 11.7%
   * - idle / full power routed, slow
     - 5.52 / 25.3 mW
     - 2.69 / 23.06 mW
   * - buffers running in idle
     - 490, plus 182 spare flops
     - 171
   * - register clock latency, extracted, slow (min / mean / max)
     - 1.955 / 2.141 / 2.364 ns
     - 2.217 / 2.420 / 2.626 ns
   * - global route edges over capacity
     - 355 by 656 tracks
     - 492 by 1,204 tracks, all with free tracks
   * - func slow setup / hold
     - +0.859 / +0.161 ns
     - +0.643 / +0.134 ns
   * - mbist slow setup / hold
     - +0.236 / +0.161 ns
     - +0.154 / +0.134 ns

The gates now get the clock up to 2.07 ns before their last register, so
their enable paths started at -3.05 ns after the tree and were repaired in that
stage. The "before" routed ratio comes from the earlier layout's parasitics
with the spare tie coupling lines dropped, in a one-off run, since the check
stops on that layout's name clash. The figures after come from the flow's own
extraction in a scratch layout folder; the committed flow was then rebuilt in
full for the whole sign-off run.
