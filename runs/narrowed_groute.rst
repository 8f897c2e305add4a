Global routing of the narrowed revision
=======================================

Commit f02aec1, ``make narrow``: the same netlist and scripts with 4% of the die height taken off the north edge.
The north row moves down 57.3 um, and the west, east and south pins keep their positions (the floorplan check
compares all 238 pins with the base revision).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - Die (um)
     - 2276.5 x 1432.6
     - 2276.5 x 1375.3
   * - Starting utilization
     - 40.00%
     - 46.70%
   * - Space above and below DLB (um)
     - 71, 67
     - 45.5, 45.8
   * - Setup WNS at global route (ns)
     - +0.250
     - +0.138
   * - Overflow (tracks, gcells)
     - 1026, 686
     - 6285, 2266

As the review of the plan expected (DR-8), the channels above and below DLB carry most of the overflow: about 1,990
tracks in the band x 200 to 800 um at y 800 to 1000 um and 2,080 at y 400 to 500 um. A further 960 tracks run in a
column along the west die edge (x under 200 um) from the south to the north edge, beside AL0 and AL1, which are flush
with the core's west edge and leave only the 10 um core margin for wires to the west pins and the north ring pins.
Timing still holds. The narrowed outline therefore routes globally only with overflow; the fix (wider pin access at
the west edge, the ring pins over the row gaps, and lower cell density in the DLB channels) belongs to the routing
work that follows, and must leave the netlist and the pin positions as they are.
