Runs
====

One row for each run that decided something. Slack is the worst setup slack
at the slow corner with 5% derate and the constraints' uncertainty, in the
functional mode unless the record says otherwise. Hold is the worst hold
slack, with ideal clocks before the clock tree. Overflow is the global
placement overflow, or the global route's edges over capacity where the stage
reached routing. Area is standard-cell area without macros. Each run's record
holds the report lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <001_first_synthesis.rst>`_
     - 36,076 cells
     - synthesis
     - -1.116 (no layout)
     - -66.5
     -
     -
     -
     - 653,086
   * - `Placement trials <002_placement_trials.rst>`_
     - 36,076 cells
     - detailed placement
     - +0.694
     - 0
     - -0.680
     - 0.099
     -
     - 653,086 + scan
   * - `Clock gating throughout <003_clock_gating.rst>`_
     - 22,845 cells
     - detailed placement
     - +0.247
     - 0
     -
     -
     -
     - 539,113
   * - `First route <004_first_route.rst>`_
     - 36,076 cells
     - ECO, fill, views
     - +0.181 (mbist, slow, after ECO)
     - 0
     - +0.063
     - 5 edges, 6 tracks
     - 0 router markers
     - 2,718,970 with macros
   * - `Idle power and the clock tree <005_idle_power.rst>`_
     - 22,784 cells
     - ECO, views
     - +0.154 (mbist, slow)
     - 0
     - +0.034 (fast)
     - 492 edges, all with free tracks
     - 0 router markers
     - 829,120 (placed, with spares, fill excluded)
   * - `Whole sign-off <006_whole_signoff.rst>`_
     - 22,784 cells
     - GDS with fill, every check
     - +0.002 (mbist, slow)
     - 0
     - +0.046 (fast)
     - 492 edges, all with free tracks
     - 0 router markers, 1,513 fill-width markers
     - 830,616 (placed, with spares)
   * - `Frozen outline <007_frozen_outline.rst>`_
     - 22,784 cells
     - GDS with fill, every check
     - +0.066 (mbist, slow)
     - 0
     - +0.043 (fast)
     - 296 edges, all with free tracks
     - 0 router markers, 0 DRC markers
     - 831,739 (placed, with spares)
   * - `Macro power <008_macro_power.rst>`_
     - 22,784 cells
     - sign-off power and drop on the frozen outline's layout
     - +0.066 (mbist, slow, unchanged)
     - 0
     - +0.043 (fast, unchanged)
     - 296 edges, all with free tracks
     - 0 router markers
     - 831,739 (placed, with spares)
   * - `Clock skew <009_clock_skew.rst>`_
     - 22,784 cells
     - ECO stage, six layouts from the clock tree on
     - +0.090 to +0.435 (mbist, slow, before the ECO)
     - 0
     - -0.039 to +0.074 (fast, before the ECO)
     - global route: 436 edges over by 998 tracks (grade, its eco stage unchanged), 391 by 603 (2,048-flow part)
     - 0 router markers
     - about 800,000 (placed, with spares)
   * - `Closure <010_closure.rst>`_
     - 22,784 cells
     - GDS with fill, every check
     - +0.357 (func and mbist, slow)
     - 0
     - +0.031 (fast)
     - 287 edges by 603 tracks, all with free tracks
     - 0 router markers, 0 DRC markers
     - 800,343 (placed, with spares)
   * - `Release 1.0 <011_release.rst>`_
     - 22,784 cells
     - GDS with fill, every check, release bars
     - +0.357 (func and mbist, slow)
     - 0
     - +0.031 (fast)
     - 287 edges by 603 tracks, all with free tracks
     - 0 router markers, 0 DRC markers
     - 800,343 (placed, with spares)
   * - `Release 1.1: metal-only ECO <012_release_1_1.rst>`_
     - 22,784 cells and one spare multiplexer
     - ECO on the 1.0 layout, GDS with fill, every check, release bars
     - +0.356 (func and mbist, slow)
     - 0
     - +0.031 (fast)
     - 4 nets rerouted on Metal2 and Metal3, no overflow
     - 0 router markers, 0 DRC markers
     - 800,343 (placed, with spares, unchanged)
   * - `Release 2.0: the 133 MHz grade <013_release_2_0.rst>`_
     - 22,968 cells (the tree at 7.5 ns)
     - GDS with fill, every check, record run
     - +0.068 (mbist, slow)
     - 0
     - +0.071 (fast)
     - 108 edges by 193 tracks, all with free tracks
     - 0 router markers, 0 DRC markers
     - 879,915 (placed, with spares)
   * - `Release 2.1: power and area recovery <014_release_2_1.rst>`_
     - 22,968 cells (the tree at 7.5 ns)
     - GDS with fill, every check, record run
     - +0.122 (func, slow)
     - 0
     - +0.072 (fast)
     - 275 edges by 553 tracks, all with free tracks
     - 0 router markers, 0 DRC markers
     - 840,035 (placed, with spares)
   * - `2,048-flow part: placement <016_part_2k_placement.rst>`_
     - 25,297 cells (the tree with ``FLOWS_2048``)
     - ECO, GDS with fill; early sign-off only
     - +0.151 (mbist, slow, routed, the flow's extraction)
     - 0
     - +0.079 (fast)
     - 923 edges by 2,418 tracks, all with free tracks
     - 0 router markers, DRC not run
     - 809,618 (placed, before spares)
   * - `2,048-flow part: first full pass <017_part_2k_first_pass.rst>`_
     - 25,297 cells (the tree with ``FLOWS_2048``, frozen)
     - GDS with fill, every check; first pass SIGNOFF FAIL (setup -0.065 ns in mbist, hold -0.017 ns), record run SIGNOFF PASS
     - +0.256 (func and mbist, slow)
     - 0
     - +0.094 (fast)
     - 904 edges by 2,448 tracks, all with free tracks
     - 0 router markers, 0 DRC markers (sign-off, with density)
     - 940,919 (routed, as sign-off counts it)
   * - `Reset crossings, the drop count and step-back timestamps <018_reset_crossings.rst>`_
     - 22,866 cells (grade), 25,316 (2,048-flow part)
     - GDS with fill, every check, record runs; grade SIGNOFF FAIL (setup and power goals), 2,048-flow part SIGNOFF PASS
     - +0.051 (grade, mbist, slow); +0.270 (2,048-flow part, mbist, slow)
     - 0
     - +0.043 (grade, fast); +0.105 (2,048-flow part, fast)
     - global route: 436 edges over by 998 tracks (grade, its eco stage unchanged), 391 by 603 (2,048-flow part)
     - 0 router markers, 0 DRC markers (sign-off, with density)
     - 819,719 (grade), 938,803 (2,048-flow part), as sign-off counts them
   * - `The grade's goals on the layout of the tree <019_grade_goals.rst>`_
     - 22,866 cells (grade), 25,316 (2,048-flow part)
     - GDS with fill, every check, record runs; grade SIGNOFF OPEN (power goal), 2,048-flow part SIGNOFF PASS
     - +0.152 (grade, func and mbist, slow); +0.241 (2,048-flow part, func and mbist, slow)
     - 0
     - +0.026 (grade, fast); +0.077 (2,048-flow part, fast)
     - global route: 436 edges over by 998 tracks (grade, its eco stage unchanged), 391 by 603 (2,048-flow part)
     - 0 router markers, 0 DRC markers (sign-off, with density)
     - 821,156 (grade), 953,625 (2,048-flow part), as sign-off counts them
   * - `The grade's power goal on the layout of the tree <020_grade_power.rst>`_
     - 22,866 cells (grade)
     - GDS with fill, every check, record run; grade SIGNOFF PASS (the 2,048-flow part's record run stands)
     - +0.155 (grade, mbist, slow)
     - 0
     - +0.038 (grade, fast)
     - global route: 312 edges over by 846 tracks (grade)
     - 0 router markers, 0 DRC markers (sign-off, with density)
     - 815,723 (grade), as sign-off counts them
   * - `The edge buses and the TopMetal2 rule TM2.bR <021_edge_buses.rst>`_
     - 22,866 cells (grade)
     - GDS with fill, every check, record runs; grade SIGNOFF FAIL on two goals (setup, power), 2,048-flow part SIGNOFF PASS
     - +0.146 (grade, func and mbist, slow); +0.354 (2,048-flow part, func and mbist, slow)
     - 0
     - +0.017 (grade, fast); +0.072 (2,048-flow part, fast)
     - not read for this record
     - 0 router markers, 0 DRC markers (sign-off, with density and the TM2.bR deck; 12 TM2.bR markers on 5dd0072)
     - 815,934 (grade), 946,137 (2,048-flow part), as sign-off counts them
   * - `The grade's goals with the 5 um edge buses <022_grade_goals.rst>`_
     - 22,866 cells (grade)
     - GDS with fill, every check, record run; grade SIGNOFF OPEN on its power goal (111.64 mW); the 2,048-flow part keeps its layout of 8d84dfd
     - +0.212 (grade, mbist, slow)
     - 0
     - +0.038 (grade, fast)
     - not read for this record
     - 0 router markers, 0 DRC markers (sign-off, with density and the TM2.bR deck)
     - 807,263 (grade), as sign-off counts them
   * - `The register spread and the grade's power goal <023_register_spread.rst>`_
     - 22,866 cells (grade), 25,316 (2,048-flow part)
     - GDS with fill, every check, record runs; grade SIGNOFF PASS (11 of 11 goals; its clock check fails at 222.35 ps); 2,048-flow part's own steps pass, its sign-off not ended
     - +0.196 (grade, mbist, slow); +0.354 (2,048-flow part, slow)
     - 0
     - +0.036 (grade, fast); +0.072 (2,048-flow part, fast)
     - not read for this record
     - 0 router markers, 0 DRC markers (sign-off, with density and the TM2.bR deck)
     - 804,507 (grade), as sign-off counts them
