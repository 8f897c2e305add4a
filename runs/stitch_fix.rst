Scan stitching against the placer's repeaters
=============================================

Five of the fourteen narrowed-revision trials stopped in the scan stitching (record Macro arrangements for the
narrowed revision), and so did base-revision placements drawn with other seeds.

Cause. The stitching script recognized buffers and inverters by cell name, and the timing-driven placement
sometimes builds an inverter pair on ``scan_en`` with ``bufinv_8``, which the names missed; the script then took
that cell for a load on the inverted net and stopped ("takes scan_en inverted"). Once, the placer also put a buffer
between the two stages of ``u_ring_reset_sync``.

Fix. Buffers and inverters are recognized by their Liberty function, removed from ``scan_en`` before its own tree is
built and from between a synchronizer's two stages, and the synchronizers' first-stage nets are held from the
placer's repair during global placement. Holding ``scan_en`` as well was tried and rejected: with the net unbuffered
the placer worked to a wrong timing picture and placement WNS fell to -2.3 to -4.9 ns.

.. list-table::
   :header-rows: 1

   * - Placements (scratch copy, seeds given to the placer by a scratch script)
     - Before
     - After
   * - Base, seeds 1 to 12
     - seeds 6 and 7 stopped
     - all stitched
   * - Narrowed, seeds 1 to 12
     - seeds 5, 7 and 10 stopped
     - all stitched
   * - The six failed trial floorplans
     - all stopped
     - all stitched
   * - WNS of the 19 placements that stitched before
     -
     - unchanged to the picosecond

A real inverter added on ``scan_en`` still stops the script. The base revision at the committed seed places with the
same WNS (+0.094 ns) and passes the flow checks, the scan shift and the equivalence proof. Placement WNS still moves
from -0.82 to +0.41 ns between seeds, which this change does not touch.
