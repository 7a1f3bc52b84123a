Design review
=============

The plan was reviewed twice before design work, by reading it against the
requirements and the kit's macro and cell data. Nothing was run in either
review. Each finding below was worked as a concrete case and the plan or the
specification was changed as stated. The last column names the bench run,
model or layout run that must show the case handled. A run named there that
does not pass yet is listed in the project's pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one export register per slice and a five-cycle drain, a FIN
       closing one flow and an RST closing another one slot later lose the
       second record although the queue is empty.
     - high
     - Four staging entries in the slices, reserved at compare. A close or
       saturation without an entry stays in the table waiting to leave. Only
       evictions drop, and they are counted.
     - bench ``aging`` (back-to-back closes and an aging burst), table
       pipeline model
   * - R2
     - Three polling flows in one set evict each other on every packet, so
       each packet is annotated new and sequence tracking is lost.
     - high
     - Evict only an invalid, closed or idle-past-minimum-age way. Otherwise
       the packet is untracked and counted.
     - bench ``collisions``
   * - R3
     - A core reset while a record is being written into the queue lets the
       export side frame slices of an older record.
     - high
     - Write pointer published per whole record. A flush flag reaches the
       export side one flop ahead of the pointer, and no record starts while
       it is set.
     - bench ``reset_core``, crossings model
   * - R4
     - A core reset in mid-traffic discards accepted packets without
       annotation, and a switch that pairs annotations by order shifts every
       later one.
     - high
     - Output ``tracker_ready`` falls with the reset and rises after the init
       sweep, with an interface rule.
     - bench ``reset_core``
   * - R5
     - The far edge of a table macro is 191 um from its strip, and the upper
       queue macro leaves points over 150 um from any row, so spare cells
       cannot reach every point.
     - high
     - Row bands along every outer pair edge and the core edges, 10 um halos,
       spare groups at most 231 um apart (204 um beside the queue), spacing
       measured over the whole core.
     - spare spacing script on the final layout
   * - R6
     - MBIST entry right after reset lets the init sweep write next to the
       BIST_EN change, and the export root mux can switch on a running clock.
     - medium
     - Static test pins with an integration rule. The controller changes
       BIST_EN with every MEN and BIST_MEN low in the cycle before and after.
     - bench ``mbist``
   * - R7
     - A hash seed written while flows are live maps every flow to another
       set, so old copies age out with partial counts.
     - medium
     - Tracking disabled at reset. The seed is writable only while tracking
       is disabled, and a seed write starts an init sweep.
     - bench ``ring``
   * - R8
     - The increment that saturates a counter is counted nowhere, so a flow
       with 160 retransmissions reports 150.
     - medium
     - Export the record as it stood before the packet, and write back only
       that packet's contribution.
     - bench ``tcp_states``
   * - R9
     - Key, valid bit and last seen need 129 bits, and slices 0 and 1 hold 128,
       so the compare would reach into a slice 500 um away.
     - medium
     - Victim chosen on last-seen bits 31 to 1, bit 0 in slice 2.
     - bench ``collisions`` (victims differing in bit 0)
   * - R10
     - With the kit's 40 um halos the east column needs 1,805 of 1,750 um.
     - medium
     - 10 um halos and derived column heights (1,668 and 1,685 um).
     - floorplan check script in CI, placement run record
   * - R11
     - Hold into the macros is 1.06 ns at slow on data and mask, not the
       0.85 ns of the address, so 768 nets need delay.
     - medium
     - Mask pins tied high, delay on each data net before it splits to the two
       ways.
     - hold at slow and fast in the first full sign-off run
   * - R12
     - At-speed MBIST draws about 8.8 mW a table macro against 5.5 mW under
       the SYN flood, beyond the 1.25 margin at the macro straps.
     - low
     - MBIST activity gets its own static drop run with the same limit, and the
       straps over the macros are sized from it.
     - own drop run on MBIST activity (``make mbist-ir``, in ``make signoff``):
       0.581% at 109.1 mW, with each table macro at 8.86 mW counted, in
       the run record "Closure"

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a FIN close the last ACK misses an invalidated way and inserts a
       second record of the same connection. If the closed record is kept
       instead, aging or eviction exports it a second time.
     - high
     - An exported record stays closed with reason 0. Packets without SYN hit
       it and change nothing, a SYN restarts it, and aging or eviction removes
       it without export.
     - bench ``tcp_states`` (last ACK after the close), bench ``aging``
   * - S2
     - A flow inserted by one direction has the other direction's next
       sequence at zero, so a first segment at 0xC0000000 counts as a
       retransmission. A packet count of zero cannot stand for "unknown"
       because saturation clears counts.
     - high
     - A known bit per direction, with the bytes counters shortened to 20
       bits. Saturation keeps both known bits and both sequence numbers.
     - bench ``tcp_states`` (midstream insertion)
   * - S3
     - An RST on a flow whose packet count would overflow needs two exports,
       the saturated record and the closed one, and only one staging entry is
       reserved.
     - medium
     - The saturated record takes the entry. The record written back is
       closed and waiting with reason closed, and the scanner exports it. An
       RST that misses inserts nothing, so a miss never needs two exports.
     - bench ``tcp_states`` (close plus saturation), bench ``aging``
   * - S4
     - The forwarding window keeps the last record updated before a seed
       write. After the sweep and re-enabling, a scan of that set gets the old
       record back from the window.
     - medium
     - The pipeline drains before every init sweep, and the sweep invalidates
       every window entry.
     - bench ``ring`` (seed write in mid-traffic), table pipeline model
   * - S5
     - An asynchronous core reset moves the queue's write address while the
       write enable is still seen high, so a stored word of the record that
       the export side must finish can be overwritten.
     - medium
     - The queue's write port is driven from flops without asynchronous reset,
       and writes stop on a reset synchronized to ``core_clk``.
     - netlist rule: no flop with an asynchronous reset drives a macro input;
       bench ``reset_core``
   * - S6
     - Scan capture between the core and ring domains is timed in no mode,
       since the clocks are asynchronous in ``func`` and ``mbist`` and the scan
       input is selected in ``shift``.
     - medium
     - A fourth timing mode, capture, with ``test_mode`` 1 and ``scan_en`` 0 at
       25 MHz, in which all domains share ``core_clk``.
     - setup and hold in the capture mode at both corners

