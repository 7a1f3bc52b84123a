Clock-domain crossings
======================

Two handshakes cross between the asynchronous clock domains of the flow
tracker. A ring access crosses from the ring domain into the core domain and
back, and export records cross from the core domain into the export domain
through the queue macros. Each domain can be reset alone at any time, so both
handshakes must survive a reset of either side at any step. They were checked
with one Murphi model, ``model/murphi/crossings.m``, before the RTL of
``ring_node``, ``register_file`` and ``export_queue`` was written. Every
domain sees another domain's reset only on its own clock edges, through a
reset synchronizer and two more flops, and the model follows these rules and
the three mends given under What the model found. It passes with two resets
of each domain on one path, and with three on one path of the ring access.

Ring access
-----------

The ring node collects a seven-byte frame addressed to it, holds the write
flag, address and data in flops without reset and raises ``request_valid``.
The register file sees the request through a two-flop synchronizer, takes the
held fields, performs the access, loads its response register and raises
``response_valid``. The ring node sees the acknowledge through two flops,
takes the response, lowers the request and sends the response frame. The
register file drops the acknowledge when it sees the request low.

* The core side keeps a second level, ``request_ready``, which is high while
  it is idle and able to take a request. The ring side raises a request only
  when it sees ``request_ready`` high and ``response_valid`` low. This
  replaces a separate wait for the acknowledge to fall, and the response frame
  goes out while it falls.
* The ring node exports ``core_alive``, its view of the core reset
  (below). After its reset the core side first waits until it sees
  ``core_alive`` low, then until it has seen ``core_alive`` high for 16 core
  cycles in a row with the request low, and only then raises
  ``request_ready``. It samples both signals through two flops without
  reset, so they keep sampling during the reset and show the ring side's
  state as it is at release.
* A core reset that asserts while the ring node's reset synchronizer takes
  the release of the reset before can let ``core_alive`` rise for one ring
  cycle (40 ns) before it falls for the new reset. The core side sees such a
  rise for at most seven core cycles, and 16 core cycles last at least
  120 ns, so the count passes only a rise that the ring node keeps.
* The core domain's reset reaches the ring domain through a reset
  synchronizer on the ring clock. It asserts at once, so even a core reset of
  two core cycles is seen, and it releases two ring cycles after the core
  domain. The ring node's sequence reads it only through two more flops, as
  ``core_alive``.
* The ring node's views of ``response_valid`` and ``request_ready`` are reset
  by the ring reset only, and the core reset clears their sources.
  ``core_alive`` rises again no earlier than the fourth ring edge after the
  core reset asserts, when the views hold only values sampled after it. In
  the two or three ring edges before ``core_alive`` falls, the views can
  still show values from before the reset.
* A request that is pending or raised while the ring node sees the core
  domain in reset gets an error response, and the request is lowered.
* The response register has no reset, so a core reset cannot change it while
  the ring node samples it.

Export queue
------------

The queue holds 64 records in slots of eight words. The core side writes the
five words of a record through port A and then publishes its write pointer,
which counts records, in Gray code. The export side compares the synchronized
write pointer with its read pointer, reads the five words through port B and
publishes its read pointer back. A pointer therefore never moves by more than
one Gray bit in normal operation, and the export side can start only a record
that was written whole.

* A core reset sets the flush flag and clears the published write pointer at
  once. The flag crosses through two flops and the pointer through three, so
  the export side sees the flag no later than the pointer, and the flag takes
  priority in the cycle in which both arrive.
* While it sees the flush flag, the export side starts no record. It finishes
  the record that it has begun to read, then sets its read pointer to zero
  and raises its acknowledge in the same cycle. The core side clears the
  flush flag when it sees the acknowledge, and writes again at once. The
  export side drops the acknowledge when it sees the flag low.
* The move of the read pointer to zero can change several Gray bits. Because
  the acknowledge passes as many flops as the pointer, the flush flag, which
  falls one edge after the acknowledge view rises, keeps the room rule off
  the pointer view until that view has settled.
