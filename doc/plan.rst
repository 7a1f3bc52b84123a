Flow tracker design plan
========================

The flow tracker is one hardened level, ``flow_tracker``, placed flat in IHP
SG13G2 with ten single-port 512x64 table macros, two two-port 512x32 queue
macros and about 30,000 standard cells. Packet metadata from the switch's
parser enters on the west edge, every packet does one read-modify-write of its
flow record, an annotation returns to the switch, finished records leave on a
64-bit AXI4-Stream on the north edge, and configuration and per-port
statistics sit on a byte-wide register ring on the south edge. The behaviour
seen at the ports and registers is specified in the flow tracker interface
document. This plan gives the implementation, with its clocking, pipeline,
floorplan and the main sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Contents
   * - ``core_clk``
     - 8.474 ns (118 MHz)
     - 250 / 50 ps
     - ingress, table pipeline, statistics, registers, MBIST, queue write side
   * - ``exp_clk``
     - 10 ns
     - 300 / 50 ps
     - queue read side, stream output
   * - ``ring_clk``
     - 40 ns
     - 1 ns / 50 ps
     - ring node

The clocks are asynchronous to each other. Each domain has its own reset,
asserted asynchronously and released through a two-flop reset synchronizer.
The crossings are few and all go through wrappers:

* ring requests and acknowledges, a four-phase handshake with the address,
  data and response held stable while they cross;
* the export queue's write and read pointers in Gray code, with the write
  pointer published only per whole record;
* the flush flag from the core side to the export side, one flop ahead of the
  pointer, and the export side's reset state back to the core side;
* the core domain's reset state into the ring domain, so the ring node can
  answer with an error while the core is in reset.

The protocol model in the notes on clock-domain crossings checks both handshakes with either
side reset at any step.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins held
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
     - all three at their rates
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``core_clk`` at 25 MHz clocks every register through the test muxes
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``core_clk`` at 25 MHz, so paths between domains are timed
   * - ``mbist``
     - ``mbist_mode`` 1
     - ``core_clk`` at 118 MHz for the core and export domains, ``ring_clk``
       at 25 MHz

A clock mux at the root of the export domain selects ``core_clk`` when
``test_mode`` or ``mbist_mode`` is high, and one at the root of the ring
domain selects it when ``test_mode`` is high. In MBIST mode the queue macros'
read ports then run on the same clock as the MBIST controller, which matters
because the Liberty views time ``B_DOUT`` only from ``B_CLK``. The capture mode
is ours. The three locked modes leave paths between domains in scan capture
untimed, because in ``func`` and ``mbist`` the clocks are asynchronous and in
``shift`` the scan input is selected. Both test pins are static and change only
while the clocks are stopped or the domains are in reset, so the root muxes
never switch on a running clock.

Pipeline
--------

The core domain accepts at most one packet every two cycles. Each macro
alternates a read slot and a write slot, so every packet gets one read of both
ways and one write of one way, and slots that no packet takes go to the aging
scanner. A new flow is inserted by its own packet's write. Edge R is the edge
at which the macros sample a read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - R-3
     - ingress
     - metadata registered at the pins
   * - R-2
     - canonicalize, hash
     - endpoint order, direction, 9-bit set from the seeded hash
   * - R-1
     - slot scheduler
     - packet, aging op or sweep; address and enables registered for all ten
       macros
   * - R
     - read
     - macros sample the address
   * - R+1
     - capture
     - 640 bits land in capture registers beside the macro pins
   * - R+2
     - compare
     - key compare in both ways, forwarding match, hit or victim, staging
       reservation
   * - R+3
     - update
     - TCP state, sequence checks, counters, times, export and annotation, in
       one cycle
   * - R+4
     - write register
     - new record registered in each slice, annotation registered
   * - R+5
     - write
     - macros of the chosen way sample the write

The annotation leaves at R+4, seven cycles after acceptance, or eight when a
packet waits one cycle for a read slot of the right parity. Packets that read
at R+2 and R+4 read the set before the write at R+5 lands, so the compare
stage replaces stale way data from a forwarding window of the last
``FORWARD_DEPTH`` updated records with their set and way, the newest matching
entry first. The write at R+5 needs a depth of 2, and we use 2. A depth of 3
or 4 would only follow another register on the write path. Because the update
takes one cycle, a packet one slot behind its flow's previous packet finds
that packet's result registered when it compares. The table pipeline model
checks this schedule at depth 2, and rejects a one-entry window, and a write
at R+7 with two entries, with a compare that sees a stale record.

