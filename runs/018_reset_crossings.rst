Reset crossings, the drop count and step-back timestamps
========================================================

The RTL, the constraints and the sign-off configuration changed together,
and both parts that the tree builds were laid out again from the tree: the
133 MHz grade (``make route views``, the flow of release 2.2: the layout to
its ``eco`` stage and the four stages on the routed database) and the
2,048-flow part (``make part-2k-views``). Nothing of the earlier layouts was
kept. The layouts judged here are those of commit 882dbc7 for the grade
and 583cf4c for the 2,048-flow part, both on the RTL of b17998b; the later
commits change documents, the open-items list and the sign-off record only.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Fault or gap
     - Mend
     - Commit
   * - An export reset taken when the records since the pointers were last
       cleared number 127 modulo 128 added 127 to ``EXPORT_DROPS``
     - ``read_confirmed`` follows the read view only while
       ``export_running`` is high
     - fcaddce
   * - The export reset cleared, through ``u_export_alive``, the core side's
       views of the read pointer and the acknowledge and the published write
       pointer between core edges, and the staging control, the drop count
       and the flush flag read the views
     - the views are cleared by the core reset only; the read pointer passes
       three flops, one more than ``export_running``, which qualifies every
       use of it; the write pointer is held at zero in each cycle in which
       ``export_running`` is low; the export side starts a record only once
       it sees ``export_running`` high (``u_writes_open``)
     - fcaddce, 0d1215f
   * - The core reset cleared, through ``u_core_alive``, the ring node's
       views of ``request_ready`` and ``response_valid``, which its state
       and request flag read
     - the views are cleared by the ring reset only; the register file waits
       after a core reset until its view of the node's ``core_alive`` has
       fallen and then stood high for 16 core cycles with the request low
     - fcaddce, 5441353, b17998b
   * - The core reset cleared, through ``u_core_up``, the export side's
       acknowledge, which its read sequence reads
     - the read sequence sees the core reset through ``u_core_running``, two
       flops behind ``u_core_up``; only the copy of the acknowledge that the
       core side's synchronizer reads (``flush_ack_out``) is cleared at once;
       that synchronizer has three flops, as many as the read pointer's
     - fcaddce, 59d027a
   * - ``now`` steps back with an earlier timestamp, and both idle tests took
       the difference around the whole circle
     - each idle time is a signed difference, and a last seen ahead of the
       reference is not idle; the bounds that the scanner and the ingress
       precompute start half a circle behind the reference
     - aa31a0a, 2cfda59, 6fb8ee5
   * - The crossing entry of the core and export resets waived every path
       from ``u_core_reset.second`` and ``u_export_reset.second``
     - it names the flops of the three reset synchronizers that those resets
       reach in other domains (``to``), with a reason true of each
     - 0ce39e5
   * - ``scan_en`` was held by case analysis in every mode
     - capture times it on ``core_clk`` with the scan inputs' 18 ns budget;
       shift holds it at 1, func and mbist at 0
     - 7df00f4, dfc3fa7
   * - The port constraints said that the reset inputs reach only the first
       stages of the reset synchronizers
     - they reach both flops of each
     - 47990ba

Tests before and after
----------------------

Each test was run on the RTL before the mend (commit 3fa4d4c's RTL with the
new bench and models of 2b44a40) and after it (b17998b):

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - Bench run ``reset_export``, case ``export_reset_after_records(127)``
     - ``export reset with the queue empty after 127 records: EXPORT_DROPS 0
       before and 127 after, expected a rise of at most 1`` (both parts)
     - passes (both parts)
   * - Bench run ``aging``, case ``earlier_timestamp_eviction``
     - ``annotation of packet 1846 (eviction by a SYN stamped 2 us early,
       SYN of C): expected 0001 (untracked), seen c610 (new)`` (packet 3382,
       ``ca48``, on the 2,048-flow part)
     - passes
   * - Bench run ``aging``, case ``earlier_timestamp_aging``
     - ``aging with now 1 us behind the last seen: 2 records left, A's 1 as
       aged, B's 1 as aged, expected none`` (both parts; run alone in a copy
       with the case before it skipped, since the simulator stops at the
       first error)
     - passes
   * - ``make reset-crossings-check`` (grade) and ``make
       part-2k-reset-crossings-check`` on the synthesized netlists
     - ``RESET CROSSINGS FAIL: 291 paths`` and ``298 paths``: the read
       pointer's view into ``occupied``, ``fifo_count``, ``read_index``,
       ``chain_count``, ``read_confirmed`` and five chain gates; the
       acknowledge's view into ``flush``; ``flush_ack`` into ``sending``,
       ``issue_beat``, ``read_slot``, ``read_gray`` and ``read_pending``;
       the ring node's views into ``state``, ``request_valid`` and the
       answer registers
     - ``RESET CROSSINGS PASS``, seven registers cleared from another
       domain: the flops of ``u_export_alive``, ``u_core_up`` and
       ``u_core_alive`` and ``flush_ack_out``, each feeding only its own
       kind or a synchronizer's first stage
   * - Sign-off's crossing check with the narrowed entry, on the 2,048-flow
       part's placed netlist
     - ``PASS crossings 13 of 13 items passed``
     - ``PASS crossings 13 of 13 items passed``
   * - The model-test suite
     - 4 of the 5 new model tests fail on the old rule
     - 55 passed