* The core reset reaches the export domain through a reset synchronizer on
  the export clock (``core_up``), and the export side's logic sees it only
  through two more flops, as ``core_running``. The acknowledge rises only
  while ``core_running`` is high. The export logic's copy, ``flush_ack``, is
  reset by the export reset only. The core side's view samples a second copy,
  ``flush_ack_out``, which takes the same value and is also cleared at once by
  ``core_up``, so an acknowledge from before a core reset is never taken for
  the flush that the reset starts.
* The export reset reaches the core domain through a reset synchronizer on
  the core clock and two more flops, as ``export_running``. The core side
  holds its published write pointer at zero in every cycle in which
  ``export_running`` is low, and uses its view of the read pointer only while
  ``export_running`` is high. That view passes three flops, one more than
  ``export_running``, and the view of the acknowledge passes three as well.
  Only the core reset resets them.
* The export side starts a record only when it sees ``export_running`` high
  through two flops of its own (``writes_open``), so after its reset it never
  takes a write pointer from before it.
* While the core side flushes or sees ``export_running`` low, ``queue_room``
  stays high and every offered record is dropped and counted.
* The port A address, data and enable come from flops without reset, whose
  inputs see the chain and the reset state only through a stage of chain
  input flops without reset. Writes stop on a copy of the core reset taken
  through two flops. An asynchronous core reset therefore cannot move a macro
  address under a write.

The model
---------

The model has two start states, one for each handshake, and the two halves
share no state, so the run covers their sum rather than their product. Each
clock edge of a domain is one rule that updates all flops of that domain
together. A synchronizer's first flop may miss a change once, so a change is
seen after one or two edges of the receiving clock, and two signals can be
seen in either order. A reset synchronizer's output rises on an edge of the
receiving clock, so the flop after it never misses a rise. A sample of the
Gray pointer taken while several bits change is marked as unsettled, and
using it is an error. Reset pins are held for at least two cycles of their
own clock, as the interface requires, and each reset synchronizer releases
after two more. In the ring access, the core and ring domains can each be
reset twice on one path, at any step. In the export queue, two resets of the
core and export domains together can occur on one path, two of one domain or
one of each.

The model has no clock periods. Where the RTL relies on a relation of the
clock rates (core 7.5 to 8.474 ns, export 10 ns, ring 40 ns), or where the
model would otherwise reach an order of edges that these periods exclude,
the model states the least that excludes it as a count of edges, and each
count holds at these periods.

.. list-table::
   :header-rows: 1

   * - Edges required
     - At the clock periods
     - Needed for
   * - three core edges from an export reset's assertion to the export
       domain's release
     - 25.4 ns against more than 30 ns
     - ``export_running`` has fallen before the export side leaves reset, so
       ``writes_open`` never takes it high from before the reset
   * - two export edges from the core side's hold of the write pointer at
       zero to the rise of ``export_running``
     - 20 ns against at least 22.5 ns
     - the write pointer view takes the zero before ``writes_open`` rises
   * - one export edge while the core domain is in reset
     - 10 ns against at least 22.5 ns
     - ``core_running`` has fallen before ``flush_ack_out`` leaves its reset
   * - the ring reset lasts until the core side has seen the request fall
     - four ring cycles against at most five core cycles
     - no withdrawn request is served (see the decisions below)
   * - the ring edge that raises ``core_alive`` waits until the register
       file's first flop has taken its low
     - one ring cycle (40 ns) against two core cycles (at most 16.95 ns)
     - the core side sees every fall of ``core_alive``, so its wait after a
       core reset ends
   * - the ring side's first flop of ``core_alive`` misses the core reset's
       assertion only while the core clock has had fewer than two edges in
       the reset
     - a change at least one core cycle (7.5 ns) before the sampling edge
     - the ring node does not keep ``core_alive`` high from before a core
       reset after the core domain has left it
   * - no frame ends before the eighth edge of the ring domain after its
       release
     - first frame in the cycle that ends with the third ring edge after the
       release, seven bytes and a cycle with ``ring_in_valid`` low (the
       interface specification, sections Clocks and resets and Register
       ring)
     - the rise of ``core_alive`` after a ring reset, which can come before
       the ring node has seen a core reset, is over before the first request
   * - at most six core edges between two ring edges while the register file
       counts its view of ``core_alive`` high
     - seven core edges span six core cycles (at least 45 ns), more than
       one ring cycle (40 ns)
     - a rise of ``core_alive`` for one ring cycle is seen high for at most
       seven core edges in a row, and one for two ring cycles for at most
       thirteen, so the count of 16 passes neither

