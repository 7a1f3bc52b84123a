The register spread and the grade's power goal
==============================================

After the run record "The grade's goals with the 5 um edge buses" the
grade's layout of the tree missed its power goal (111.64 mW against at most
111.6 mW) and the clock check's bounds on the ``core_clk`` register spread
(237 ps at slow and 208 ps at fast against 222 and 205 ps), and the
2,048-flow part's layout read 328 and 188 ps against its listed 249 and
208 ps. The RTL (b17998b), the constraints and the sign-off configurations'
limits did not change.

What sets the spread
--------------------

The clock check's sink rows of the grade's record layout (flow of 4d732ff):

* at slow, eight ``u_slice4.update_record`` registers came at 2.400 ns and
  three of ``u_slice1.update_record`` at 2.393 ns; every other register came
  by 2.376 ns. The eight hang on a cluster driver below a ``sg13g2_buf_2``
  that a ``sg13g2_inv_2`` feeds through 500 um (slew 0.20 ns at its input);
  the three on a driver 720 um from the ``sg13g2_buf_8`` above it;
* at fast, four spare flops of the self-test branch came last (1.123 to
  1.135 ns), each alone on a leaf 230 to 380 um from its driver;
* ``u_key_compare.compare_packet[140]`` and ``[108]`` came first at both
  corners, each alone on a ``sg13g2_inv_1`` leaf.

The trims balance branch means, not clusters, so such tails set the spread.
The 2,048-flow part's spread came from one register at slow
(``u_core_reset.second``, 1.988 ns, 37 ps before the next) and about 190
registers within 80 ps above it.

The spread stages
-----------------

``flow/spread.tcl`` (06980fe) sizes the tree's own cells and puts padding
buffers ahead of early registers or clusters until the spread is within the
part's bound less 15 ps at both corners, keeping every moved register's
setup and hold floors; on the grade it then gives cluster drivers the next
smaller cell, earliest cluster first, where the spread stays within the
window and the registers below the driver above stay 30 ps (slow) and 15 ps
(fast) under the latest. It runs twice (``spread``, ``respread``), the
second on the extraction of the first (floorplan notes, The grade's layout
of the tree). The last stage now mends an output port under the hold floor
with a delay cell ahead of the port's buffer; it stopped on one
(``ring_out_data[5]`` in shift, STA-2200) on the first layout with the
smaller drivers, since they move the registers' mean and with it the
reference register of the port budgets.

Findings on the way, each from the stage's own log and the clock check on
its result:

* The routed stages time each corner with the extraction's capacitance
  scaled as sign-off scales it; the clock check reads it as written. Aimed
  on the scaled timing, the stage read 242 and 192 ps where the check read
  237 and 208 ps; it now reads the extraction as written.
