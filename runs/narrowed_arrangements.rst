Macro arrangements for the narrowed revision
============================================

Runs in a scratch copy of commit 82a5290's flow, judged at global routing. The late change lets macros move, so
each trial kept the netlist and the west, east and south pins and changed only where DLB and the west-slot macros
sit in the narrowed revision. None reached the goal of no overflow with setup met, and the scripts are unchanged.

Each DLB channel of the narrowed band is 45.5 um. AL0's and AL1's port-0 pins all lie over DLB, and they, DLB's own
121 nets and the 91 west pins have to pass east through 91 um of channel in all: about 350 nets against about 300
tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - DLB (from the core's west edge, orientation)
     - Other change
     - Overflow, tracks (gcells)
     - WNS at global route (ns)
   * - run0
     - 60 um, R0
     - none
     - 1423 (802)
     - -0.152
   * - t1
     - under PP0 and PP1
     - DLB east of the AL0 and AL1 column
     - 16534 (7245)
     - -0.913
   * - t2
     - 60 um, R0
     - PP0 and PP1 in the west slots
     - 1958 (979)
     - -0.403
   * - t6
     - 30 um, MX
     -
     - 839 (500)
     - +0.211
   * - t9
     - 30 um, MX, 20.7 um lower
     -
     - 687 (383)
     - -0.098
   * - t13
     - 30 um, R180, 20.7 um lower (channels 24.8 and 66.5 um)
     -
     - 265 (194)
     - -1.701

DLB must stay at an end of the band: in the middle (t1) all traffic between the band's halves crosses its channels.
Turning DLB so that port 0 faces north, 30 um from the edge, with the wider channel to the north, brought the
overflow from 1423 to 265 tracks, but the run-to-run spread is large (one orientation change moved it by 460 tracks)
and setup at global route got worse. Five of the fourteen placements stopped in the scan stitching, because the
timing-driven placement had put an inverter pair on ``scan_en`` or a buffer between a reset synchronizer's stages;
that fault of the stitching script is mended separately. Next candidates: a narrowed-only routing adjustment judged
by a detailed route, north pins over the row gaps, and a review of whether a dual-port macro may take a row slot.