The ring and core clocks are related only by the last five of these, so the
model also reaches other orders of their edges that the periods exclude,
such as fewer than four core edges in one ring cycle. The last one holds
only from the core side's entry into ``ACCESS_WAIT_LOW``, and the core edges
before that are not counted, which allows more orders and no fewer. The
model counts core edges as the RTL does, to 16, since a shorter count would
let the core side raise ``request_ready`` in orders that the RTL never
reaches.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - queue
     - 2 records, pointers modulo 4
   * - record
     - 2 words, standing for five
   * - request numbers
     - modulo 3
   * - record numbers
     - modulo 3
   * - resets on one path, ring access
     - 2 of the core domain, 2 of the ring domain (3 of each in a copy)
   * - resets on one path, export queue
     - 2 of the core and export domains together

The checks are:

* the core side never takes a request that the ring side has withdrawn, and
  never serves one request twice;
* the ring side never takes a response to another request, and never answers
  with an error a request that took effect after the core reset;
* the export side never starts a record that was not published whole, nor
  one that it started before, and every word it sends is the word that the
  record's writer put there;
* the core side never overwrites a record that is not yet sent, and never
  uses an unsettled read pointer; the export side never uses an unsettled
  write pointer;
* outside flushes, and while both sides see the export side running
  (``export_running`` and ``writes_open`` high), the distance between the
  pointers equals the records waiting plus the one being sent;
* from every state, a state with the ring side idle is reachable, and so is
  one with the queue empty and no flush (liveness), and no state stutters
  (deadlock).

The model leaves out frame parsing and forwarding, the byte timing of the
response, the register contents, the chain's room protocol (a record starts
only when none is in progress), the read-ahead of the stream registers, the
drop counts and ``read_confirmed``, and the memory self-test. A request's
effect is a flag. The register file's decode and answer states are one state
of the model, and the response frame is one ring cycle. The RTL decides to
keep a record's word one cycle after it sees ``export_running``
(``dropping``) and publishes a record one cycle after its last word
(``publish``). The model does both in the cycle in which it sees
``export_running``. After an export reset ``export_running`` stays low for
at least four core cycles, so the hold of the write pointer at zero covers
both. Paths with three or four resets of the export queue, and paths of the
ring access with three resets of one domain, are left out of the run. With
four resets, the export queue alone passes in 467 s (5,292,750 states, 4
threads, 319 MB), past the time limit.

With ``make`` in ``model/murphi`` (4 threads), the model passes: 2,900,962
states and 11.95 million rules in 198 s, of which about 37 s is the search
and the rest the liveness proof, in 171 MB. The ring access alone passes
with 725,890 states (one thread, 27 s).

.. list-table::
   :header-rows: 1

   * - Copy with three resets of each domain on one ring path
     - States
     - Rules
     - Time
     - Memory
   * - both start states (4 threads)
     - 3,970,188
     - 16.02 million
     - 201 s
     - 255 MB
   * - ring access alone (2 threads)
     - 1,795,116
     - 6.46 million
     - 36 s
     - 125 MB
   * - ring access alone, at least four core edges in every ring cycle (2
       threads)
     - 1,230,729
     - 3.17 million
     - 25 s
     - 76 MB

All three pass. The first is the configuration of ``make`` with three
resets of each domain, and it passes within the time limit, with less
margin than the run with two.

What the model found
--------------------

The first version of each handshake failed, and the rules that followed
were the fixes.

* Without the minimum reset length, the core side left its wait for the
  request low on a sample from before a request that was then withdrawn.
  The interface already requires two cycles of the reset's own clock, and
  with that the synchronizer is flushed before release.
* The core side's view of the flush acknowledge, reset only by the core
  reset, kept a pulse from before an export reset. The core side took it for
  the acknowledge of its flush, and the export side flushed a second time
  after the core side had written again. The view was then also reset by the
  export reset.
