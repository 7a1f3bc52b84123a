First synthesis
===============

The full RTL was synthesized once all units had landed, at the slow corner
with the functional constraints, keeping every register and its polarity.

.. code-block:: text

   cells 36076
   cell_area_um2 653086.2
   registers 8097
   clock_gates 40
   macros 12
   macro_area_um2 1802324.3
   setup_wns_ns -1.116
   setup_tns_ns -66.515

The slack is the synthesis tool's figure from fan-out alone, before any
repair. Its own layout estimate met the period by 0.17 ns. The worst path ran
from the metadata input register through the seeded hash into the packet
register of the ingress unit, and the second through the export drop counter
of the register file. Both were shortened in the RTL (ingress and time-base
paths) before the placement trials.

The count is above the plan's estimate of about 27,000 synthesized cells. Only
40 clock gates were inferred, covering about 1,800 of the 8,097 registers, so
most enabled banks were built with a hold multiplexer per bit. That decided the
clock gating run below.

The netlist rule that no flop with a live asynchronous reset feeds a functional
SRAM input held on this netlist (848 input bits, 0 violations, two read-only
queue ports left out). The rule was seen to fail on a small netlist whose
address flops had an asynchronous reset (9 violations, exit 1).