Review of the 133 MHz grade
---------------------------

The plan's section on the 133 MHz grade was reviewed once more in the same
way, against the requirements, the records of releases 1.0 and 1.1, the kit's
macro views and the sign-off command's rules. Nothing was run in the review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - MBIST at 7.5 ns puts the queue macros' port B and ``exp_tdata`` on
       ``core_clk``: B_DOUT takes 6.93 ns with derate, and capture setup and
       uncertainty make 7.51 ns before any wire. The plan named only the table
       macros.
     - high
     - The queue macros get the same planned early clock as the table
       macros, and the read path from B_DOUT to ``exp_tdata`` is a binding
       class of its own.
     - sign-off setup in ``mbist`` at slow on the grade's layout; ``make
       clock-plan-check`` holds all 12 macros, port B in ``mbist``
   * - G2
     - A macro clock merely no later than its capture registers leaves the
       worst table macro 0.2 ns short: 7.51 ns, plus about 0.18 ns of derate
       on the clock path that launch and capture do not share.
     - medium
     - Every macro clock at least 0.25 ns before its capture registers at
       slow, derived in the floorplan notes and held by the project's own
       latency script.
     - ``make clock-plan-check`` (``scripts/check_clock_plan.tcl``), which
       fails on the 1.0 layout (``make clock-plan-check-fault``); sign-off
       setup in ``func`` and ``mbist``
   * - G3
     - ``TICK_CYCLES`` resets to 118, which the locked bench checks, so at
       133 MHz ``now`` runs 12.7% fast and a 30 s ``IDLE_TIMEOUT`` ages a flow
       after 26.6 s.
     - high
     - Software writes 133 after every core reset. The interface
       specification (Aging) and the integration notes say so, and the
       drop-in claim names the write.
     - ``make timebase-check``: the RTL at 7.5 ns with 133 written ages a
       flow between 996.5 and 1013.9 us after a 1000 us timeout;
       ``make timebase-check-fault`` fails it with 118 (889.2 us)
   * - G4
     - Once release 1.1 is in the tree, the 1.0 configuration would judge the
       1.0 layout against 1.1's RTL and bench, and the layout that both
       frozen starts name would no longer be built.
     - medium
     - A committed reverse patch restores the 1.0 sources in a copy with a
       design description of its own; the 1.0 layout is built from it with
       its digests, and the ECO of 1.1 takes its netlist from the tree.
     - ``make release-1.0-check`` (digests 0c02d953 and 6ae79abf) and the
       release run, which signs off 1.0, 1.1 and the grade
   * - G5
     - The annotation already takes 8 cycles when a packet waits for a read
       slot of the right parity, so a register added before the annotation
       to close the compare path would make it 9.
     - medium
     - The compare and the update each close in their own cycle; a register
       may go only on the write path, with a forwarding depth that the
       pipeline model proves.
     - sign-off's bench latency figure (at most 8) on the grade; no register
       was added, so the RTL is that of release 1.1