* A core reset while the core side waited for the acknowledge to fall let it
  take the acknowledge of the last flush, still high, for the new one. The
  export side's acknowledge was then reset by the core reset. With that, the
  core side no longer needed to wait for the acknowledge to fall before it
  writes, and that state was removed.

Lint of the RTL then showed that the ring node's sequence took the
asynchronously asserted output of the core reset synchronizer as data. It now
passes two flops first, and the model, with those flops added, still
passed.

The reset crossings were then changed to the current rules above, so that
another domain's reset clears only the flops of the reset synchronizers and
``flush_ack_out``. With the model brought to these rules, it found two faults
in them, and the RTL was mended for both.

* Ring node, check "error response for a request that took effect". The
  ring node had a frame ready when a core reset asserted. At the next ring
  edges it still saw ``core_alive`` and ``request_ready`` high from before
  the reset, so it raised the request. The core domain left reset just
  after that. Its wait for the request low passed on a sample taken before
  the request rose, so it took the request and performed the access. One
  ring edge later the ring node saw ``core_alive`` low, lowered the request
  and sent an error response for an access that took effect. The cause was
  that the views of ``request_ready`` and ``response_valid`` were no longer
  reset by the core reset. The register file now waits after its reset
  until it has seen the ring node's ``core_alive`` fall and rise again
  (``WAIT_NODE_AFTER_RESET`` in the model). Bench: a write of
  ``IDLE_TIMEOUT`` whose frame ends just after a core reset asserts, with the
  release of the core reset swept over the next ring cycle. Check for each
  release that either the response is normal and the register written, or
  the response is an error and the register keeps its reset value.
* Export queue, check "core side used an unsettled read pointer". After a
  core reset the export side finished its record and then, in one cycle, set
  its read pointer to zero and raised the acknowledge. The acknowledge view
  passed two flops and the read pointer view three, so the core side's first
  room decision after the flush could read a pointer sample taken while the
  pointer moved from 2 to 0 (25 steps). In the RTL the queue is empty at that
  point, so a wrong sample could only make ``queue_room`` low for a cycle, or
  step ``read_confirmed`` one record ahead. The acknowledge view now passes
  three flops (``ACK_VIEW_AS_READ``). A bench case cannot show this, since a
  simulation never samples a pointer mid-change.

With both mends the model passes. To get there it needed three more
relations of the ring and core clocks, given in the table of edge counts
above. Without the first, the core side missed the whole low of
``core_alive`` in a ring reset with no core edge in it, and stayed in its
wait (deadlock). Without the second, the ring node kept ``core_alive`` high
from before a core reset that had asserted two core edges before the ring
edge. Without the third, a frame ended at the fourth ring edge after a ring
reset, on the rise of ``core_alive`` that follows the ring reset, while a
core reset had just asserted. With it set one edge earlier than the
interface allows, a path with one ring reset and two core resets still
fails.

A third fault, in an order of edges that the periods allow, needed three
core resets on one path, so the run with two did not reach it. A copy with
three resets of each domain stopped on "core side took a request that the
ring side had withdrawn" after 33 steps, in an order with fewer than four
core edges in a ring cycle. A copy that also required at least four core
edges between two ring edges stopped on "error response for a request that
took effect" after 51 steps, with exactly four core edges in every ring
cycle:

#. A core reset of the minimum length was seen normally. The ring node's
   ``core_alive`` fell, and the core side waited with it low.
#. A second core reset asserted between the ring edge at which the first
   flop of the ring node's ``u_alive_sync`` took the first reset's release
   and the edge at which ``core_alive`` rose. The core domain left reset
   before the core side saw that rise. Its wait for ``core_alive`` low
   passed on the low of the first reset, since ``u_node_alive_sync`` has no
   reset, and its wait for ``core_alive`` high passed on the rise that
   followed the first reset, which lasted one ring cycle. The core side
   raised ``request_ready`` before the ring node had seen the second reset,
   and the ring node's view of ``request_ready`` took it.