Sign-off's crossing check takes a reset into the clear pins of a reset
synchronizer and stops there; its help leaves reset-domain crossings out.
With the entry narrowed it passed the tree before the mend as after it, so
it cannot serve as the test of these faults. The open item stands in
``tb/pending`` as a row of the tool's kind (``reset_crossings``), and the
project's check (``scripts/check_reset_crossings.py``) stands in, in CI. It
follows every clear and set pin back through logic to registers; a register
cleared from a register of another clock domain, or from such a register, is
foreign-cleared, and its output may reach only registers cleared alike or
the first stage of a synchronizer.

What the mend broke, and the bench and the protocol model found
----------------------------------------------------------------

* With the ring node's views no longer cleared at once (fcaddce), the
  bench's ``reset_core`` run failed: ``IDLE_TIMEOUT after a write met by
  core reset (0003): expected 01c9c380, seen 0bad0000``. The node raised the
  request on a view of ``request_ready`` from before the reset while its
  ``core_alive`` had not fallen yet, and the core domain, already out of
  reset, served it; the node then answered with an error. 5441353 makes the
  register file wait for the node's view of the reset.
* The protocol model (crossings notes), brought to the new rules, found the
  same fault, and a second one: after a core reset the export side sets its
  read pointer to zero, which may change two Gray bits, on the edge at which
  it raises the acknowledge, and with the acknowledge through two flops and
  the pointer through three the core side could clear the flush flag and
  read a sample of the pointer taken in the middle of the change. 59d027a
  passes the acknowledge through three flops.
* Brought to 5441353, the model found a third, with three core resets on
  one ring path: a reset that asserts while the node's synchronizer takes
  the release of the one before lets ``core_alive`` rise for one ring cycle,
  and the register file took that pulse for the node having seen the new
  reset. b17998b needs the view high for 16 core cycles in a row. The
  model's runs are in the crossings notes (The model).

Layout
------

Both parts were built with the flow settings that they had before, from
the synthesis of the mended RTL on; only the scripts named below changed,
each for a cause seen in these runs. Four threads each, side by side.

.. image:: 018_routed.png
   :width: 480

The grade (Metal4 and Metal5, ``make routed-picture`` at 6 um a pixel).

.. image:: 018_routed_2k.png
   :width: 480

The 2,048-flow part (``make part-2k-routed-picture``).

Runs that decided something, in order:

.. list-table::
   :header-rows: 1

   * - Layout (RTL)
     - What it showed
     - What followed
   * - Grade and 2,048-flow part, RTL of fcaddce to 5441353 (the views'
       and the acknowledge's first mend)
     - grade: final stage +0.149 / +0.041 ns on its extraction; sign-off
       (record run) passed 29
       checks and failed ``drc``: ``M4Fil.h``, Metal4 and its fill under
       25% in the 800 um window at (400, 800) um (24.4% by the project's
       own count of the GDS, against 41.7% over the die). 2,048-flow part:
       sign-off timing +0.153 / +0.052 ns
     - the protocol model's second finding (59d027a), and the fill of
       low windows (3c350b4)
   * - Grade, RTL of 59d027a
     - final stage +0.228 / +0.035 ns; one Metal4 window filled again,
       least window 41.5%
     - the protocol model's third finding (b17998b)
   * - Grade, RTL of b17998b
     - the global route stopped: ``1 nets break the antenna rules after
       repair``. The first round put a diode on ``scan_en``; the route that
       followed took ``meta_data[128]`` (port to its input buffer, 93 um) to
       a cumulative ratio of 216 against 200 on Metal5, and the tool's own
       repair found it in the two later rounds and added nothing
     - diodes alone in the later rounds (583cf4c): 1, then 264, then 16
       diodes, and no violation
   * - Grade, RTL of b17998b, 583cf4c
     - the gates stage stopped: the clock tree laid no padding below
       ``u_annotation_queue.u_output_gate``, whose enable path kept +0.048
       ns on the eco stage's extraction. Two new buffers above it, tried
       once (not committed), put its 16 registers 0.45 ns after the other
       branches (planned spread 0.559 ns); the recover stage then stopped on
       a hold buffer that drives a port's input buffer under ``dont_touch``
     - 882dbc7: such a gate keeps its clock pin, and such a hold buffer
       stays
   * - Grade, final (882dbc7)
     - eco stage +0.051 / -0.008 ns as read, gates stage 0 buffers moved,
       trim to a mean of 2.485 ns (planned spread 0.248 ns, 0 buffers out
       net), recover 2,483 of 3,524 hold buffers out, final stage -0.076 ns
       in mbist on its own extraction (``u_annotation_queue.u_output_gate``
       from ``annot_ready``; the setup repair could not lift it) and 203
       endpoints under the hold floor mended to 0.050 ns
     - sign-off (below): the setup goal is missed
   * - 2,048-flow part, final (RTL of b17998b)
     - eco stage +0.232 / +0.001 ns as read, repaired; no fill window
       under 30% (least 31.9%, Metal4)
     - sign-off (below)

The first grade layout above was one extraction and sign-off apart from
release 2.2's figures (setup +0.199 ns, cell area 828,359 um2, power 111.57
mW, all goals met), and its 2,048-flow part passed sign-off's timing at
+0.153 ns. The later RTL changes were each one to a few flops, but the
clock tree and the routed stages took different paths each time; the
annotation queue's output gate, which release 2.2's gates stage served by
moving padding, had none below it in the final grade layout.

