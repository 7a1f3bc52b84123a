Release 1.1: metal-only ECO
===========================

Release 1.1 changes one rule: a SYN with ACK no longer restarts a closed
record (interface specification, Packet processing). The RTL, the reference
model, the case generator and the bench take the rule in ``eco/release_1_1.patch``,
which ``make`` applies to a copy of the frozen tree in ``build/eco1/tree``. The
layout change is a metal-only ECO on the rebuilt routed 1.0 database, with a
spare cell that the 1.0 layout carries for this. Everything of 1.0 stays as it
was, and ``make`` still rebuilds the 1.0 routed netlist with sha256 0c02d953.

The patch
---------

The RTL change is one term in the key compare: a hit on a closed record is
written only for ``syn && !ack && !rst``. The model and the bench's own model
take the same rule. ``tcp_states`` gains five generated flows and seven
directed ones: a SYN-ACK on a record closed by RST and on one closed by FIN,
from each end, then the next SYN without ACK, which still restarts the flow; a
SYN with ACK and RST on a closed record; and a SYN-ACK in the slot right after
the close, so that the record comes through the forwarding window. No case of
1.0 had a SYN-ACK on a closed record, so the first 400 packets of
``tcp_states`` keep their expected annotations.

``make eco-bench-base`` runs the patched bench with the 1.0 key compare in
place. It fails in the generated flows and in the directed ones, as it must::

    annotation of packet 418: expected 1882, seen 1890
    RST close, SYN with ACK in direction 1: INSERTS rose by 1 on a closed record

On the patched RTL every run passes, with coverage and mutants (``make
eco-function``)::

    PASS  bench        17 of 17 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  mutants      2 of 2 items passed, 232 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

Plan
----

``scripts/eco_plan.py`` compares the next-state cones of the 1.0 and the
resynthesized patched netlists register by register. One register reads a
new source; six others only lost sources, which is synthesis dropping
redundant logic in one run and not in the other, and the equivalence proofs
below cover them::

    registers compared: 8097
    cone differs (reads a new source): u_key_compare.compare_write$_DFF_P_ gains ['u_key_compare.slot_packet[71]$_DFF_P_/Q'], loses 0
    entry gate: _30144_ (sg13g2_nor2_1) over ['u_key_compare.slot_packet[71]$_DFF_P_/Q', 'u_key_compare.slot_packet[72]$_DFF_P_/Q']
    cofactor u_key_compare.slot_packet[71]$_DFF_P_/Q = 0: {'net': '_15399_'}
    cofactor u_key_compare.slot_packet[71]$_DFF_P_/Q = 1: {'constant': '0'}
    old node: _15399_, loads taking the new node: [['_29969_', 'A1']]

The new source is the ACK bit. Split on it, the gate where it enters the new
cone is the 1.0 node ``_15399_`` (the inverted RST bit) with ACK low and a
constant 0 with ACK high, so the patch is one multiplexer: S takes ACK, A0
takes ``_15399_``, A1 keeps its tie-low, and the output takes over the 1.0
node's only load. The spare groups each hold one ``sg13g2_mux2_1``. The
nearest free one to the three pins, ``spare_32``, has no router access to its
output without moving other wires; the next, ``spare_47`` at (992.16, 585.90)
um, 746 um from its pins in all, has. Four nets are rerouted: the spare's
output, the ACK bit, the old node and the tie net that two multiplexer inputs
leave. The ``nets_rerouted`` goal of the ECO's configuration is this count.

Route and splice
----------------

The netlist edit changes nets only. A scratch session from the edited DEF
holds every other net as special wiring (38,403 nets, 724,574 shapes), which
the router leaves alone, and routes the four nets on Metal2 and Metal3: 353
um on Metal2 and 503 um on Metal3, with no violation left by the detailed
router (``build/eco1/layout/work/route.log``).

``scripts/eco_splice.py`` then puts their wiring into the edited DEF and
holds every other net, component, pin, special net and via to the 1.0 DEF
text by text. The ACK net runs from its flop at (655, 336) um through the
channel between the slice 1 and slice 2 macros of the west column to the
spare, which is why it is long.
No route needed Metal4. The stream redoes metal fill only on the layers
whose drawn shapes changed (Metal1, Metal2, Metal3) and copies the 1.0 fill
on the others; the Metal1 fill came out the same as before.

.. image:: 012_eco_region.png
   :width: 640

Wiring added in red, removed in blue, the spare in orange, over Metal1 to
Metal3 of the unchanged layout (``make eco-picture``).