#. A third core reset asserted in the same place relative to the second
   reset's release, and a frame ended at the ring edge at which
   ``core_alive`` rose after the second reset. The ring node saw
   ``core_alive`` and ``request_ready`` high, both from before the third
   reset, and raised the request. The core side again passed both waits on
   the second reset's low and rise, took the request and performed the
   access. One ring edge later the ring node saw ``core_alive`` low and
   answered with an error.

The cause was that ``ACCESS_WAIT_NODE`` in the register file accepted a low
of ``node_alive_seen`` that began before the current core reset, when that
reset arrived while the ring node still showed the previous one, and
``ACCESS_WAIT_LOW`` then accepted the rise that ended the previous reset,
which reached the core side while the ring node's ``u_alive_sync`` still
held the new reset in its first flop. That rise lasts one ring cycle. The
register file now counts the core cycles in a row in which it sees
``core_alive`` high in ``ACCESS_WAIT_LOW`` and raises ``request_ready`` only
at the sixteenth (``ALIVE_COUNT`` in the model). With the count, and with
at most six core edges between two ring edges while it runs, all three
copies with three resets pass (see The model). Bench: three core resets of
two core cycles, the second and third
each asserted just after the third ring edge after the previous release and
released before the fourth, and a write of ``IDLE_TIMEOUT`` whose end (the
cycle with ``ring_in_valid`` low) is sampled at the first ring edge after
the third reset asserts. Check that either the response is normal and the
register written, or the response is an error and the register keeps its
reset value. The resets' positions must be swept over the core cycles of
that ring cycle.

Decisions for the specification
-------------------------------

* A ring request that meets a core reset gets an error response and does not
  take effect after the reset. If the core side took it before the reset, its
  effect may have been made and then cleared by the reset. If the ring node
  saw the acknowledge before it saw the core reset, the normal response is
  sent.
* A request that arrives within the first ring cycles after a core reset gets
  an error response, as the status definition allows.
* The ring node's correctness after a ring reset rests on the interface's
  minimum reset length. The reset lasts at least four ring cycles (160 ns),
  and the core side needs at most five core cycles (about 42 ns) to see the
  request fall and finish an access. A frame after the release is served
  normally, and a response that was due is not sent.
* The rest of a frame that a ring reset cuts is ignored. The next frame
  starts after a gap.
* The export queue's correctness after an export reset rests on the
  interface's minimum reset length and on the clock periods.
  ``export_running`` falls within three core cycles (25.4 ns), before the
  export domain leaves reset (more than 30 ns). ``writes_open`` then keeps the
  export side from starting a record until the core side has held its write
  pointer at zero. Without it, the export side would rely on the hold coming
  first, within four core cycles (33.9 ns) against more than 40 ns to its
  first edge out of reset.
* After a core reset the export side finishes the record that it has begun
  to read from the queue and drops the rest. Because reads run up to two
  words ahead of the stream, this can be the record after the one on the
  stream. Both were written whole before the reset.
* Records offered to the queue while the core side flushes, or until the
  core side sees the export side out of reset, are dropped and counted in
  ``EXPORT_DROPS``.
* After an export reset, the records that the queue held are counted in
  ``EXPORT_DROPS`` from the last read pointer that the core side confirmed.
  A record whose last word left within a few core cycles before the reset
  can be counted as dropped, so this count is an estimate to one record.
* ``queue_room`` stays low for two cycles after a core reset, until the
  queue's word counter runs.

Counterexamples and bench cases
-------------------------------

Each rule of the design stands behind a constant of the model. Setting one
false gives a variant. Each variant is run from the start state of its own
handshake (single thread, shortest path found), with the results in the
table. The model with no rule removed passes there, with 725,890 states for
the ring access.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Message
     - States
   * - ``FLUSH_AHEAD``
     - export side used an unsettled write pointer
     - 55,192
   * - ``ACK_RESET_BY_CORE``
     - invariant "queue pointers agree in normal operation"
     - 56,133
   * - ``READ_VIEW_BEHIND``
     - core side used an unsettled read pointer
     - 73,017
   * - ``WRITES_OPEN``
     - export side started a record that was not published whole, or again
     - 18,118
   * - ``ACK_VIEW_AS_READ``
     - core side used an unsettled read pointer
     - 268,278
   * - ``WAIT_LOW_AFTER_RESET``
     - none, the variant passes
     - 725,890
   * - ``WAIT_NODE_AFTER_RESET``
     - none, the variant passes
     - 1,488,982
   * - ``ALIVE_COUNT``
     - none with two resets; with three, core side took a request that the
       ring side had withdrawn
     - 470,098; 329,858
   * - ``ISSUE_ON_READY``
     - liveness "every ring request is answered"
     - 880,186
   * - ``PORT_A_WITHOUT_RESET``
     - record sent that was not written whole
     - 3,199
   * - ``RING_RESET_HOLD``
     - core side took a request that the ring side had withdrawn
     - 4,299