Sign-off
--------

Record runs (``make signoff-run SIGNOFF_RUN_OPTIONS=--record`` and ``make
part-2k-signoff-run SIGNOFF_RUN_OPTIONS=--record``, one after the other),
which wrote both parts' rows of ``runs/signoff.csv``:

.. code-block:: text

    SIGNOFF PASS flow_tracker_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2543 s
    setup/mbist/slow 0.26971 ns, exp_tready to u_export_queue.exp_tdata[21]/D
    setup/func/slow  0.29045 ns, u_slice2.u_way1.u_macro/A_DOUT[27] to u_slice2.capture[91]/D
    hold/func/fast   0.10536 ns
    power_mw 102.98, cell_area_um2 938803, ir_drop_pct 0.352, synth_cells 25316

    SIGNOFF FAIL flow_tracker-g133c (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    FAIL  goals        9 of 11 items passed
            fail setup_slack_ns: 0.051029 (at least 0.15)
            fail power_mw: 111.74 (at most 111.6)
    setup/mbist/slow 0.051029 ns, annot_ready to u_annotation_queue.u_output_gate.u_cell/GATE
    setup/func/slow  0.056608 ns, annot_ready to u_annotation_queue.u_output_gate.u_cell/GATE
    hold/func/fast   0.042717 ns
    cell_area_um2 819719, ir_drop_pct 0.347, synth_cells 22866, mutants 29 of 30

``scan_en`` in capture, from sign-off's capture reports: setup +13.1 ns at
slow and +18.1 ns at fast on the grade, +11.6 and +17.4 ns on the 2,048-flow
part; its hold paths lie within each mode's worst hold, which passes. The
grade's two goal misses stand in ``tb/pending``; they were listed after the
record run began, so that run reads FAIL; a second run on the same layout
with them listed (``make signoff-run SIGNOFF_OUT=build/signoff-open``) gave
``SIGNOFF OPEN flow_tracker-g133c (not signed off): 30 passed; open: goals;
not applicable: rebuilt, levels, faults``, its record check 19 of 19. The grade's power was not taken
apart by part against release 2.2's 111.55 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Grade
     - 2,048-flow part
   * - own checks (scan shift, four-state reset, idle ratio, self-test drop)
     - pass; chains 4 x 1,015 and 4 x 1,014; idle 12.2% slow, 12.6%
       typical; drop 0.666% / 0.906%
     - pass; chains 1,072 and 7 x 1,071; idle 13.8% / 14.2%; drop 0.616% /
       0.741%
   * - layout checks
     - pass; spares 137.2 um, 189 groups; ``core_clk`` registers 351 ps
       slow, 198 ps fast
     - pass; spares 140.3 um, 315 groups; 352 ps slow, 337 ps fast
   * - floorplan check, macro inputs, reset crossings
     - pass
     - pass (floorplan, reset crossings)
   * - clock plan
     - pass; port A 0.585 ns, port B 0.811 ns least offset
     - not brought to 22 macros
   * - idle split, time base, power table, views
     - pass; aged 1012.1 us after 1000 us
     - not run
   * - macro power; drop maps
     - ``MACRO POWER PASS: 12 macros, 81.07 mW``; worst 0.433% / 0.399% at
       1.25 times the power
     - ``MACRO POWER PASS: 22 macros``

CI on a clean clone of ab6f736 (the code of the runs above), with an empty
home folder: ``16 passed, 0 failed``.

Not run or not met
------------------

* The grade misses its setup and power goals (above; README, Open items).
* Neither part's clock spread meets the project's derived target.
* Sign-off's crossing check does not follow resets through clear pins; the
  project's check stands in.
* The bench has no case for the two ring faults that the protocol model
  found; the model's runs are the test of those mends.
* Release 2.2's layout was not rebuilt here; the earlier releases build at
  commit 3fa4d4c.
