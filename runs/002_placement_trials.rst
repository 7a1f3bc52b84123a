Placement trials
================

The first full netlist was taken through floorplan, pins, scan swap, power
grid, global placement, scan stitching and detailed placement. The floorplan
notes give every figure of these runs. The trials that decided the flow were
judged at placement, with a scratch global route to find the crowding.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over capacity
     - Slack, detailed placement
     - Outcome
   * - density 0.6, scan enable buffered for fanout
     - 556 by 1,019 tracks
     - +0.487 ns
     - crowding at the mouths of the slice 1 and 2 strips
   * - density 0.5, scan enable buffered for fanout
     - 108 by 147 tracks
     - +0.694 ns
     - density kept, but 27 levels of scan enable buffers
   * - density 0.5, scan enable tree by median cuts
     - 249 by 316 tracks
     - +0.694 ns
     - groups straddled the channel
   * - density 0.5, 120 um channel, 880 um west band
     - 240 by 279 tracks
     - +0.451 ns
     - not kept
   * - density 0.5, scan enable tree along the chain serpentine
     - 127 by 171 tracks
     - +0.694 ns
     - kept

The first run with the committed functional constraints stopped at scan
stitching with eight unconstrained endpoints, the scan data pins driven by
``scan_in``. The constraints now give ``scan_in`` the metadata input budget.
A chain that ran from the export reset synchronizer's first stage into a
lockup latch would have failed the crossing check, so the stitch now keeps
every synchronizer's stages together and never ends a chain on a first stage.
The inferred clock gates came with their test enable tied low, so the scan
swap joins it to ``test_mode`` and fails on any gate left tied.

Each mode was timed after detailed placement with its own constraints, clocks
ideal:

.. code-block:: text

   func:    worst slack max  0.694  tns max  0.000
   shift:   worst slack max  7.497  tns max  0.000
   capture: worst slack max  7.497  tns max  0.000
   mbist:   worst slack max -0.191  tns max -0.356
   all:     worst slack min -0.680 (hold, ideal clocks, repaired after the tree)

Every mode was within the trial netlist's bound of -0.42 ns (5% of the
period).