The bench cases below were written from the counterexamples of the first
rules, and those of the three mends from the faults above. ``FLUSH_AHEAD``
and ``ACK_RESET_BY_CORE`` now fail first on the shorter paths in the table,
through the same rules. ``WAIT_LOW_AFTER_RESET`` removes only the request
term of the second wait, and with the wait for ``core_alive`` in place the
model no longer needs it. A request that the ring node raised before it saw
the core reset is lowered when it sees ``core_alive`` low, at least two ring
cycles before ``core_alive`` rises again, so the core side sees the request
low before it sees ``core_alive`` high. ``WAIT_NODE_AFTER_RESET`` removes
the wait for ``core_alive`` low, and with the count in place the model no
longer needs it either, with two resets of each domain and with three
(3,564,951 states). The ring node's ``core_alive`` falls within three ring
edges of a core reset's assertion. The core side leaves reset no earlier
than four core edges after the assertion and then counts at most six core
edges between two ring edges, so it sees the fall before it has counted 16.
Both terms stay in the RTL, and these two variants are listed as ones that
the model at its size does not reject. ``ALIVE_COUNT`` removes the count and
gives the model
of the RTL before the third mend. With two resets it passes, and with three
it stops on the third fault above, first in an order with fewer than four
core edges in a ring cycle (33 steps) and, with at least four, on "error
response for a request that took effect" (99,199 states, 51 steps).
``ISSUE_ON_READY`` now fails no safety check. The ring side raises a request
while the core side waits in ``ACCESS_WAIT_LOW`` and sees ``core_alive``
high, and then the core side waits for the request to fall and the ring side
for the acknowledge (54 steps, 81 with at least four core edges in a ring
cycle). ``RING_RESET_HOLD`` stops on its message in an order with fewer than
four core edges in a ring cycle. With at least four it passes, since this
rule is a relation of the clock rates itself and follows from them.

Each counterexample, written as a bench case:

``FLUSH_AHEAD``
   One record waits in the queue and the export side has seen it. A core
   reset arrives, and the export side sends the record while the cleared
   write pointer reaches it one cycle before the flush flag. It then takes
   the pointer's change for a new record and starts one that was never
   written. Bench: core reset while the stream sends the only record in the
   queue, with ``exp_tready`` high. Check that no beat follows that record
   until new records are offered after the flush, and that every record
   leaves whole.

``ACK_RESET_BY_CORE``
   A core reset flushes the queue, the export side acknowledges and the core
   side writes a record. A second core reset comes before the export side
   sees the flush flag fall, and the core side takes the acknowledge, still
   high, for its new flush. It writes a second record into the slot of the
   first, which has not been sent. Bench: a core reset, then ``exp_clk``
   held as soon as the acknowledge rises, a record offered, a second core
   reset, another record offered, and ``exp_clk`` restarted with
   ``exp_tready`` high. Check that every record on the stream is whole and
   that no record appears twice.

``WAIT_LOW_AFTER_RESET``
   The ring side raises a request, and a core reset of two cycles follows.
   The ring side answers with an error and lowers the request, but the core
   side, serving the first request that it sees, takes the request from its
   synchronizer after the release. Bench: a write of ``IDLE_TIMEOUT`` with a
   two-cycle core reset starting one core cycle after ``request_valid``
   rises. Check the error response and that ``IDLE_TIMEOUT`` reads its reset
   value afterwards.

