Clock-domain crossings
======================

Two handshakes cross between the asynchronous clock domains of the flow
tracker. A ring access crosses from the ring domain into the core domain and
back, and export records cross from the core domain into the export domain
through the queue macros. Each domain can be reset alone at any time, so both
handshakes must survive a reset of either side at any step. We checked them
with one Murphi model, ``model/murphi/crossings.m``, before the RTL of
``ring_node``, ``register_file`` and ``export_queue`` was written, and the RTL
follows the model's rules.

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
* After its reset the core side first waits until it sees the request low,
  and only then raises ``request_ready``. Its request synchronizer has no
  reset, so it keeps sampling during the reset and shows the request as it is
  at release.
* The core domain's reset reaches the ring domain through a reset
  synchronizer on the ring clock. It asserts at once, so even a core reset of
  two core cycles is seen, and it releases two ring cycles after the core
  domain. The ring node's views of ``response_valid`` and ``request_ready``
  are reset by it, so no value from before a core reset is taken after it.
  The ring node's sequence reads it through two more flops.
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
  the record that it has begun to read, sets its read pointer to zero, and
  raises its acknowledge. The core side clears the flush flag when it sees
  the acknowledge, and writes again at once. The export side drops the
  acknowledge when it sees the flag low.
* The export side's acknowledge is reset by the core reset, through a reset
  synchronizer on the export clock. An acknowledge from before a core reset
  is therefore never taken for the flush that the reset starts.
* An export reset clears the core side's published write pointer and its
  views of the read pointer and the acknowledge at once, through a reset
  synchronizer on the core clock. The core side's own logic follows two
  cycles later.
* While the core side flushes or the export side is in reset, ``queue_room``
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
seen in either order. A sample of the Gray pointer taken while several bits
change is marked as unsettled, and using it is an error. Reset pins are held
for at least two cycles of their own clock, as the interface requires, and
each reset synchronizer releases after two more. Each domain can be reset
twice on one path, at any step.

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
   * - resets of each domain on one path
     - 2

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
* outside flushes and export resets, the distance between the pointers
  equals the records waiting plus the one being sent;
* from every state, a state with the ring side idle is reachable, and so is
  one with the queue empty and no flush (liveness), and no state stutters
  (deadlock).

The model leaves out frame parsing and forwarding, the byte timing of the
response, the register contents, the chain's room protocol (a record starts
only when none is in progress), the read-ahead of the stream registers, the
drop counts and the memory self-test. A request's effect is a flag. The RTL
takes an export reset into its core-side logic two cycles after the parts
that the model resets at once. Those parts, the published pointer and the
views of the export side, are the ones that the model needs.

With ``make`` in ``model/murphi`` (4 threads), the model explores 1,089,241
states and fires 52.5 million rules in 111 s, of which about 25 s is the
search and the rest the liveness proof, in 61 MB, and finds no error.

What the model found
--------------------

The first version of each handshake failed, and the rules above are the
fixes.

* Without the minimum reset length, the core side left its wait for the
  request low on a sample from before a request that was then withdrawn.
  The interface already requires two cycles of the reset's own clock, and
  with that the synchronizer is flushed before release.
* The core side's view of the flush acknowledge, reset only by the core
  reset, kept a pulse from before an export reset. The core side took it for
  the acknowledge of its flush, and the export side flushed a second time
  after the core side had written again. The view is now also reset by the
  export reset.
* A core reset while the core side waited for the acknowledge to fall let it
  take the acknowledge of the last flush, still high, for the new one. The
  export side's acknowledge is now reset by the core reset. With that, the
  core side no longer needs to wait for the acknowledge to fall before it
  writes, and that state was removed.

Lint of the RTL then showed that the ring node's sequence took the
asynchronously asserted output of the core reset synchronizer as data. It now
passes two flops first, and we added those flops to the model, which still
passes.

Decisions for the specification
-------------------------------

* A ring request that meets a core reset gets an error response and does not
  take effect after the reset. If the core side took it before the reset, its
  effect may have been made and then cleared by the reset.
* A request that arrives within the first ring cycles after a core reset gets
  an error response, as the status definition allows.
* The ring node's correctness after a ring reset rests on the interface's
  minimum reset length. The reset lasts at least four ring cycles (160 ns),
  and the core side needs at most five core cycles (about 42 ns) to see the
  request fall and finish an access. A frame after the release is served
  normally, and a response that was due is not sent.
* The rest of a frame that a ring reset cuts is ignored. The next frame
  starts after a gap.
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
false gives a variant, and each variant fails as the table shows (single
thread, shortest path found).

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Message
     - States
   * - ``FLUSH_AHEAD``
     - export side started a record that was not published whole, or again
     - 2,464
   * - ``ACK_RESET_BY_CORE``
     - core side overwrote a record not yet sent
     - 63,208
   * - ``WAIT_LOW_AFTER_RESET``
     - core side took a request that the ring side had withdrawn
     - 3,662
   * - ``ISSUE_ON_READY``
     - core side took a request that the ring side had withdrawn
     - 3,026
   * - ``PORT_A_WITHOUT_RESET``
     - record sent that was not written whole
     - 1,500
   * - ``RING_RESET_HOLD``
     - core side took a request that the ring side had withdrawn
     - 2,859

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

``ISSUE_ON_READY``
   A frame completes while a short core reset has not yet reached the ring
   node's sequence. The ring side raises the request, sees the reset, answers
   with an error and lowers it, and the core side, leaving its wait on an
   older low sample, takes it. Bench: a write whose last byte arrives during
   a two-cycle core reset. Check the error response and that the register
   keeps its reset value.

``PORT_A_WITHOUT_RESET``
   A record waits in slot 0 while the next one is being written. A core reset
   clears the port A address under the write, so the word lands in slot 0, and
   the export side, finishing after the flush, sends a record with a word of
   the other. Bench: ``exp_tready`` low, records offered, a core reset during
   a record's third word, then ``exp_tready`` high. Check that every record on
   the stream carries one record number in all five beats.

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

* The model and each of its six variants, with the results above.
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
* Not run: a gate-level simulation of these cases outside sign-off's own
  gate-level runs of the bench.
