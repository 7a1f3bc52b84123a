2,048-flow part: first full pass
================================

The first full pass of the 2,048-flow part (``flow_tracker_2k``) took the
tree with ``FLOWS_2048`` from its first synthesis through the part's
floorplan, placement, clock tree, routing, the last repair and the GDS with
fill (``make part-2k-views``), and judged it with the whole sign-off
(``signoff run signoff/flow_tracker_2k.toml``). The floorplan, its
derivation and the placement trials are in the floorplan notes (The
2,048-flow part) and the run record "2,048-flow part: placement".

Outline
-------

The first synthesis gave 25,297 cells and 580,347 um2 (580,510 um2 by the
cells' outlines), 8,550 registers and 109 clock gates, with 22 macros of
3,303,348 um2. At 54% and 3:2 the core is 3,284.64 x 2,188.62 um (579 rows
of 6,843 sites) and the die 3,304.80 x 2,208.78 um, 7,299,576 um2. Bank 0 of
slices 0 to 3 stands in the west column and bank 1 beside it in the middle
column, with the compare and update logic in the 220 um spine between them,
and slice 4 and the queue stand in the east column. The strips are 120 um at
slices 1 and 2 and 90 um at slices 0 and 3.

.. image:: 017_routed.png
   :width: 480

The routed part (Metal4 and Metal5, ``make part-2k-routed-picture``), from
the record run's layout.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,024-flow part (118 MHz)
     - 2,048-flow part
   * - synthesized cells
     - 22,871
     - 25,297
   * - cell area after synthesis (um2)
     - 539,194
     - 580,347
   * - registers
     - 8,097
     - 8,550
   * - macros
     - 12
     - 22

The 1,024-flow figures are the tree synthesized as the 118 MHz part (``make
eco-synth``), whose netlist is the same file as before the define went in.
By unit (``make synth-units SYNTH_DIR=build/eco1/synth SDC_DIR=constraints
CORE_PERIOD_NS=8.474`` and ``make part-2k-synth-units``; the same synthesis
with the hierarchy kept, which counts about 3% more cells than the flat
netlist):

.. list-table:: Cells by unit, synthesis with the hierarchy kept
   :header-rows: 1

   * - Unit
     - 1,024-flow cells
     - um2
     - 2,048-flow cells
     - um2
     - macros
   * - top clock gates, muxes and reset synchronizers
     - 16
     - 515
     - 16
     - 515
     - 0 / 0
   * - top glue
     - 110
     - 956
     - 180
     - 1,584
     - 0 / 0
   * - ``u_aging_scanner``
     - 589
     - 10,919
     - 597
     - 11,010
     - 0 / 0
   * - ``u_annotation_queue``
     - 231
     - 5,919
     - 230
     - 5,932
     - 0 / 0
   * - ``u_export_queue``
     - 1,278
     - 29,619
     - 1,276
     - 29,628
     - 2 / 2
   * - ``u_key_compare``
     - 1,487
     - 36,785
     - 1,485
     - 36,914
     - 0 / 0
   * - ``u_mbist_controller``
     - 230
     - 3,778
     - 234
     - 3,790
     - 0 / 0
   * - ``u_meta_ingress``
     - 1,968
     - 38,128
     - 1,954
     - 38,097
     - 0 / 0
   * - ``u_port_stats``
     - 4,810
     - 142,749
     - 4,799
     - 142,694
     - 0 / 0
   * - ``u_record_update``
     - 178
     - 2,827
     - 177
     - 2,810
     - 0 / 0
   * - ``u_register_file``
     - 1,322
     - 29,352
     - 1,327
     - 29,526
     - 0 / 0
   * - ``u_ring_node``
     - 535
     - 9,140
     - 528
     - 9,106
     - 0 / 0
   * - ``u_slice0``
     - 2,009
     - 43,873
     - 2,548
     - 51,483
     - 2 / 4
   * - ``u_slice1``
     - 2,107
     - 44,696
     - 2,622
     - 51,791
     - 2 / 4
   * - ``u_slice2``
     - 1,989
     - 44,241
     - 2,529
     - 51,736
     - 2 / 4
   * - ``u_slice3``
     - 2,147
     - 45,798
     - 2,665
     - 52,883
     - 2 / 4
   * - ``u_slice4``
     - 2,222
     - 46,707
     - 2,748
     - 54,076
     - 2 / 4
   * - ``u_slot_scheduler``
     - 270
     - 7,970
     - 406
     - 13,894
     - 0 / 0
   * - ``u_staging_control``
     - 63
     - 1,210
     - 62
     - 1,219
     - 0 / 0
   * - total
     - 23,561
     - 545,184
     - 26,383
     - 588,689
     - 12 / 22

A table slice grows from about 2,100 to 2,650 cells (the bank mux and the
bank-1 self-test flags), the slot scheduler from 270 to 406 (an address
register for every macro), and the other units stay within 2%. The cell
ceiling of the part is 60,000. On the routed layout sign-off counts 24,463 cells,
buffers and ties aside, against the 25,297 of the first synthesis, and
940,919 um2 of cell area as it counts it, against 580,347 um2 after
synthesis; the breakdown by kind was not taken.

First pass: sign-off
--------------------

The layout of the part's first settings (commit 7ca96b0, routed netlist
20a662cb, DEF 838edd01), judged at commit 8b820ad, then with the 1,024-flow
part's macro power figures::

    FAIL  slack        73 of 78 items passed, 608 s
            fail hold/func/fast_1p32V_m40C: -0.016896 ns (at least 0), u_export_queue.record_written$_DFF_PP0_/Q to u_slice1.bank1_ones[7]$_DFF_P_/SCD; 1 of 20367 endpoints miss, by 0.0169 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.065233 ns (at least 0), exp_tready to u_export_queue.exp_tdata[51]$_DFFE_PP0P_/D; 19 of 20516 endpoints miss, by 0.6341 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for flow_tracker_2k: run once with --record, and commit it
    SIGNOFF FAIL flow_tracker_2k (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

By class, the failures were two timing misses and the missing record row.
Every other check passed, DRC with density (3 of 3, 3,510 s), LVS (264,001
instances), routing, antennas, the grid, IR, electrical, clocks, crossings,
equivalence, the rtl check, gate-level simulation, the bench (17 of 17),
coverage (98.8% of lines, 97.5% of branches) and mutants (26 of 30, control
20 of 20). The hold miss (``fast`` in func, shift, capture and mbist) is
one scan link into a bank-1 self-test flag of slice 1. The setup miss is the
export stream's enable in mbist, where the export root runs on ``core_clk``:
``exp_tready`` enters at 4.5 ns after the port registers' mean arrival
(2.847 ns) and goes through five cells of the smallest drive to the
``exp_tdata`` registers, whose gated branch arrives 0.44 ns before that
mean::

    7.3466 ^ input external delay
    7.8116 v _24600_/Y (sg13g2_nor2_1)
    8.4920 ^ _24603_/Y (sg13g2_o21ai_1)
   10.3425 v u_export_queue.exp_tdata[51]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
   10.8818 ^ u_export_queue.exp_tdata[51]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
             -0.0652   slack (VIOLATED)

Cause. The layout's own timing read both paths about 0.1 ns better than
sign-off: its last repair saw mbist at -0.027 ns, mended it to +0.056 ns,
and read hold at +0.079 ns at fast. The part was extracted with the
platform's via cuts, a tenth of the technology file's resistance, where
sign-off extracts with the technology file's and scales the capacitance by
1.12 and 0.88. The 133 MHz grade met the same gap in release 2.1 (floorplan
notes, Hold margin) and closed it by extracting as sign-off does.

Fix. The part now extracts with the technology file's via cuts and reads
the routed extraction with sign-off's capacitance scale at each corner, and
the last repair keeps 0.05 ns of hold (``flow/part_2k.tcl``, commit
c46e73f). No RTL and no constraint changed.

Second pass
-----------

A trial build of the fixed settings in a folder of its own gave the same
routed netlist and DEF (b1c84156, ffd51138) as the rebuild into
``build/part_2k`` that the record run judges. Before its last repair the
layout read +0.249 ns setup and +0.036 ns hold on its own extraction, and
after it +0.279 ns setup and +0.181 ns hold at slow (the fast corner was not
read there). The trial's sign-off, with ``-D part_dir`` of its folder,
passed slack (78 of 78) and every check before DRC, and was stopped there
to leave the machine's memory to the record run.

The record run judged the rebuilt ``build/part_2k`` at commit bab30b7
(``signoff run signoff/flow_tracker_2k.toml --record``, the command of
``make part-2k-signoff-run SIGNOFF_RUN_OPTIONS=--record``, "2K record")::

    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed, 3453 s
    PASS  lvs          11 of 11 items passed
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS flow_tracker_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is a bank-1 read of slice 4 through its bank mux into
the capture register, in the east column, 0.256 ns at slow in func and
mbist::

    setup/func/slow_1p08V_125C: 0.25576 ns (at least 0), u_slice4.u_bank1_way1.u_macro/A_DOUT[41] to u_slice4.capture[105]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.093963 ns (at least 0), u_export_queue.issue_beat[0]$_DFFE_PP0P_/Q to u_export_queue.u_queue_high.u_macro/B_ADDR[0]

The export enable of the first pass is no longer the worst path, and no
hold endpoint misses at any corner.

Timing by mode and corner (sign-off's worst slack in ns; setup at slow
with 5% derate and the constraints' uncertainty, placed timing from ``make
part-2k-mode-timing TIMING_STAGE=detail_place`` with ideal clocks before
the tree):

.. list-table::
   :header-rows: 1

   * - Mode
     - Placed setup, slow (the flow's timing)
     - Routed setup, slow / typical / fast
     - Routed hold, slow / typical / fast
   * - func
     - +0.289
     - +0.256 / +2.057 / +2.751
     - +0.173 / +0.156 / +0.094
   * - shift
     - +7.598
     - +16.305 / +17.737 / +18.194
     - +0.173 / +0.156 / +0.094
   * - capture
     - +7.598
     - +16.305 / +17.737 / +18.194
     - +0.173 / +0.156 / +0.094
   * - mbist
     - +0.289
     - +0.256 / +1.605 / +2.357
     - +0.173 / +0.156 / +0.094

The placed worst path is the same bank mux of slice 4 (``u_slice4.capture[105]``,
+0.289 ns). Placed hold with ideal clocks reads -0.585 ns at slow and
-0.242 ns at fast, repaired after the tree. The placed figures of the first
pass were +0.424 ns in func and mbist (run record "2,048-flow part:
placement").

.. list-table:: First and second pass, sign-off
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass (record run)
   * - setup, worst (ns)
     - -0.065 (mbist, slow)
     - +0.256 (func and mbist, slow)
   * - hold, worst (ns)
     - -0.017 (fast)
     - +0.094 (fast)
   * - cell area (um2)
     - 929,238
     - 940,919
   * - SYN-flood power (mW)
     - 106.36 (with the 1,024-flow part's macro figure)
     - 103.01 (with the part's own macro figures)
   * - static drop, VDD / VSS
     - 0.266 / 0.307%
     - 0.272 / 0.254%
   * - wire length (um)
     - 5,381,032
     - 5,410,639

Own checks
----------

On the routed layout of the record run (``make part-2k-own-checks
CHECK_STAGE=eco`` and ``make part-2k-layout-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS, eight chains of 1,069 (six) and 1,068 (two) flops
   * - four-state reset, RTL and netlist
     - PASS
   * - idle power ratio, slow / typical
     - 13.9% / 14.3% (limit 15%, plan 13%): 2.939 of 21.068 mW and 3.707
       of 25.842 mW, of which the clock takes 1.775 and 2.353 mW
   * - self-test drop, all 22 macros in the march
     - VDD 0.641%, VSS 0.868% (limit 2%), at 202.49 mW typical
   * - spare reach
     - 139.9 um from a group at the farthest point (limit 150 um), 315
       groups
   * - decap and filler
     - 191,389 decap and 24,038 filler cells, no gap without a cell, no run
       of plain filler with room for a decap
   * - ``core_clk`` register spread, own clock check, slow / fast
     - 301 / 250 ps (derived target 217 / 100 ps): latest the staging and
       export chain registers behind the slices' gates
       (``u_slice3.chain_out`` 2.343 ns at slow, ``u_slice0.staging``
       1.199 ns at fast), earliest the register file and the queue's write
       side at slow (2.042 ns) and the key compare and slot scheduler at
       fast (0.949 ns)
   * - macro power count
     - 3.07 to 3.37 mW a table bank, 4.00 mW a queue macro

On the first pass the idle ratio was 14.7% at slow and 15.1% at typical,
over the limit at typical (3.972 of 26.231 mW, 2.644 mW of it clock). The
second pass's tree and repair differ throughout, and its idle clock power is
0.29 mW lower at typical; which of its changes gave that was not analyzed.

Tried and dropped
-----------------

The placement trials (spine widths of 150 and 320 um, density 0.45, a
repair of func alone, scan links put back on their sources) are in the run
record "2,048-flow part: placement".

Not run or not met
------------------

* The ``core_clk`` register spread misses the derived targets at both
  corners, as release 1.0 did.
* The idle ratio holds the 15% limit by 0.7 points at typical, against the
  plan's 13%.
* The macros are black boxes in DRC and LVS (the kit's views).
* The drop runs are static, at the typical corner.
* The time base bench does not apply at 118 MHz, and the clock plan check
  was not brought to 22 macros.