Before an init sweep the pipeline drains, and the sweep's first cycle
invalidates every window entry, so a record from before the sweep cannot be
forwarded to a later packet.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Cells (plan estimate)
   * - ``meta_ingress``
     - input register, canonicalizer, seeded hash
     - 3,000
   * - ``slot_scheduler``
     - read and write slots, aging and sweep arbitration, macro addresses
     - 600
   * - ``aging_scanner``
     - set pointer, scan interval, time base
     - 600
   * - ``table_slice`` (five)
     - capture, window data, way and forwarding mux, slice update datapath,
       write register, staging words and export chain stage, MBIST compare
     - 6,500
   * - ``key_compare``
     - key and valid compare in both ways, forwarding match, victim choice
     - 1,500
   * - ``record_update``
     - TCP state machine, sequence checks, saturation, export and annotation
     - 3,500
   * - ``annotation_queue``
     - annotation output with room for every packet in flight
     - 400
   * - ``export_queue``
     - queue writer, Gray pointers, reader, stream output, flush handshake
     - 3,500
   * - ``port_stats``
     - 24 ports of packets, bytes and new flows, snapshot on read
     - 4,500
   * - ``ring_node``, ``register_file``
     - ring framing, request and acknowledge, configuration and status
     - 1,500
   * - ``mbist_controller``
     - March C- on all 12 macros in parallel
     - 800
   * - wrappers
     - ``sram_table``, ``sram_queue``, ``clock_gate``, ``clock_mux``,
       ``sync_bits``, ``reset_sync``
     - 300

The estimate adds up to about 27,000 synthesized cells. The first synthesis
gave 36,076 cells and 653,086 um2, because most enabled register banks were
built with a hold multiplexer per bit. With a clock gate on every enabled bank
the netlist has 22,845 cells, 8,097 registers and 108 clock gates in
539,113 um2 (run records, clock gating throughout). The planned size of the
block is therefore about 23,000 synthesized cells, not 30,000, before scan,
hold buffers and the clock tree.

Record and export path
----------------------

The record is five 64-bit slices, laid out in the interface document. The key,
the valid bit and last-seen bits 31 to 1 fill slices 0 and 1 exactly, so the
key compare and the victim choice read only those two slices and the three
state bits of slice 2. Last-seen bit 0 lives in slice 2, and the victim choice
works at 2 us resolution. Each direction keeps a known bit for its next
sequence number, so a direction that has not been seen yet is never judged
against a zero. The bytes counters are 20 bits to make room for the two known
bits.

Every functional write is a whole record, so the mask pins are tied high and
only MBIST uses its own mask pins. The export path never stalls the pipeline.
Each slice has a four-deep staging word FIFO loaded in parallel when a record
leaves, and a chain of slice export registers shifts one 64-bit word a cycle
from slice to slice towards the queue, so only 64 bits cross between
neighbouring pairs. A staging entry is reserved at the compare stage. The
chain delivers slice 4's word first, and the queue writer places slice k's word
at the record's base address plus k, so the stream still sends slice 0 first.
The core side publishes its write pointer only after the fifth word, so the
export side can start only a complete record. Writing a record takes five
cycles, so the chain carries 23.6 million records a second against the
stream's 20 million. Under a SYN flood every packet evicts, far more than the
stream carries, and dropped evictions are normal there.

The queue's write port is driven from flops without asynchronous reset, and
writes are stopped by a reset synchronized to ``core_clk``. An asynchronous
core reset could otherwise move the write address while the write enable is
still seen high and overwrite a stored word that the export side is told to
finish.

Timing budgets
--------------

These figures are estimates from the Liberty views and the plan's review,
until placed timing replaces them.

* Read path. A macro read takes 6.4 to 6.7 ns at the slow corner, about 6.8 ns
  with 5% derate. With 8.474 ns less 0.25 ns of uncertainty and a flop setup
  of about 0.1 ns, about 1.1 ns remain for the wire to the capture register.
  No logic sits between a macro output and its capture register, and the
  capture registers sit in the strip within about 100 um of the pins.