``WAIT_NODE_AFTER_RESET``
   The ring node's fault above, which the model found in 11 steps before the
   count was added. The variant now passes. Bench: the ring node's case
   above.

``ALIVE_COUNT``
   The third fault above (51 steps with at least four core edges in every
   ring cycle). Bench: that fault's case.

``ACK_VIEW_AS_READ``
   The export queue's fault above (25 steps). No bench case, since a
   simulation never samples a pointer mid-change.

``ISSUE_ON_READY``
   A frame completes while a short core reset has not yet reached the ring
   node's sequence. The ring side raises the request, sees the reset, answers
   with an error and lowers it, and the core side, leaving its wait on an
   older low sample, takes it. That was the counterexample before the waits
   for ``core_alive``. With them, a frame ends while the core side waits in
   ``ACCESS_WAIT_LOW`` and the ring side sees ``core_alive`` high, so it
   raises the request without ``request_ready``. The core side then waits
   for the request to fall and the ring side for the acknowledge. Bench: a
   write whose last byte arrives during a two-cycle core reset. Check the
   error response and that the register keeps its reset value.

``PORT_A_WITHOUT_RESET``
   A record waits in slot 0 while the next one is being written. A core reset
   clears the port A address under the write, so the word lands in slot 0, and
   the export side, finishing after the flush, sends a record with a word of
   the other. Bench: ``exp_tready`` low, records offered, a core reset during
   a record's third word, then ``exp_tready`` high. Check that every record on
   the stream carries one record number in all five beats.

``READ_VIEW_BEHIND``
   Two records have left, so the read pointer is at 2. An export reset sets
   it to zero, and the core side samples it while two bits change. With the
   view through two flops, that sample reaches the room check in the last
   cycle in which ``export_running`` is still high. No bench case, since a
   simulation never samples a pointer mid-change.

``WRITES_OPEN``
   An export reset asserts while a record is written, and the core side
   publishes it before it sees ``export_running`` fall. The export side's
   first edge out of reset samples that pointer before the core side holds
   it at zero. Without ``writes_open``, the export side starts the record
   that the hold has dropped. At the specified periods the hold comes first,
   so this needs a core period above 10 ns. Bench: none, since the bench
   clocks keep that order.

``RING_RESET_HOLD``
   The ring side raises a request and a ring reset of the minimum length,
   released at once, withdraws it before the core side has seen it. The core
   side then takes the withdrawn request while the ring side may be loading
   the next frame into the held fields. Bench: a ring reset of two ring cycles
   starting three core cycles after ``request_valid`` rises, then a frame at
   once after the release. Check that the first access completes without a
   response and that the next frame gets its own response.

What was run
------------

* The model with the current rules (``make``), its ring access start state
  alone, each of its eleven variants (the five ring variants also with at
  least four core edges in every ring cycle), the three copies with three
  resets of each domain on one ring path, ``ALIVE_COUNT`` and
  ``WAIT_NODE_AFTER_RESET`` with three resets, with the results above. The
  export queue alone with four resets was run before the count was added,
  which leaves that half of the model unchanged. The bench was not run for
  the three mends.
* A unit simulation of the three modules in the simulator, with the kit's
  behavioral model of the queue macro: register reads and writes with every
  status, forwarding, a cut frame, a core reset during a request and during
  the first request after it, a ring reset in mid-frame and during an access,
  40 records streamed, a full queue under back-pressure, a core reset and an
  export reset in mid-stream, and the self-test compare on both ports with a
  fault forced into the high-word macro. It found the two RTL faults now
  fixed (a frame cut by a ring reset, and chain words taken before the word
  counter ran after a core reset). The same bench also runs in Verilator.
* The bench cases above run in the top-level testbench: ``RING_RESET_HOLD`` in
  the ``reset_ring`` run and the other five in the ``reset_core`` run. All pass.
  Where a case names an inner moment, the bench sweeps the timing from the
  ports and checks that the sweep reached the case.
* The unit simulation and the bench runs above were made with the earlier
  reset rules. The bench cases of the ring node's two faults are not yet in
  the bench.
* Not run: a gate-level simulation of these cases outside sign-off's own
  gate-level runs of the bench.
