Routing closure of the base revision
====================================

Commits 2055b7d to 199aeb2. The runs went from the placed base revision through global routing, the clock tree,
detailed routing and fill, and were judged at global routing before any detailed route was started.

Causes of the first overflow (1026 tracks base, 6285 narrowed):

- The layer adjustments took capacity off met1 and met2 twice. The global router already deducts rails, straps and
  macro obstructions, and every report said that each overflowing edge still had free tracks: the overflow was only
  over the extra 0.45 and 0.35 cut.
- The row gaps, held empty by soft blockages, took a sixth of the free area, so global placement ran at 0.62
  density in the base band and 0.73 in the narrowed one, against the 0.55 asked for.
- In the narrowed revision each 45.5 um channel beside DLB has about 130 horizontal tracks, while the macro ports
  alone send about 280 nets through the two channels: AL0 and AL1 face DLB across them, and the decomposition
  logic sits east of DLB. A cut at x = 450 um crossed 286 nets, where the plan expected about 80.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, base and narrowed (tracks)
     - WNS at global route, base and narrowed (ns)
   * - Start
     - adjustments 0.45, 0.35, 0.1, 0.1; empty row gaps
     - 1026, 6285
     - +0.25, +0.14
   * - ref
     - kit adjustment 0.2 on every layer
     - 17, 2072
     - +0.30, -0.69
   * - n1
     - ref, row gaps at 30% density in place of empty
     - not run, 1926
     - not run, -0.25
   * - n2, n11
     - channel density 20%, or no limit
     - not run, 2209 and 7202
     - not run, -1.42 and +0.03
   * - n3, n5, n6
     - DLB 120, 30 or 15 um from the core edge (60 kept)
     - not run, 6918, 5225, 4466
     - not run, -0.06, -2.89, +0.31
   * - n4
     - DLB mirrored
     - not run, 1738
     - not run, -1.92
   * - b1, adopted
     - n1 with met3 and met4 at 0.1
     - 2, 1159
     - +0.14, -0.91
   * - b1 with scan
     - b1 with the chains stitched
     - 17 (16 gcells), 1510 (797 gcells)
     - -0.16, -0.155

The base overflow moves between 2 and 167 tracks with the placement seed. The first detailed route left 42 met4
spacing faults beside the SRAM port pins, where the block's straps ended 0.6 um from the macro outline; with a met4
obstruction over each keep-out while the grid is drawn the straps end 5.3 um away and the route is clean. The
narrowed revision was not routed: no setting of the layout stages closes its DLB channels, and it needs a floorplan
change (DLB out of the channel between AL0 and AL1, or other macros in the west slots, with the west and east pins
gathered in front of the channels), which the late change allows since macros may move.

Routed base revision, figures from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow, fast (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - Router faults
   * - Global route
     - -0.157 (slow only)
     -
     - 17
     -
   * - Clock tree
     - +0.354, +4.626
     - +0.290, +0.100
     -
     -
   * - Route
     - +0.447, +4.521
     - +0.570, +0.121
     - 20 (after the tree)
     - 0
   * - Final, extracted
     - +0.402, +4.688
     - +0.358, +0.112
     -
     - 0

The clock tree starts from a clkbuf_16 root buffer where each south row gap opens into the band, with double width
and spacing on the trunk, clock buffers of size 4, 8 and 16, and the SRAM clock pins hung on the nearest ungated
leaf after the build. The timing constraints are read again once the tree stands, and setup and hold are repaired
at the slow and fast corners with 0.1 ns margins. A tree built only from the root nets left the 165 gated branches
unbalanced, with 4.1 ns of skew, so the tree is built from the ports.
