Flow tracker interface
======================

The flow tracker keeps one record for each of up to 1,024 bidirectional TCP
flows, or 2,048 in the 2,048-flow part. It takes one packet header every two
core cycles, annotates every packet, exports finished records on an
AXI4-Stream and is configured over a byte-wide register ring. This document
states what is seen at the ports and in the registers, fully enough to verify
the block from. The design plan gives the implementation.

Parts
-----

One RTL tree builds two parts. Without the define ``FLOWS_2048`` it is the
1,024-flow part of release 1.1, which the 133 MHz speed grade shares. With
the define it is the 2,048-flow part, whose table has twice the sets. Both
parts have the same ports and port timing, metadata word, record, export
record format, ring framing, per-port statistics and register map, to which
the 2,048-flow part adds one read-only register. They differ in the table
size and what follows from it: the set hash, the annotation layout, the
banks, the aging round and init sweep, the self-test's macros and flags, and
the ``ID`` value, by which software tells the parts apart. Each section gives
these in a table with a column per part. Where this document gives one
figure or rule, it holds for both parts.

.. list-table::
   :header-rows: 1

   * -
     - 1,024-flow part
     - 2,048-flow part
   * - Build define
     - none
     - ``FLOWS_2048``
   * - Flows
     - 1,024
     - 2,048
   * - Sets of two ways
     - 512 (9-bit set)
     - 1,024 (10-bit set)
   * - Table macros
     - 10
     - 20, in two banks

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Rate
     - Ports timed by it
   * - ``core_clk``
     - 118 MHz; 133 MHz in the speed grade of release 2.0, which only the
       1,024-flow part has
     - ``meta_*``, ``annot_*``, ``tracker_ready``, test pins in test modes
   * - ``exp_clk``
     - 100 MHz
     - ``exp_t*``
   * - ``ring_clk``
     - 25 MHz
     - ``ring_in_*``, ``ring_out_*``

The three clocks are asynchronous to each other. Each domain has an active-low
reset (``core_rst_n``, ``exp_rst_n``, ``ring_rst_n``) that is asserted
asynchronously and released synchronously inside the block. A reset must be
held low for at least two cycles of its own clock. The logic of a domain
leaves reset on the second rising edge of its clock after its reset input
rises, and its first transfer is sampled on the third. No port accepts a
transfer while the logic behind it is in reset: ``meta_ready`` is low while
the core domain is in reset, ``exp_tvalid`` is low while the export domain is
in reset, and the ring node ignores ``ring_in_valid`` while the ring domain is
in reset. Since the ring has no handshake, a ring master starts its first frame
after a ring reset no earlier than the cycle that ends with the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``exp_clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``exp_rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``meta_valid``
     - in
     - 1
     - core
     - metadata word offered
   * - ``meta_ready``
     - out
     - 1
     - core
     - metadata word taken when both are high
   * - ``meta_data``
     - in
     - 200
     - core
     - metadata word
   * - ``annot_valid``
     - out
     - 1
     - core
     - annotation offered
   * - ``annot_ready``
     - in
     - 1
     - core
     - annotation taken when both are high
   * - ``annot_data``
     - out
     - 16
     - core
     - annotation word
   * - ``tracker_ready``
     - out
     - 1
     - core
     - table initialized and tracking possible
   * - ``exp_tvalid``
     - out
     - 1
     - export
     - AXI4-Stream TVALID
   * - ``exp_tready``
     - in
     - 1
     - export
     - AXI4-Stream TREADY
   * - ``exp_tdata``
     - out
     - 64
     - export
     - AXI4-Stream TDATA, one record slice a beat
   * - ``exp_tlast``
     - out
     - 1
     - export
     - high on the fifth beat of a record
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; selects ``core_clk`` for all registers
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - core
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - scan chain outputs (low in the RTL, stitched in layout)
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory self-test mode

Metadata word
-------------

``meta_data`` from the top bit down.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 199:168
     - source IPv4 address
   * - 167:136
     - destination IPv4 address
   * - 135:120
     - source port
   * - 119:104
     - destination port
   * - 103:96
     - IP protocol (TCP is 6)
   * - 95:88
     - TCP flags (bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR)
   * - 87:56
     - TCP sequence number
   * - 55:40
     - TCP payload length in bytes
   * - 39:35
     - ingress port, 0 to 23
   * - 34:32
     - reserved, ignored
   * - 31:0
     - timestamp in microseconds, wrapping

