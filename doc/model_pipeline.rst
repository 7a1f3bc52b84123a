Table pipeline model
====================

Every packet reads its set in both ways at edge R and writes one way at R+5,
and a scanner visit does the same in a slot that no packet takes. The two
operations in the next two read slots compare before that write lands, so the
forwarding window must supply it. We checked this schedule with a cycle-level
Murphi model, ``model/murphi/pipeline.m``, together with inserts, evictions,
scanner visits, staging reservations and the init sweep after a seed write.

The model
---------

Each rule is one core clock edge, and read and write edges alternate. A
packet taken into the input register moves to the hash stage, waits there one
cycle when the next edge would give it a read slot of the wrong parity, and
is then scheduled at R-1. A slot that no packet takes may carry a scanner
visit of the next set in order. At the compare the operation merges the
window over the macro contents that it read at R and decides its write, its
export and, for a packet, its annotation. The result enters the window at
R+3, loads its staging entry and leaves its annotation at R+4, and is
written at R+5.

* The window is the update register and the write register. It moves once a
  slot, takes an empty entry from a slot that writes nothing, and matches on
  set and way with the newest entry first.
* A staging entry is reserved at the compare and loaded at R+4. The export
  chain may take a loaded entry at any time, so staging can be full for any
  length of time.
* A seed write stops the ingress and the scanner. When nothing is left from
  the input register to the macro write, the sweep clears the window, the
  flows are placed in sets anew, and the sweep writes one set per write slot.
* The environment chooses freely which flow a packet carries, whether it is a
  plain segment, a SYN or a closing segment, whether it saturates a counter,
  which way a miss evicts or whether both ways are too young, which ways a
  visit finds idle, and when the chain takes a record.

A reference table is updated in slot order at each compare. The checks are:

* at every compare each way of the merged view equals the reference (data);
* no flow is in two ways or outside its set, in the macros and in the
  reference (ownership);
* with the pipeline empty and no sweep running, the macros equal the
  reference;
* annotations leave in acceptance order (order);
* staging never takes more records than it has entries, the ingress never
  overruns the hash stage, and no sweep write meets a pipeline write;
* from every state a state is reachable with the ingress open and no record
  waiting to leave (liveness). The stages never stall, so this also covers
  the pipeline draining.

.. list-table::
   :header-rows: 1

   * - Size
     - Default run
     - Two-set run
   * - sets
     - 1
     - 2
   * - flows
     - 3, all in the one set
     - 2, one in each set
   * - ways, window entries
     - 2, 2
     - 2, 2
   * - staging entries
     - 1
     - 1
   * - progress check
     - yes
     - no

Three flows in one set are the fewest at which a miss meets two valid ways.
The two-set run checks that the window matches on the set and that the sweep
covers more than one set. With its progress check it took 355 s, past the
limit, so that check is left to the default run. Nothing that progress rests
on, the scanner reaching every set and staging draining, depends on the
number of sets.

To keep the runs short, the model applies each write at the edge after its
slot, once that edge's compare is done. A compare then sees exactly the
macro contents that its read sampled, without holding the capture registers
in the state. A version bit that flips on every write makes any stale copy
of a record differ from the current one, and once all copies of a record
agree with no write in flight the model resets it. Flows are a scalarset, so
symmetric placements are explored once.

What it leaves out
~~~~~~~~~~~~~~~~~~

The record is reduced to its valid, flow, closed and waiting bits and the
version. TCP states other than open and closed, sequence checks, counters,
timestamps and export reasons are left out, and the free choices above stand
for them. Untracked packets are left out, because they take no table access.
They pass the same stage registers as tracked packets, so their annotations
keep their order. The annotation queue always takes the annotation. The model
leaves out the record's slices, the export queue behind staging, core reset,
MBIST, a seed write during a sweep, and the ring's timing, so a seed write
may come at any time with every packet tracked.

Runs
----

With ``make`` in ``model/murphi`` (4 threads, C compiled with ``-O2
-mcx16``). Every run is cut off after five minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - default
     - 1,241,356
     - 8.4 million
     - 202 s (about 40 s search, the rest the liveness proof)
     - 89 MB
     - no error
   * - two sets
     - 2,254,864
     - 9.6 million
     - 53 s
     - 182 MB
     - no error

What the model found
--------------------