* Compare and update. Each has one full cycle of 8.2 ns. The compare covers a
  96-bit equality in both ways, the window match and the victim choice. The
  update covers the state machine, two 32-bit sequence subtractions and the
  counter increments with their saturation tests, whose operands are prepared
  a stage earlier where possible.
* Hold into the macros. Data and mask need 1.06 ns at the slow corner and
  0.41 ns at the fast one, address 0.85 and 0.34 ns, enables 0.40 and 0.19 ns.
  With the mask tied high, the 640 data nets need about 0.75 ns of added delay
  each, placed on the net before it splits to the two ways.
* Ports. The metadata input budget of 4.2 ns leaves about 4 ns inside the
  block, so metadata is registered at the pins, and ``meta_ready`` and the
  annotation leave from registers. Budgets count from the mean clock arrival at
  the port registers.

Floorplan
---------

The floorplan notes derive the outline, the macro positions and the grid from
the data flow, with the figures of the placement runs. In short:

* Macro area is 10 x 784.48 x 191.34 + 2 x 685.49 x 219.77 = 1,802,300 um2.
  With about 0.66 mm2 of cells at 54% utilization, the core is about 4.56 mm2,
  about 2,620 by 1,750 um at 3:2. The outline fixed at RTL freeze rests on the
  frozen netlist's 0.54 mm2 of cells: 2,550.24 x 1,701.00 um (floorplan notes,
  Outline).
* Each slice pair faces itself: way 0 on top with its pins down, way 1 below
  with its pins up, and a strip of about 120 um between them holds that slice's
  capture registers, window data, muxes, update datapath and write register.
  Read data converges within about 100 um of the pins, and the write fans out
  only to its own pair.
* The pairs stand in two columns of three positions in the east two thirds of
  the core, with a channel of about 100 um between the columns. The west column
  holds slices 0, 1 and 2, the east column slices 3 and 4 and the queue pair at
  the top.
* A band of rows about 40 um high runs along the outer long edge of every pair
  and along the north and south core edges. The west column then needs
  40 + 3 x (2 x 191.34 + 120 + 40) = 1,668 um. The east column, with an 80 um
  strip between the queue macros, needs 40 + 2 x 542.68 + (2 x 219.77 + 80 +
  40) = 1,685 um of the 1,750.
* The west band, about 900 um wide, holds ingress beside the metadata pins,
  the scheduler, the compare and update control next to slices 0 and 1, and the
  annotation queue, with the statistics, registers and ring node in its south
  part near the ring pins.
* Macro halos are 10 um, and macros stay in R0, MY, MX or R180, so their Metal4
  supply pins stay vertical under horizontal Metal5 straps. Over a macro only
  Metal5 carries signals, east to west.

Power grid
----------

Metal1 rails follow the rows, Metal5 runs horizontal straps over the macros and
the cell areas, TopMetal1 vertical straps and TopMetal2 horizontal ones. VDD and
VSS enter as block pins at five taps per rail on the north edge and five on the
south edge, and a TopMetal2 bus along each fed edge spreads the tap current.
The drop limit of 2% at 1.25 times the SYN-flood power is 1.6% at that power,
because static drop scales with current. About 150 mA at that power over ten
taps a rail is about 15 mA a tap. An at-speed March C- draws about 8.8 mW a
table macro against 5.5 mW under the SYN flood, so the straps over the macros
are sized from the MBIST current, and MBIST activity gets its own static drop
run against the same limit. The floorplan notes derive the strap widths.

Test
----

* Full scan with eight chains balanced to within one flop and ordered by
  placement, stitched after the first global placement. A lockup latch goes
  wherever a chain passes from one domain's branch of the tree to another's.
  No chain ends on a synchronizer's first stage.
* Clock gates (``sg13g2_slgcp_1``, opened by ``test_mode``) on every register
  bank with an enable, and one per pipeline stage near the root, so an idle
  pipeline stops its clock.
* MBIST runs March C- on all 12 macros at 118 MHz, twice, once through port A
  and once through port B of the queue macros. Each macro's fail flag is
  readable on the ring.