Review of the power and area recovery (release 2.1)
---------------------------------------------------

The plan's section on the power and area recovery of the grade was reviewed
once more in the same way, against the requirements, the plan and the
records of release 2.0. Nothing was run in the review; the last column names
what covers each case on the 2.1 layout (run record "Release 2.1: power and
area recovery").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Port B of the queue macros cannot take its offset from geometry: its
       capture registers hang below the export root mux with B_CLK, the
       export registers arrive about 0.77 ns after the ``exp_clk`` pin at
       slow, and the pin driver and mux take at least 0.22 ns of that, so
       the offset reaches about 0.56 ns, while the mbist read needs 0.53 ns
       to pass and 0.70 ns for the 0.15 ns setup goal.
     - high
     - B_CLK and B_BIST_CLK on a head of their own at the mux output; the
       registers that capture B_DOUT brought to at least port B plus
       0.75 ns by buffers below their gate; port B's own bound of 0.70 ns
       at slow in mbist; the export port registers held to sign-off's
       clocks check, hold into them read at fast.
     - ``make clock-plan-check`` (port B bound, fails on the 2.0 layout at
       0.600 ns); sign-off's setup in mbist at slow and its clocks check
   * - H2
     - The idle goal of 12.5% rested on trunk power from a trial, not the
       release; removing the advance alone leaves about 13.6%, and no step
       covered the rest.
     - high
     - The balancing delay moves from between the clock pin and the gates
       to below the gates; the idle goal is 13.0% at slow and typical; the
       idle clock power of 2.0 is split by part before and after.
     - ``make idle-power`` and ``make idle-split`` on the 2.0 and 2.1
       layouts
   * - H3
     - A trunk down the channel cannot serve gates at the root, and gates at
       its taps run 1 to 2 mm of trunk in idle; one gate per column removes
       only the 91 ps within the capture branch.
     - medium
     - Gates stay at the root; branch means evened out by delay below the
       gates of the short branches; the four pipeline gates get one copy
       for the east column at the root; no shared trunk; idle before skew.
     - the clock tree check's skew at slow and fast (``make
       layout-checks``); the idle power check
   * - H4
     - A power goal of 110.5 mW lies below what 1.1 gives scaled to 7.5 ns
       (about 112 mW), and no step of the plan saves the 1.1 mW more.
     - medium
     - The goal is no worse than 2.0: ``power_mw`` at most 111.6.
     - sign-off's power figure (goal of ``flow_tracker-g133b``)
   * - H5
     - The plan named the minimum-RC extraction at fast as the cause of the
       0.165 ns hold gap, which an 11% change of R and C on some 0.8 ns of
       fast latency cannot give; with a small margin the same scan links
       would fail hold at sign-off again.
     - medium
     - The 2.0 routed layout timed in the layout tool on sign-off's
       parasitics and session setup, path by path against sign-off, until
       the cause is named (the via resistance of the platform's RC script);
       fixed in the flow, and the margin set from what remains.
     - ``make hold-cause`` on 2.0 and on the first 2.1 layout; sign-off's
       hold at fast and its cell area
   * - H6
     - One setting of planned macro advances drives both the tree builder
       and the own tree check's window: kept, it puts the trunk delay back;
       dropped, the check fails every macro planned early.
     - low
     - Two settings: ``macro_clock_offset`` for the checks, none for the
       builder.
     - the clock tree check on the 2.1 layout (``make layout-checks``)

Review of the 2,048-flow derivative (release 3.0)
-------------------------------------------------

The plan's section on the 2,048-flow part was reviewed in the same way,
against the requirements, the plan, the records of the 1,024-flow part, the
kit's macro views and the sign-off command's rules. Nothing was run in the
review. The first draft used ten 1024x64 table macros and two 1024x32 queue
macros, and the plan now banks the table in 512-word macros as stated below.
The last column names the run that covers each finding and its result on
the part's first full pass (run records "2,048-flow part: placement" and
"2,048-flow part: first full pass").

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 1024x64 macro is 336.46 um tall, so its middle stands 168.2 um from
       its edge and 178.2 um from the nearest row with the halo (202.7 um for
       the 1024x32 queue macro). No placement then meets the spare groups'
       150 um reach over the core, and the draft booked a miss against the
       tapeout checklist.
     - high
     - Each way slice is two 512x64 banks chosen by set bit 9, 20 table
       macros in all, and the queue keeps its 512x32 macros. The reach and
       pitch of release 1.0 then hold.
     - spare spacing script over the whole core, macros included, on the
       routed layout of the 2,048-flow part: 139.9 um at the farthest point,
       315 groups (``make part-2k-layout-checks``)
   * - D2
     - The draft let the far strips, about 2.5 mm from the update, take its
       control through a register. Those slices hold the TCP state, the next
       expected sequences and the direction-1 counters, so the next packet of
       the same flow would update from a stale record, and moving the whole
       update a cycle later makes the annotation 9 cycles (G5).
     - medium
     - No register on the update's control broadcast or on the write-back.
       The compare and update logic stands where the farthest strip closes in
       one cycle, which the floorplan decides, not the placement.
     - bench case of the 2,048-flow part with back-to-back packets of one
       flow in the last set of each bank, every packet moving every slice
       (passes); placed timing at slow of the farthest strip (slice 4):
       +0.909 ns on the select and +1.299 ns into its write register; bench
       latency 7 cycles
   * - D3
     - With 1024x32 queue macros the ``mbist`` read on ``core_clk`` needs
       about 0.453 ns of port B clock offset (release 2.0 needed 0.532 ns at
       7.5 ns, and the read is 0.895 ns slower with derate against 0.974 ns
       more period), so the draft's floor of 0.45 ns leaves about -0.003 ns.
     - medium
     - The queue keeps its 512x32 macros, whose read has about 0.9 ns in
       hand at 118 MHz with no offset.
     - sign-off setup in ``mbist`` at slow on the 2,048-flow part: the
       queue read is not the worst path; the first pass missed by 0.065 ns
       on the export stream's enable from ``exp_tready``, a parasitics gap
       of the layout's own timing, and the record run gives +0.256 ns
   * - D4
     - The draft gave the 1024-word queue 204 records. The queue keeps
       records in 8-word slots behind a Gray record pointer, so it would hold
       128, and packing 204 would need a modulo-204 pointer across
       ``exp_clk``.
     - low
     - The queue does not change: 512 words, 64 records.
     - queue-full bench case of the 2,048-flow part (the stalled-queue
       case of the ``backpressure`` run, passes) and sign-off's crossing
       check on it (13 of 13)
   * - D5
     - The locked bench hard-codes 512 sets, a 9-bit set and the closed
       flag, so adding the define changes locked files and every
       configuration fails its lock check. The promise that every check holds
       for both parts cannot hold for the closed flag, which the 2,048-flow
       annotation leaves out.
     - low
     - The bench leaves the lock for this work and is locked again, with the
       define, at release 3.0. The cases in ``tests/cases/`` stay locked. The
       1,024-flow part keeps every check, and the 2,048-flow part's checks
       follow its own annotation layout.
     - ``signoff run --only lock,design,bench`` for ``flow_tracker``,
       ``flow_tracker-eco1``, ``flow_tracker-g133``, ``flow_tracker-g133c``
       and ``flow_tracker_2k``, each in a folder of its own: all pass, with
       the locked cases unchanged

The review found these sound: the 10-bit hash, the 16-bit annotation with
an 11-bit flow index, the 2,048-cycle init sweep, aging at the default
interval, the 3:2 outline near 54%, the drop at the SYN flood and in the
self-test, the current in the straps over the macros, the mechanism of the
idle ratio, the cell ceiling and the part's limits.