* Laying a resized cell's nets again made long clock nets slower than the
  estimate on their old wires: on the path to ``u_slice4.update_record``
  two re-laid nets each took 16 ps more at slow (a staircase of Metal4 and
  Metal5 jogs where the tree's route had been one bend), so a first pass
  that read 2.370 ns at the latest register read 2.400 ns after routing.
  Hence the second pass.
* A trial insertion and removal of a buffer leaves the timer's arrivals as
  they were (checked on the downsize stage's database), so trying delay
  cells costs nothing.

Attempts
--------

"s1" and so on name the layouts; the figures are sign-off's timing and
power groups (``--only timing,power``) and the project's clock check at
both corners.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spread, slow / fast (check)
     - Power, setup, hold (sign-off)
     - Kept
   * - s1: one pass, sizes and smaller drivers (1,140)
     - 234 / 217 ps
     - 111.39 mW, +0.195 ns, +0.040 ns
     - no: fast wider than before
   * - s6: two passes, sizes and delay buffers, no smaller drivers
     - 216 / 187 ps
     - 111.64 mW, +0.212 ns, +0.041 ns
     - no: power missed
   * - s11: two passes, smaller drivers (1,031) clear of the latest by the
       routing room (06980fe)
     - 222.35 / 199 ps
     - 111.40 mW, +0.196 ns, +0.036 ns
     - yes: the record's layout
   * - s12: as s11 with ``sg13g2_buf_4`` and ``_8`` as delay cells and a
       score that counts the narrower corner too
     - 237 / 193 ps (first pass read 206 / 180 ps before routing)
     - not run
     - no
   * - 2,048-flow part: two passes, sizes and delay buffers (06980fe)
     - 233 / 162 ps (bound 249 / 208 ps)
     - in the record run below
     - yes

On s11 the first pass read 212 and 191 ps; after its routing the second
read 241 and 200 ps and found no move that keeps the floors and narrows the
spread (15 refused by a register's floor, 6 by slew); the last stage's
routing left 222.35 ps. The late cluster (``u_slice4.update_record``)
needs a faster path through the two 500 um nets, and each move there lays
those nets again; the early clusters are the capture registers at the macro
outputs, whose read paths and hold at their inputs refuse a later clock.

Record runs
-----------

At c968865 (flow of 06980fe, RTL of b17998b), "grade record" and "2K
record": the commands of ``make signoff`` with ``SIGNOFF_RUN_OPTIONS=--record``,
the grade's and the part's run side by side rather than one after the
other (``make signoff-builds-tree``, then ``make signoff-run`` beside the
grade's steps, then the steps after sign-off; ``make signoff-builds-2k``,
then ``make part-2k-signoff-run`` beside ``part-2k-signoff-steps`` and
``part-2k-reset-crossings-check``), with 8 and 6 jobs.

Grade, sign-off::

    PASS  drc          4 of 4 items passed, 5611 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flow_tracker-g133c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 4d732ff
     - Flow of 06980fe
     - Bar
   * - Setup, worst
     - +0.212 ns (mbist)
     - +0.196 ns (mbist, ``exp_tready`` into
       ``u_export_queue.u_queue_high.u_macro``); func +0.204 ns
     - at least +0.15 ns: met
   * - Power, SYN flood
     - 111.64 mW (clock group 9.67 mW)
     - 111.40 mW (clock group 9.49 mW)
     - at most 111.6 mW: met
   * - Hold
     - +0.038 ns
     - +0.036 ns (capture and shift, fast: ``macro_address[30]`` into
       ``u_slice1.u_way1``)
     - not negative
   * - Cell area
     - 807,263 um2
     - 804,507 um2
     - at most 840,000 um2
   * - IR drop, SYN flood
     - 0.461% ``VDD``
     - 0.413% ``VDD`` (4.95 mV)
     - at most 1.6%
   * - Gate-path report (after sign-off)
     - func +0.336 ns, mbist +0.331 ns
     - func +0.315 ns, mbist +0.310 ns; 14 and 13 judged pins within 2 ps
     - at least +0.15 ns: met
   * - Clock check, slow / fast
     - 237 / 208 ps
     - 222.35 / 199 ps
     - 222 / 205 ps: slow missed by 0.35 ps, the check fails
   * - Port A / port B offset, least
     - 0.441 / 0.873 ns
     - 0.504 / 0.877 ns
     - at least 0.25 / 0.70 ns
   * - Endpoints mended by the last stage
     - 203
     - 71
     - no limit
   * - Idle, slow / typical
     - 12.3% / 12.6%
     - 12.3% / 12.7%
     - at most 15%

The grade's own steps: 9 of 10 passed; ``layout-checks`` failed on its
spread bound (``FAIL spread core_clk registers spread 222 ps at slow, over
the bound of 222 ps``; 222.35 ps in its sink rows; the fast corner, run
alone afterwards on the same layout, reads 199 ps within 205). The steps
after sign-off passed 3 of 3 (``macro-power-signoff``, ``ir-maps``,
``gate-path-report``).

2,048-flow part ("2K spread run"): its own steps passed 6 of 6 (clock
check 233 and 162 ps within 249 and 208 ps, idle 13.8% and 14.1%, self-test
drop 0.575% and 0.830%, spare reach 140.3 um). Its sign-off record run had
passed 25 checks when this record was written (worst setup +0.354 ns, hold
+0.072 ns, from the timing group's reports), with drc, rtl and mutants
still running; its verdict is not in this record.

.. image:: 023_routed.png
   :width: 480

The grade (Metal4 and Metal5, ``make routed-picture`` at 6 um a pixel).