The block takes at most one word every two core cycles. ``meta_ready`` is
high at most in every other cycle, on a fixed phase that lines a packet up with
a read slot, so a packet never waits inside the block for its slot. With ``meta_valid`` held high and
nothing else holding it back, a word is taken every second cycle, which is
59 Mpps at 118 MHz and 66.7 Mpps at 133 MHz. ``meta_ready`` is also low during core reset, from an
accepted ``HASH_SEED`` write until its init sweep ends, during every init sweep,
in MBIST mode, and when the annotation queue could not hold the annotation of
one more packet.

Annotation word
---------------

Every accepted packet gets exactly one annotation, in order of acceptance.
The 1,024-flow part keeps the layout of release 1.1. The 2,048-flow part
needs one more set bit, so every field below the set moves down by one and
the closed flag is left out.

.. list-table::
   :header-rows: 1

   * - Field
     - 1,024-flow part
     - 2,048-flow part
   * - set of the flow
     - 15:7 (9 bits)
     - 15:6 (10 bits)
   * - way of the flow
     - 6
     - 5
   * - direction (0 from the lower endpoint, 1 from the upper)
     - 5
     - 4
   * - new: this packet inserted the flow or restarted a closed one
     - 4
     - 3
   * - retransmission
     - 3
     - 2
   * - out of order
     - 2
     - 1
   * - closed: this packet closed the flow, or found it closed
     - 1
     - none
   * - untracked: the packet has no record
     - 0
     - 0

An untracked annotation is ``16'h0001`` in both parts: set, way and every
other flag are zero.

Wherever *Packet processing* names the closed flag, the 2,048-flow part
leaves it out, and its annotation carries the flow index, the direction and
the other flags of the case. A packet that finds its flow closed is then
annotated like a hit that raises no flag. The close of a flow shows only in
the export stream, where the record leaves with reason closed, at once or
later through the aging scanner when no staging entry was free.

With ``annot_ready`` held high, the annotation of a packet is offered at most
8 cycles after the cycle in which its metadata was taken (the handshake
distance). ``annot_ready`` low stalls only the annotation output. An offered
annotation keeps ``annot_valid`` and ``annot_data`` until it is taken. The
queue behind it holds every annotation in flight, and ``meta_ready`` falls
before it can overflow.

``tracker_ready`` is low during core reset and during every init sweep, and
in MBIST mode. The packets accepted before a core reset and not yet annotated
are lost without annotation. A switch that pairs annotations with frames by
order discards its expectations when ``tracker_ready`` falls. The first
annotation after ``tracker_ready`` rises belongs to the first packet taken
after it rose. ``meta_ready`` is never high while ``tracker_ready`` is low.

Flow key and direction
----------------------

The two endpoints of a packet are (source address, source port) and
(destination address, destination port). They are compared as 48-bit numbers
``{address, port}``. The smaller one is the lower endpoint. The direction is 0
when the source is the lower endpoint or equal to the destination, else 1. The
canonical key is 96 bits: lower address, upper address, lower port, upper
port, from the top bit down. Both directions of one connection have the same
key.

The set is a hash of the key with the 32-bit seed register ``HASH_SEED``.
With ``w0`` = key bits 95:64, ``w1`` = bits 63:32, ``w2`` = bits 31:0,
additions modulo 2^32 and ``rotl`` a left rotation of 32 bits, both parts
first form the same 32-bit value:

.. code-block:: text

   s = (w0 + seed) ^ (w1 + rotl(seed, 11)) ^ (w2 + rotl(seed, 22))

and fold it to the set:

.. list-table::
   :header-rows: 1

   * -
     - 1,024-flow part
     - 2,048-flow part
   * - Set
     - ``set[8:0] = s[8:0] ^ s[17:9] ^ s[26:18] ^ {4'b0, s[31:27]}``
     - ``set[9:0] = s[9:0] ^ s[19:10] ^ s[29:20] ^ {8'b0, s[31:30]}``

The flow index in the annotation is ``{set, way}``.

Record
------

A record is 320 bits in five 64-bit slices. Slice k of both ways of set s
holds the same fields. The exported record is the five slices in order, slice 0
first.

.. list-table::
   :header-rows: 1

   * - Slice
     - Bits
     - Field
   * - 0
     - 63:32
     - lower address
   * - 0
     - 31:0
     - upper address
   * - 1
     - 63
     - valid
   * - 1
     - 62:32
     - last seen, bits 31 to 1
   * - 1
     - 31:16
     - lower port
   * - 1
     - 15:0
     - upper port
   * - 2
     - 63
     - last seen, bit 0
   * - 2
     - 62:60
     - TCP state
   * - 2
     - 59:58
     - export reason
   * - 2
     - 57
     - next sequence known, direction 1
   * - 2
     - 56
     - next sequence known, direction 0
   * - 2
     - 55:24
     - first seen
   * - 2
     - 23:8
     - packets, direction 0
   * - 2
     - 7:4
     - retransmissions, direction 0
   * - 2
     - 3:0
     - out-of-order segments, direction 0
   * - 3
     - 63:32
     - next expected sequence, direction 0
   * - 3
     - 31:0
     - next expected sequence, direction 1
   * - 4
     - 63:44
     - payload bytes, direction 0
   * - 4
     - 43:24
     - payload bytes, direction 1
   * - 4
     - 23:8
     - packets, direction 1
   * - 4
     - 7:4
     - retransmissions, direction 1
   * - 4
     - 3:0
     - out-of-order segments, direction 1

Export reason: 0 none, 1 closed, 2 aged, 3 saturated. In the table a nonzero
reason means that the record waits to leave. In an exported record the reason
says why it left. An evicted record leaves as aged, unless it was already
waiting with another reason.

TCP states:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - ``MIDSTREAM``
     - inserted by a segment without SYN
   * - 1
     - ``SYN_SENT``
     - SYN without ACK seen
   * - 2
     - ``SYN_ACKED``
     - SYN with ACK seen
   * - 3
     - ``ESTABLISHED``
     - ACK seen after the SYN with ACK
   * - 4
     - ``FIN_LOWER``
     - the lower endpoint has sent FIN
   * - 5
     - ``FIN_UPPER``
     - the upper endpoint has sent FIN
   * - 6
     - ``CLOSED_FIN``
     - both endpoints have sent FIN
   * - 7
     - ``CLOSED_RST``
     - RST seen

A record is closed when its state is 6 or 7.

Table and banks
---------------

Slice k of way w of every set is one word of a single-port 512x64 macro.
A packet and an aging visit read both ways of their set, and write back at
most the one way that they change. An init sweep write clears both ways of
one set. In the 2,048-flow part each way slice is two banks, and the set's
top bit chooses the bank.

.. list-table::
   :header-rows: 1

   * -
     - 1,024-flow part
     - 2,048-flow part
   * - Macros of slice k, way w
     - one
     - bank 0 and bank 1
   * - Bank of set s
     -
     - ``s[9]``: bank 0 holds sets 0 to 511, bank 1 sets 512 to 1,023
   * - Word of set s in its macro
     - ``s[8:0]``
     - ``s[8:0]``
   * - Macros that one access enables in a way slice
     - its macro
     - the bank of its set, never both

Every access, read or write, by a packet, a visit or a sweep, enables one
bank in each way slice that it touches, so it moves as many bits as in the
1,024-flow part. Only the self-test accesses both banks at once.

Packet processing
-----------------

A packet is untracked, with no table access, when ``CONTROL.TRACK_ENABLE`` is
0 or its protocol is not 6. Otherwise it looks up its key in both ways of its
set and ends in exactly one of the cases below. Flags are taken from the
metadata. SYN, FIN and RST below mean that the flag is set.

Hit on an open record (valid, key equal, not closed)
   The record is updated as in *Record update*. The annotation has the flow
   index, the direction, and the retransmission, out-of-order and closed flags
   of the update.

Hit on a closed record without SYN, or with ACK or RST
   Nothing is written. The annotation has the flow index, the direction and the
   closed flag.

Hit on a closed record with SYN and without ACK or RST
   The flow restarts: the record is written as for an insert by this packet,
   and the annotation has the flow index, the direction and the new flag. A record that still waited to leave is
   exported first, as for an eviction.

Only an opening SYN restarts a closed record. A SYN-ACK answers a SYN, so
on a closed record it belongs to a handshake that has already ended (a
scanner's repeated SYN draws two SYN-ACKs, and the RST that answers the first
closes the record before the second arrives). Release 1.0 restarts the flow on
any SYN without RST, SYN-ACK included: such a SYN-ACK is counted and annotated
as new, and the restarted flow is exported a second time, closed or aged. The
rule has a cost where a connection's SYN was never taken (offered while
``meta_ready`` was low and dropped by the switch) and its key hits a closed
record: its SYN-ACK no longer restarts the record, so the connection's packets
hit the closed record and are annotated closed until the aging
scanner removes it after ``IDLE_TIMEOUT``.

Miss with RST
   Nothing is inserted. The annotation is untracked, and ``UNTRACKED`` counts
   it.

Miss without RST
   The flow is inserted into a way chosen as in *Insertion*. The annotation
   has the flow index, the direction and the new flag. If no way qualifies, the
   annotation is untracked, ``UNTRACKED`` counts the packet and nothing is
   evicted.

Insertion
~~~~~~~~~

An invalid way is taken first, way 0 before way 1. Otherwise a way is
evictable when it is closed, or when its idle time is at least
``MIN_EVICT_AGE``. A packet measures idle time from its own timestamp at 2 us
resolution, with ``idle = timestamp[31:1] - last_seen[31:1]`` as a signed
31-bit number, and the way is old enough when ``idle >= MIN_EVICT_AGE[31:1]``.
A last seen ahead of the timestamp gives a negative ``idle``, so such a way is
evictable only when it is closed. Of two evictable ways the one with the
larger ``idle`` is taken, way 0 on a tie. The victim is exported unless it is
closed with reason 0 (already exported). Its reason in the export is its
waiting reason, else aged. An eviction export that finds no free staging entry
is dropped and counted in ``EXPORT_DROPS``.

The inserted record has valid 1, the key, first seen and last seen equal to
the packet's timestamp, export reason 0, the counters of this packet in its
direction as in *Record update*, the next sequence of its direction known and
that of the other direction unknown and zero. Its state is ``SYN_SENT`` for SYN
without ACK, ``SYN_ACKED`` for SYN with ACK, ``FIN_LOWER`` or ``FIN_UPPER`` for
FIN without SYN, and ``MIDSTREAM`` otherwise.

Record update
~~~~~~~~~~~~~

For a packet in direction d, with sequence ``seq``, payload length ``len`` and
segment length ``seglen = len + SYN + FIN``:

* If the next sequence of d is unknown, it becomes ``seq + seglen`` and known.
  No flag is raised.
* Otherwise, with ``diff = seq - next`` as a signed 32-bit number:

  - ``diff == 0``: next becomes ``seq + seglen``.
  - ``diff < 0`` and ``seglen > 0``: retransmission. The retransmission count
    of d rises by one and next is unchanged.
  - ``diff > 0`` and ``seglen > 0``: out of order. The out-of-order count of d
    rises by one and next becomes ``seq + seglen``.
  - ``seglen == 0`` and ``diff != 0``: nothing.

* Packets of d rise by one, bytes of d by ``len``, and last seen becomes the
  timestamp.
* The state moves by the first rule that applies: RST gives ``CLOSED_RST``.
  FIN from d in ``MIDSTREAM`` to ``ESTABLISHED`` gives ``FIN_LOWER`` (d = 0) or
  ``FIN_UPPER`` (d = 1). FIN from d in the other endpoint's FIN state gives
  ``CLOSED_FIN``. SYN without ACK in ``MIDSTREAM`` gives ``SYN_SENT``. SYN with
  ACK in ``MIDSTREAM`` or ``SYN_SENT`` gives ``SYN_ACKED``. ACK without SYN in
  ``SYN_ACKED`` gives ``ESTABLISHED``. Otherwise the state stays.
* A packet that moves the state to closed exports the updated record with
  reason closed. The copy left in the table is closed with reason 0.

The counters saturate at their width (packets 16 bits, bytes 20 bits,
retransmissions and out-of-order 4 bits each). When a packet would take any
counter of the record past its maximum, the record as it stood before this
packet is exported with reason saturated, and the record written back holds
only this packet's contribution: its counters, first seen equal to the
packet's timestamp, and the state, sequence fields and known bits as updated by
the packet. The other direction's counters are zero. The annotation is that of
the update. If the same packet also closes the flow, the saturated record takes
the staging entry and the record written back is closed with reason closed,
waiting for the aging scanner; ``DEFERRED`` does not count it.

Export staging and the queue
----------------------------

Exports go through four staging entries into the export queue, 512 words of 64
bits, and leave on the stream, five beats a record with ``exp_tlast`` on the
fifth. A staging entry is reserved when the packet or aging op is compared. A
close or saturation that finds no free entry leaves the record in the table
with its reason set, to be exported by the aging scanner later. A saturated
record then keeps its counters and takes this packet's last seen, state,
sequence numbers and known bits. Only this packet's counts are lost, and
``DEFERRED`` counts the packet. A close and a saturation on one packet with no
free entry leave the record with the counters of before the packet, closed and
waiting with reason closed, counted once. A saturation export clears an earlier
waiting reason, so the record written back waits only if this packet closes
it. Only evictions are dropped, and they are counted. A record
enters the stream only when all five of its words are in the queue. Records
leave in the order of the compares that export them.
``EXPORTED`` counts records written into the queue.

Aging
-----

``now`` is a 32-bit microsecond time base. It is loaded with the timestamp of
every accepted TCP packet while tracking is enabled, and otherwise advances by
one every ``TICK_CYCLES`` core cycles. Timestamps need not rise, so ``now``
can step back. The scanner measures idle time as ``now - last_seen`` with all
32 bits, as a signed 32-bit number, so a record whose last seen is ahead of
``now`` is not idle. With ``SCAN_INTERVAL`` nonzero and
tracking enabled, the scanner visits one set every ``SCAN_INTERVAL`` core
cycles, in order from set 0 to the last set (511, or 1,023 in the 2,048-flow
part) and round again. A visit uses a read slot and a write slot that no
packet takes, so under sustained full load visits wait. Read slots come every
second cycle, so a ``SCAN_INTERVAL`` of 1 gives a visit every two cycles, as 2
does. A visit changes at most one way, way 0 first, by the first of these
rules that applies:

* A record waiting with a nonzero reason is exported with that reason when a
  staging entry is free. A closed one stays closed with reason 0; a saturated
  one stays with its counters cleared and reason 0.
* An open record idle for at least ``IDLE_TIMEOUT`` is exported as aged, when a
  staging entry is free, and invalidated.
* A closed record with reason 0 idle for at least ``IDLE_TIMEOUT`` is
  invalidated without export.

A visit stops at the first way that qualifies. If that way needs a staging
entry and none is free, the visit changes nothing, even when the other way
could be invalidated without an export, and the way is left for the next
visit. An invalidated way is written all zero. Visits do not accumulate: the
interval restarts when it expires, and the set pointer starts at 0 after
reset. ``TICK_CYCLES`` of 0 acts as 1.

A round visits every set once. While no packet takes the read slots, a round
takes the number of sets times ``SCAN_INTERVAL`` core cycles (times 2 for an
interval of 1). With an odd interval a visit may wait one cycle for its read
slot, but the interval keeps counting, so the round keeps its length to within
a cycle. With a staging entry free, an open record then leaves as aged no
sooner than its idle time reaches ``IDLE_TIMEOUT`` and at most one round and
one microsecond later, or two rounds when the visit before took the other way
of its set. Under load packets take the read slots first and the round grows
without a stated bound. The figures are in *Sweep times*.

``TICK_CYCLES`` resets to 118, the core cycles in a microsecond at 118 MHz.
At the 133 MHz speed grade software must write 133 after every core reset,
before it enables tracking. With 118 left in place ``now`` runs 12.7% fast and
every idle time reads too long: an ``IDLE_TIMEOUT`` of 30 s ages a flow after
26.6 s, and a ``MIN_EVICT_AGE`` of 1 s lets a miss evict an open record after
0.89 s. With 133, a microsecond of ``now`` is 133 cycles of 7.5 ns, 997.5 ns,
so ``now`` runs 0.25% fast and a 30 s timeout ages a flow after 29.93 s.

Init sweep
----------

An init sweep writes every set of both ways invalid, one set every two core
cycles, so it takes 1,024 cycles in the 1,024-flow part and 2,048 in the
2,048-flow part. It runs after every core reset and after every write of
``HASH_SEED``. A seed write during a sweep restarts it. Before a sweep the
pipeline drains, and when it starts every entry of the forwarding window is
invalidated, so no record of before the sweep can reach a later packet. ``meta_ready`` and ``tracker_ready`` are low during
the sweep. After a seed write the sweep starts once every packet taken before
the write has been annotated and the annotation taken, and ``tracker_ready``
falls when the sweep starts. No aging visit runs from the seed write until the
sweep ends. In MBIST mode a sweep that is due waits until the mode ends.

``tracker_ready`` falls on the edge on which the sweep starts and rises on the
edge that ends the sweep's last write slot: 1,024 cycles later in the
1,024-flow part and 2,048 in the 2,048-flow part, or one cycle sooner when the
sweep starts on the other slot phase. After a core reset outside MBIST mode
the sweep starts in the first cycle out of reset, on a fixed phase, so
``tracker_ready`` rises on the 1,027th rising edge of ``core_clk`` after
``core_rst_n`` rises, or the 2,051st in the 2,048-flow part. A switch that
waits for ``tracker_ready`` after a core reset or a seed write must allow for
the longer sweep of the 2,048-flow part.

Sweep times
-----------

The aging round and the init sweep follow from the rules above, with the
pipeline free of packets and ``SCAN_INTERVAL`` at the values shown.
Microseconds are at 118 MHz. At 133 MHz the 1,024-flow part's times are
118/133 of these.

.. list-table::
   :header-rows: 1

   * -
     - 1,024-flow part
     - 2,048-flow part
   * - Sets in a round
     - 512
     - 1,024
   * - Round at ``SCAN_INTERVAL`` 256 (reset value)
     - 131,072 cycles, 1.111 ms
     - 262,144 cycles, 2.222 ms
   * - Shortest round (``SCAN_INTERVAL`` 1 or 2)
     - 1,024 cycles, 8.68 us
     - 2,048 cycles, 17.36 us
   * - Longest round (``SCAN_INTERVAL`` 65,535)
     - 33,553,920 cycles, 284.4 ms
     - 67,107,840 cycles, 568.7 ms
   * - Init sweep, ``tracker_ready`` low
     - 1,024 cycles, 8.68 us
     - 2,048 cycles, 17.36 us
   * - ``tracker_ready`` rises after ``core_rst_n`` rises
     - on the 1,027th edge, 8.70 us
     - on the 2,051st edge, 17.38 us

Register ring
-------------

The ring carries frames of seven bytes, one byte a ``ring_clk`` cycle with
``ring_in_valid`` high for seven consecutive cycles and low for at least one
cycle between frames. A frame cut short by ``ring_in_valid`` falling is
discarded.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - ``{op[1:0], hop[5:0]}``, op 00 read, 01 write
     - ``{2'b10, 4'b0000, status[1:0]}``
   * - 1, 2
     - register address, high byte first
     - address echoed
   * - 3 to 6
     - write data, high byte first (any value for a read)
     - read data, or the write data echoed

A request with a nonzero hop count is forwarded with the count reduced by one.
A response (op 10 or 11) is forwarded unchanged. Forwarded bytes leave on
``ring_out_*`` one ring cycle after they arrive. A request with hop count zero
is for this block. It is not forwarded, and its response leaves on
``ring_out_*`` once the access has completed in the core domain (within 16
ring cycles of the request's last byte when the core domain is running). The
ring carries one transaction at a time: the master sends a request only after
the response to the previous one has arrived. A frame that arrives while the
block is still serving a request or sending its response is discarded.

Status: 00 done, 01 error (core domain in reset, or a write that the register
refuses), 10 unmapped address. A request that ends within four ring cycles
after ``core_rst_n`` rises may get either status, and a later request is
served. The data bytes of a response with status 01 or 10 have no meaning.

Registers
---------

Registers are 32 bits at 16-bit word addresses. Reserved bits read 0. All are
reset by core reset only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - by part
     - block and part identifier, below
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``TRACK_ENABLE``
   * - 0x0002
     - ``HASH_SEED``
     - RW
     - 0
     - hash seed. A write while tracking is enabled is refused with error
       status. An accepted write starts an init sweep.
   * - 0x0003
     - ``IDLE_TIMEOUT``
     - RW
     - 30,000,000
     - idle time in us after which the scanner ages an open record, at most
       2^31 - 1. The outcome of a larger value is not specified.
   * - 0x0004
     - ``MIN_EVICT_AGE``
     - RW
     - 1,000,000
     - idle time in us after which a miss may evict an open record, at most
       2^31 - 1. The outcome of a larger value is not specified.
   * - 0x0005
     - ``SCAN_INTERVAL``
     - RW
     - 256
     - bits 15:0, core cycles between scanner visits, 0 stops the scanner
   * - 0x0006
     - ``TICK_CYCLES``
     - RW
     - 118
     - bits 7:0, core cycles per microsecond of ``now``
   * - 0x0008
     - ``STATUS``
     - RO
     -
     - bit 0 ``tracker_ready``, bit 1 init sweep running, bit 2
       ``mbist_mode``, bit 3 export domain in reset
   * - 0x0010
     - ``PACKETS``
     - RO
     - 0
     - packets accepted
   * - 0x0011
     - ``UNTRACKED``
     - RO
     - 0
     - TCP packets left untracked while tracking was enabled
   * - 0x0012
     - ``EXPORTED``
     - RO
     - 0
     - records written into the export queue
   * - 0x0013
     - ``EXPORT_DROPS``
     - RO
     - 0
     - evicted records dropped, and records dropped while the export domain
       was in reset
   * - 0x0014
     - ``DEFERRED``
     - RO
     - 0
     - closes and saturations left waiting for lack of a staging entry
   * - 0x0015
     - ``INSERTS``
     - RO
     - 0
     - flows inserted or restarted
   * - 0x0020
     - ``MBIST_CONTROL``
     - RW
     - 0
     - bit 0 ``START``, reads 0. Accepted only in MBIST mode, else error.
   * - 0x0021
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 done, bit 1 running, bit 2 pass, bits 27:16 fail flags of
       macros 11 to 0 (bit 16 + n is macro n)
   * - 0x0022
     - ``MBIST_STATUS_BANK1``
     - RO
     - 0
     - 2,048-flow part only, below
   * - 0x0100 + 4p
     - ``PORT_PACKETS[p]``
     - RO
     - 0
     - packets of ingress port p (0 to 23). A read takes a snapshot of all
       three counters of port p. One snapshot serves all ports:
       ``PORT_BYTES_LO``, ``PORT_BYTES_HI`` and ``PORT_NEW_FLOWS`` of any port
       read the counters of the port last read in ``PORT_PACKETS``.
   * - 0x0101 + 4p
     - ``PORT_BYTES_LO[p]``
     - RO
     - 0
     - snapshot of payload bytes, bits 31:0
   * - 0x0102 + 4p
     - ``PORT_BYTES_HI[p]``
     - RO
     - 0
     - snapshot of payload bytes, bits 39:32
   * - 0x0103 + 4p
     - ``PORT_NEW_FLOWS[p]``
     - RO
     - 0
     - snapshot of flows inserted, 24 bits

A write to a read-only register is refused.

Counters wrap. Per-port counters count every accepted packet, tracked or not
(packets 32 bits, payload bytes 40 bits). New flows count annotations with the
new flag. A packet whose ingress port is above 23 counts in no port.

The two parts differ in these registers only:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - 1,024-flow part
     - 2,048-flow part
   * - 0x0000
     - ``ID``
     - 0x464C5452 (``FLTR`` in ASCII)
     - 0x464C5432 (``FLT2``)
   * - 0x0022
     - ``MBIST_STATUS_BANK1``
     - unmapped, as in release 1.1: a read or a write gets status 10
     - RO, reset 0. Bits 9:0 are the fail flags of macros 12 to 21 (bit i is
       macro 12 + i), other bits read 0.

``MBIST_STATUS`` has the same bits in both parts. In the 2,048-flow part its
pass bit covers all 22 macros, bank 1 included.

Resets of one domain
--------------------

Core reset alone
   Empties the pipeline and the staging entries, sets every register to its
   default, drops ``tracker_ready`` and ``meta_ready``, and runs an init sweep
   after release. Packets accepted and not yet annotated are lost. The export
   side finishes the record it is sending and the next one if its read has
   begun, if all their words were written, and drops the rest of the queue. A
   ring request that meets a core reset gets an error response.

Export reset alone
   ``exp_tvalid`` falls. Records that the core side offers to the queue
   until the export side is out of reset are dropped and counted in
   ``EXPORT_DROPS``, and so is what the queue held. A record that the reset
   cuts on the stream is lost, and ``EXPORT_DROPS`` may count it, so the count
   is exact to one record. After release the stream starts with a whole
   record.

Ring reset alone
   Drops the frame in progress and any response not yet sent. A core access
   under way completes and its response is discarded. The first frame after
   release is served normally.

Memory self-test
----------------

In MBIST mode (``mbist_mode`` high, changed only while the clocks are stopped
or the core and export domains are in reset) the table and queue take no
packets, ``meta_ready`` and ``tracker_ready`` stay low, and no init sweep runs.
The core reset that ends MBIST mode runs the sweep that clears the table. A
START while a test is running is answered 00 and ignored. A write of 1 to
``MBIST_CONTROL.START`` runs March C- on every macro in parallel at the core
clock (12 macros, or 22 in the 2,048-flow part), both ports of the queue
macros included, with all-zero and all-one data. Both banks of a way slice
are tested at once, over the same 512 words. ``MBIST_STATUS`` shows running,
then done with pass and the fail flag of each macro. The ring keeps working
during the test.

Every macro has a number, which gives its fail flag.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - 1,024-flow part
     - 2,048-flow part
   * - slice k, way w (bank 0)
     - ``u_sliceK.u_wayW.u_macro``
     - 2k + w (0 to 9), ``MBIST_STATUS`` bit 16 + 2k + w
     - 2k + w (0 to 9), ``MBIST_STATUS`` bit 16 + 2k + w
   * - export queue, low word
     - ``u_export_queue.u_queue_low.u_macro``
     - 10, ``MBIST_STATUS`` bit 26
     - 10, ``MBIST_STATUS`` bit 26
   * - export queue, high word
     - ``u_export_queue.u_queue_high.u_macro``
     - 11, ``MBIST_STATUS`` bit 27
     - 11, ``MBIST_STATUS`` bit 27
   * - slice k, way w, bank 1
     - ``u_sliceK.u_bank1_wayW.u_macro``
     - none
     - 12 + 2k + w (12 to 21), ``MBIST_STATUS_BANK1`` bit 2k + w

For example, bank 1 of slice 3, way 1 (``u_slice3.u_bank1_way1.u_macro``) is
macro 19 and reports in ``MBIST_STATUS_BANK1`` bit 7.

Test pins
---------

``test_mode`` and ``mbist_mode`` are static. They change only while the clocks
are stopped or the domains are in reset. With ``test_mode`` high, every register
is clocked by ``core_clk``, clock gates are open, and reset synchronizers
release their outputs. ``scan_en`` selects shift. The scan chains are stitched
in layout, so ``scan_out`` is low in the RTL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two packets of one flow in consecutive slots
     - The second sees the first's update, exactly as if they were far apart.
   * - A packet and an aging visit on one set
     - They take effect in slot order. The later one sees the earlier one's
       result.
   * - A close and a saturation on one packet
     - The record before the packet leaves as saturated. The record written
       back holds the packet's contribution, closed and waiting with reason
       closed.
   * - A waiting export and an eviction of the same way
     - The victim leaves with its waiting reason, or is dropped and counted
       when no staging entry is free.
   * - A ring write of a register during traffic
     - Packets taken after the response's first byte leaves see the new
       value. Packets in flight at the write may see either value.
   * - A write of ``HASH_SEED``
     - Refused while tracking is enabled. Accepted while disabled, after which
       the pipeline drains and an init sweep clears the table.
   * - Tracking disabled during traffic
     - Packets taken after the change are untracked. Packets in flight finish
       normally.
   * - A ring access during a core reset
     - Error response.
   * - ``MBIST_CONTROL.START`` outside MBIST mode
     - Error response, nothing starts.
   * - Reads of ``MBIST_STATUS`` and ``MBIST_STATUS_BANK1`` during a test
     - Each read gives the flags at its own time, so two reads taken while
       the test runs may disagree. Once done is set, both registers hold until
       the next START or core reset.
   * - Accesses to the two banks of one way slice (2,048-flow part)
     - Each slot serves one packet, visit or sweep write, which enables the
       bank of its own set only, so the banks never serve two accesses in one
       slot. Accesses take effect in slot order, as with one bank.