The rules of the plan pass, with the decisions below. An earlier version of
the model read the window as the last two writes, keeping its entries across
empty slots. That reading passes too, but there a sweep that does not clear
the window forwards a record from before the sweep. With the window built
from the pipeline registers, its last entry leaves within one slot of the
drain, long before the first compare after the sweep, and the RTL's drain
waits for an empty window as well. Both runs passed without the clear at the
sweep start, so it no longer changes anything, and we keep it as specified.
A write at R+7 needs three window entries, as the plan says.

Decisions for the specification
-------------------------------

* The window is the update register and the registers behind it on the write
  path. It moves once a slot and holds an empty entry for a slot that writes
  nothing. Scanner writes enter it as packet writes do.
* ``meta_ready`` falls at the seed write and stays low until the sweep ends,
  and the scanner issues no visit in that time. The sweep starts only when no
  packet or visit is left from the input register to the macro write.
* A scanner visit acts on the first way that qualifies, way 0 first. When that
  way's record must leave and no staging entry is free, the visit changes
  nothing, even if way 1 could be invalidated without an export.
* A packet that closes its flow and saturates a counter when no staging entry
  is free keeps its counters and waits with reason closed. A close without a
  free entry on a record that already waits as saturated also leaves it
  waiting with reason closed.
* A compare counts as used every entry reserved by an earlier compare and not
  yet loaded, and sees the count as it stood before its own edge.
* Untracked packets pass the same stage registers as tracked ones and take
  no macro access. A scanner visit may use their slot.

Counterexamples and bench cases
-------------------------------

Each variant changes one rule or size of the model through its constants.
``make variants`` runs them one at a time and passes only when each run stops
on the expected error. With 4 threads the first error found, and the states
explored before it, change from run to run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Error
     - States
   * - window of one entry
     - compare sees a stale record
     - 583
   * - write at R+7 with two window entries
     - compare sees a stale record
     - 9,306
   * - scanner writes bypass the window
     - compare sees a stale record
     - 2,384
   * - ingress open and drain counted from the scheduler (two sets)
     - compare sees a stale record
     - 181,656
   * - staging entry counted only when loaded
     - staging overflow
     - 4,304

Each counterexample, written as a bench case. Packets in consecutive slots
are taken one every two cycles.

Window depth
   Flows A and B hash to one empty set. Packets A, B and A are taken in
   consecutive slots. The third packet reads before A's insert is written and
   must find it in the second window entry. Check that it hits A's way without
   the new flag and that A's record counts two packets.

Write moved to R+7
   The same set, with packets A and B in consecutive slots, one empty slot, and
   A again. At R+5 the third packet reads A from the macro. This case guards a
   later register on the write path, which needs a third window entry.

Scanner writes in the window
   ``IDLE_TIMEOUT`` is 0, so every visit ages an open record. Packet A is taken
   alone, the scanner visits A's set in the next slot and exports A as aged,
   and A is taken again in the slot after. A's set and the start time are
   chosen so that the scanner's visit of that set falls in that slot. Check that the second packet of A
   has the new flag and that the aged record counts one packet.

Drain from the input register
   The model's path needs a tracked packet taken just before the seed write,
   which the ring's frame time rules out in the block. The rule keeps the
   sweep independent of that timing. With ``meta_valid`` held high and packets
   taken every two cycles, tracking is disabled and ``HASH_SEED`` written.
   Check that no packet is taken from the cycle after the write until the
   sweep ends, and that after tracking is enabled again the first packet of
   each earlier flow has the new flag.

Reservation at the compare
   ``exp_tready`` stays low until the queue is full and three staging entries
   hold records. Flows A and B are open, in any sets, and RST packets of A and
   B are taken in consecutive slots. Check that A leaves as closed, that B stays closed in
   the table with reason closed and ``DEFERRED`` counts one, and that B leaves
   as closed on a scanner visit once ``exp_tready`` rises.

What was run
------------

* The default and two-set runs and the five variants, with the results above.
* The bench cases above run in the top-level testbench: window depth and the
  write at R+7 in the ``collisions`` case, scanner writes in the ``aging`` run,
  the drain in the ``ring`` run and the reservation in the ``backpressure``
  run. All pass. No mutant run has shown that each case catches the fault it
  guards against.
* Not run: a passing run at R+7 with three window entries, which passed the
  five-minute limit.