* Decap goes into every row gap that holds one before detailed routing, plain
  filler only where none fits. A spare group (two inverters, two NAND2, two
  NOR2, a mux and a scan flop, inputs tied) lies within 150 um of every point of
  the core. Along a table macro the groups are at most 231 um apart, since
  (p/2)^2 + 95.7^2 <= 150^2 for half the macro's 191.34 um, and 204 um along a
  queue macro.

Idle power
----------

Idle means link up, no packets and the aging scan running at its configured
rate. The per-stage clock gates stop the pipeline between aging visits, the
port statistics see no events, and the scanner's one visit every
``SCAN_INTERVAL`` cycles is the remaining activity. The limit is 15% of the
full-load standard-cell power of the ``workload`` run.

The 2,048-flow part
-------------------

The 2,048-flow part is this design with twice the table: 2,048 flows in a
two-way table of 1,024 sets, for gateways that hold more connections behind
one switch. It is built from the same tree with the define ``FLOWS_2048``,
which ``flow_tracker_pkg`` turns into ``SET_BITS`` (10 against 9) and
``TABLE_BANKS`` (2 against 1). Every other width, the number of table macros
(10 x ``TABLE_BANKS``) and the macros in the self-test (two more) follow from
these two. Without the define the tree elaborates to the logic of release 1.1
with the same instance and register names, so the 1,024-flow part's
synthesized netlist does not change and the earlier releases rebuild with
their digests. The interface specification gives what changes at the ports
and registers.

Memories
~~~~~~~~

Each way slice is two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks. Set bit 9
chooses the bank, and bits 8:0 drive the address of both. Bank 0 keeps the
instances ``u_way0`` and ``u_way1`` in each slice, and bank 1 is
``u_bank1_way0`` and ``u_bank1_way1``. The export queue keeps its two
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (512 words, 64 records), so the part has
22 macros, 20 x 784.48 x 191.34 + 2 x 685.49 x 219.77 = 3,303,348 um2,
against 1,802,324 um2 for the 1,024-flow part. An access enables one bank of
each way slice that it touches, so a read or a write moves the same bits as
in the 1,024-flow part.

The kit's 1024x64 macro was weighed and not taken. It is 336.46 um tall, so
the middle of a macro would stand 178 um from the nearest row with the halo,
beyond the spare groups' reach of 150 um, and its clock-to-DOUT of 7.27 ns at
slow (7.64 ns with derate) would leave about 0.25 ns of the period at equal
clock arrival. The queue does not grow either, because under a SYN flood the
evictions outrun export at any depth, and its crossing and flush stay as the
crossings model checked them.

Function
~~~~~~~~

The stages and slots are those of the 1,024-flow part. The hash at R-2 folds
to 10 bits. At R-1 the slot scheduler registers the 9-bit word address for all
20 macros and an enable for the bank of the access in each way slice. On the
edge R it also loads the read's bank bit into a register, one copy per slice.
At R+1 each way slice's capture register takes the read data of its bank
through one 2:1 mux selected by that register, and nothing else sits between a
macro output and its capture register. The forwarding window keeps its depth
of 2, with 10-bit set tags.

The aging scanner and the init sweep step through 1,024 sets, so an aging
round at the same interval and a sweep take twice as long, and
``tracker_ready`` rises after the longer sweep (interface specification,
Sweep times). The self-test runs March C- on all 22 macros in parallel, both
banks of a slice at once over the same 512 words, and the fail flags of
bank 1 are read in a second status register.

Clocks
~~~~~~

The part runs ``core_clk`` at 118 MHz and has no speed grade. Its clocks,
uncertainties, modes, root muxes and port budgets are those of the 1,024-flow
part (Clocks, resets and modes). The banks are the same macro, so the read
budget of Timing budgets holds, and the bank mux takes its share of the
1.1 ns to the capture register, which therefore stays beside the pins. The
clock tree of release 1.0 meets these reads at 118 MHz. The macro clock plan
of release 2.1, with port A on its own branch off the root, may be taken where
it helps.

The update with its same-flow bypass stays in one cycle for every slice,
whichever column it stands in. No register sits on the update's control
broadcast or on the write-back, because a result that lands a cycle late
gives the next packet of the same flow a stale state and sequence, and an
update moved a cycle later would make the annotation 9 cycles (design review,
D2 and G5).

The outline, macro columns, strips, grid and spare groups of the part are
derived in the floorplan notes, in their section on the 2,048-flow part.
