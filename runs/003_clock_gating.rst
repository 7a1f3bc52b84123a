Clock gating throughout
=======================

The first synthesis left about 6,300 registers without a clock gate, among
them the 2,423 port counter bits, which synthesis built as memory rows written
at a run-time index, and the compare and staging registers of the slices. In
idle nearly all of them would still see every clock edge. The RTL was changed
to put every enabled bank behind a gate: one gate per port in the statistics,
one per staging entry and per export chain stage in the slices, gates on the
compare, ingress, scheduler, aging, annotation, queue, register and ring
banks, and a self-test gate for the MBIST controller. The gates in front of
flops with an asynchronous reset also open while that reset is low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - registers
     - 8,097
     - 8,097
   * - registers behind a gate
     - 1,804 (22.3%)
     - 7,968 (98.4%)
   * - cells
     - 36,076
     - 22,845
   * - cell area (um2)
     - 653,086
     - 539,113
   * - clock gates
     - 40
     - 108
   * - worst slack, detailed placement
     - +0.694 ns
     - +0.247 ns

The cell count fell because a gated bank needs no hold multiplexer per bit.
The 129 registers left free are 63 synchronizer stages, 25 that must run in
idle (tick and interval counters, the pending visit flag), the slot phase flag
and 40 single-bit flags and small state machines where a gate would cost more
than it saves. The placed netlist was proved equal to the RTL, and the macro
input rule still held. Intermediate commits of this change broke the ``ring``
and ``aging`` bench runs in the sign-off simulator (configuration registers
came up zero behind their new gates); the last commit of the change fixed it.
The idle-power ratio itself was not measured in this run.

The committed flow was run again on the gated netlist (synthesis to detailed
placement, then each mode timed with its own constraints, clocks ideal):

.. code-block:: text

   func:    worst slack max  0.234  tns max  0.000
   shift:   worst slack max  7.751  tns max  0.000
   capture: worst slack max  7.751  tns max  0.000
   mbist:   worst slack max -0.233  tns max -0.441
   all:     worst slack min -0.664 (hold, ideal clocks)

Every mode stays within the trial netlist's bound of -0.42 ns. The MBIST mode's
worst path is the one that misses.