Masks changed, from the stream against the 1.0 stream (``build/eco1/views/masks.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal1 (8/0)
     - 0.386
   * - Via1 (19/0)
     - 0.180
   * - Metal2 (10/0), fill (10/22)
     - 73.429, 306.674
   * - Via2 (29/0)
     - 1.408
   * - Metal3 (30/0), fill (30/22)
     - 99.815, 123.473

Every other layer, the base layers, Via3 and everything from Metal4 up with
their fill, are the same as in 1.0.

Timing before and after
-----------------------

``make eco-timing`` times the endpoints that the rerouted nets reach, and the
new path through the spare, in every mode at the slow and fast corners on
extracted wires, on the 1.0 and the ECO databases (layout tool's timer, own
extraction, 5% derate):

.. list-table::
   :header-rows: 1

   * - Endpoint, functional mode
     - Setup slow, before / after (ns)
     - Hold fast, before / after (ns)
   * - ``compare_write`` D (worst path, through the key compare)
     - 1.436 / 1.436
     - 0.308 / 0.308
   * - through the spare's output to ``compare_write``
     - none / 5.559
     - none / 0.600
   * - ``compare_packet[71]`` D (the ACK bit's other load)
     - 7.443 / 6.758
     - 0.113 / 0.316
   * - ``u_meta_ingress.packet[88]`` SCD (scan)
     - 7.387 / 6.700
     - 0.119 / 0.323
   * - block, worst (func / mbist)
     - 0.900 / 0.900, 0.431 / 0.431
     - 0.074 / 0.074

No repair was needed.

Equivalence
-----------

The equivalence tool proves the ECO netlist equal to the patched RTL (``make
eco-equivalence``, exit 0). Against the 1.0 RTL (``make
eco-equivalence-base``, run once for this record, 20 minutes) it names one
differing compare point, the next state of the changed register, with the
spare and the key compare's write logic as the suspects, and then stops at
its budget without an answer for the rest (exit 2). The tool notes in
``tools/`` quote both verdicts.

Sign-off's own equivalence (against the resynthesized patched netlist) and
RTL checks pass. The RTL check proves all but the same five set-index bits
as at 1.0 (README, Open items).

Sign-off
--------

The whole run with the kit's extra DRC rules, which wrote the 1.1 rows of
``runs/signoff.csv`` (``make eco-signoff-run SIGNOFF_RUN_OPTIONS=--record``
at commit 09f0c92, 42 minutes)::

    PASS  equiv        6 of 6 items passed, 153 s
    PASS  slack        78 of 78 items passed, 259 s
    PASS  frozen       15 of 15 items passed, 265 s
    PASS  gatesim      24 of 24 items passed, 273 s
    PASS  ir           2 of 2 items passed, 815 s
    PASS  rtl          7 of 7 items passed, 820 s
            note: not a full proof: 5 of 27849 compare points rest on 20000 random cycles (u_meta_ingress.packet[188], u_meta_ingress.packet[189], u_meta_ingress.packet[191] and 2 more)
    PASS  lvs          11 of 11 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 2505 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS flow_tracker-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check starts from the rebuilt 1.0 DEF and keeps ports, pins, pin
order, outline, placement, base layers and the clock tree, and the wiring and
fill of Via3 and every layer from Metal4 up. Its figures are the ECO's goals:
0 cells added, removed, moved or resized, and 4 nets rerouted. The gate-level
check runs the whole patched bench on the ECO netlist from four starts, the
self-test with the forced fault included.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (release run)
     - 1.1 (record run)
   * - setup / hold slack, worst
     - +0.357 / +0.031 ns
     - +0.356 / +0.031 ns
   * - SYN-flood power, static drop
     - 99.33 mW, 0.398% (4.78 mV)
     - 99.33 mW, 0.398% (4.78 mV)
   * - wire length, vias
     - 3,803,165 um, 308,430
     - 3,803,962 um, 308,456
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - placed cells, cell area
     - 38,826, 800,343 um2
     - 38,826, 800,343 um2
   * - mutants (main bench alone), coverage
     - 29 of 30 (26), 99.0% / 97.7%
     - 29 of 30 (26), 99.0% / 97.7%

The own checks on the ECO layout pass as on 1.0 (``make eco-own-checks
eco-layout-checks eco-views-check eco-power-table``): every scan chain shifts
through, no unknown control output after reset on the RTL and the netlist,
idle ratio 13.2% slow and 13.6% typical, decap in every gap, spare spacing
145.3 um, the ``core_clk`` registers spread 286 and 154 ps as before, each
timing model within 3.6 ps of flat timing with the derate, the abstract equal
to 1.0's in pins and blockages, and the power table the same as 1.0's to
0.01 mW.

The self-test drop check first gave 0.320% on the ECO layout against 0.573%
on 1.0. The same check on a database read from the 1.0 DEF also gave 0.320%:
a database read from a DEF keeps the technology file's layer resistances,
while the layout stages' databases carry the platform's RC script. The
session now sets them itself, and both layouts give 0.573% on VDD and
0.581% on VSS at 109.06 mW.

Release run
-----------

Release 1.1 is commit b572dc0. ``make signoff SIGNOFF_RUN_OPTIONS=--release``
on a clean clone of it rebuilt the 1.0 layout, whose routed netlist and DEF
carry the digests of release 1.0 (``release-1.0-check``), put the ECO onto it
with the same spare, nets and masks, and ran both step lists side by side in
60 minutes::

    build/layout/eco/flow_tracker.v: OK
    build/layout/eco/flow_tracker.def: OK
    SIGNOFF PASS flow_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    1.0: 10 passed, 0 failed
    PASS  frozen       15 of 15 items passed, 339 s
    PASS  drc          3 of 3 items passed, 1935 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS flow_tracker-eco1: 31 passed; not applicable: rebuilt, levels, faults
    ECO TIMING PASS: no negative slack after the ECO
    1.1: 9 passed, 0 failed

The ECO netlist of this run has the sha256 81456ed9 of the record run, and
every figure above agrees with it: +0.356 / +0.031 ns worst setup and hold,
99.33 mW and 0.398% drop under the SYN flood, 0.573% and 0.581% at self-test
power, idle ratio 13.2% and 13.6%. At a release the sign-off command leaves
out the kit's extra DRC rules; the record run above ran them and passed. The
commits after b572dc0 change only documents and run records.

What was not checked
--------------------

* The plan handles one changed register with one new source; a larger change
  would need its cone copied gate by gate.
* The splice holds the other nets to the 1.0 DEF text; the database of the
  ECO is read back from that DEF, whose reader marks the supply pins special.
* The drop and power figures rest on typical-corner static analysis, as at
  1.0.
