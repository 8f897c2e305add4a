Spare cells (release 1.2)
=========================

Release 1.1 had no spare cells, so any change of function after tape-out would have needed every mask again. Release
1.2 adds 40 spare clusters to both revisions (Plan of babahoyo-mce, section Spare cells and metal-only changes). The
RTL, the synthesized netlist and the scan chains are those of 1.1.

Placement rule
--------------

``flow/spares.tcl`` runs inside the placement stage, after global placement and the scan stitch, and before
legalization. It finds the rows by query and drops those that cross a channel beside DLB, with the rows that run on
from those channels to the core's west edge. Candidate points lie every 10 um along every fourth remaining row. The
first cluster takes the candidate nearest the middle of all candidates, and each further cluster the candidate
farthest (Manhattan) from every cluster placed so far. This spreads any number of clusters evenly over any outline
and keeps the farthest row point close to a cluster, so the same rule gives the same 40 clusters, named
``spare_00`` to ``spare_39``, in both outlines. The farthest candidate point from its nearest cluster was 182.9 um
(base) and 178.8 um (narrowed).

Each cluster holds 2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``, ``and2_2``, ``or2_2``, ``mux2_2``, ``xor2_1``,
``a21oi_1``, ``o21ai_1``, ``buf_4``, 2 ``diode_2``, 2 ``sdfrtp_1`` and one ``conb_1``: 18 cells. Every gate and
flop input is tied to the cluster's tie cell ``LO``, outputs and diode pins are left open, and gates, diodes and the
tie cell are dont_touch. The flops stay free, since the tree builder stops on a held flop; with their clock tied low
they are no clock sinks, and with their reset tied low they hold 0. Legalization then places the clusters with
everything else.

The chain trace of the own scan check (``scripts/scan_chains``) now leaves out flops whose scan enable is tied, and
names any such flop whose data pin is no longer tied as carrying logic outside every chain. Given a netlist in which
two spare flops had their scan enable moved to ``scan_en``, it failed with "2 scan flops on no chain".

Figures
-------

From ``make spares`` on the final layouts built at commit 88c78df (distances from each logic cell's centre to the
mean of its nearest cluster's cells; taps, fill, decaps and diodes are not logic cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - Clusters, spare cells
     - 40, 720
     - 40, 720
   * - Spare cell area
     - 6,206 um2
     - 6,206 um2
   * - Share of the synthesized cell count (26,994)
     - 2.7%
     - 2.7%
   * - Utilization of the final layout without and with the spares
     - 43.87%, 44.46%
     - 49.50%, 50.17%
   * - Starting utilization (synthesized cells) without and with the spares
     - 38.11%, about 38.7%
     - 43.47%, about 44.1%
   * - Farthest logic cell outside the DLB strips, Manhattan
     - 193.0 um
     - 179.8 um
   * - Same, straight line
     - 148.5 um
     - 143.3 um
   * - Logic cells over 150 um from a cluster, Manhattan and straight line
     - 1,391 and 0
     - 1,036 and 0
   * - Farthest logic cell in the DLB strips, Manhattan and straight line
     - 850.3 um and 755.7 um
     - 843.3 um and 722.6 um

The recorded run at commit 9ed3688 rebuilt both layouts and ``make spares`` gave the same figures and positions.
Cluster positions, the mean of each cluster's cells, in the order the rule placed them:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Base x, y (um)
     - Narrowed x, y (um)
   * - ``spare_00``
     - 1331.2, 719.1
     - 1311.6, 688.8
   * - ``spare_01``
     - 720.8, 11.3
     - 720.7, 13.0
   * - ``spare_02``
     - 721.0, 1425.3
     - 720.8, 1360.8
   * - ``spare_03``
     - 2272.3, 444.4
     - 2273.9, 443.2
   * - ``spare_04``
     - 1585.0, 54.6
     - 1585.6, 55.8
   * - ``spare_05``
     - 1585.8, 1380.6
     - 1584.6, 1316.9
   * - ``spare_06``
     - 1951.5, 914.7
     - 1961.4, 894.1
   * - ``spare_07``
     - 780.5, 610.8
     - 831.9, 534.2
   * - ``spare_08``
     - 1732.2, 510.0
     - 1727.9, 513.2
   * - ``spare_09``
     - 1001.7, 992.6
     - 991.8, 936.7
   * - ``spare_10``
     - 1110.9, 436.7
     - 1514.0, 948.4
   * - ``spare_11``
     - 1541.3, 981.0
     - 1151.5, 437.6
   * - ``spare_12``
     - 2272.9, 983.6
     - 2255.8, 795.8
   * - ``spare_13``
     - 1514.0, 359.5
     - 1514.1, 351.2
   * - ``spare_14``
     - 740.8, 1089.1
     - 751.5, 817.1
   * - ``spare_15``
     - 791.6, 282.3
     - 790.9, 1101.6
   * - ``spare_16``
     - 1651.9, 751.0
     - 1671.7, 773.5
   * - ``spare_17``
     - 1031.6, 687.1
     - 721.1, 328.1
   * - ``spare_18``
     - 2246.0, 710.5
     - 1042.0, 643.4
   * - ``spare_19``
     - 1980.6, 436.9
     - 2011.6, 469.5
   * - ``spare_20``
     - 1171.8, 861.5
     - 1541.5, 610.8
   * - ``spare_21``
     - 832.5, 861.5
     - 1211.3, 872.1
   * - ``spare_22``
     - 1471.4, 589.2
     - 1381.8, 491.9
   * - ``spare_23``
     - 1513.7, 1209.3
     - 1762.2, 937.0
   * - ``spare_24``
     - 1341.2, 458.8
     - 791.8, 165.5
   * - ``spare_25``
     - 891.4, 468.3
     - 2161.0, 936.3
   * - ``spare_26``
     - 1301.2, 991.3
     - 1401.5, 827.6
   * - ``spare_27``
     - 1212.2, 588.3
     - 931.5, 762.7
   * - ``spare_28``
     - 1780.9, 991.6
     - 1583.8, 1088.2
   * - ``spare_29``
     - 791.6, 1263.6
     - 940.5, 436.3
   * - ``spare_30``
     - 1461.8, 828.1
     - 2246.3, 599.8
   * - ``spare_31``
     - 2160.7, 893.5
     - 1202.2, 589.3
   * - ``spare_32``
     - 720.8, 414.3
     - 720.8, 990.5
   * - ``spare_33``
     - 1513.4, 164.7
     - 1131.6, 752.1
   * - ``spare_34``
     - 1612.2, 460.1
     - 1513.8, 1198.5
   * - ``spare_35``
     - 1583.3, 261.1
     - 1610.8, 446.7
   * - ``spare_36``
     - 1584.6, 1110.5
     - 1553.6, 196.9
   * - ``spare_37``
     - 2071.6, 989.9
     - 1851.4, 436.4
   * - ``spare_38``
     - 931.6, 773.7
     - 791.7, 675.6
   * - ``spare_39``
     - 2131.6, 468.6
     - 1331.3, 937.3

Every logic cell outside the strips beside DLB is within 150 um of a cluster in a straight line, as the plan aimed.
The strips beside DLB are the exception, and a larger one than the design review expected (SC-3 gave about 340 um):
DLB stands flush with the core's west edge, so those strips have a cluster only at their east end, and their west
end, where the west pins' input cells and pin registers stand (``input4328`` base, ``input4178`` narrowed), is 720
to 760 um from the nearest cluster in a straight line. A change that reads a west port net therefore needs a wire of
that length, through the narrowed revision's tightest channel.

Closure with the spares
-----------------------

Both revisions were built again from the floorplan (commit 88c78df). The flow's own figures at the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.2
     - Narrowed 1.1
     - Narrowed 1.2
   * - Setup at ss (ns)
     - +0.545
     - +0.500
     - +0.317
     - +0.274
   * - Hold at ff (ns)
     - +0.142
     - +0.137
     - +0.150
     - +0.147
   * - Global routing overflow at the placement check (tracks)
     - not recorded
     - 13
     - 2
     - 0
   * - Global routing overflow at the routing stage (tracks)
     - 32
     - 43
     - 3
     - 9
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The narrowed placement check, which the pending list holds to a goal of 0 tracks, went from 2 tracks to 0. The
routing stage's own global route, after the clock tree and repair, reads 9 tracks where 1.1 read 3; detailed
routing ends clean in both. The sign-off figures of 1.2 are those of the recorded run (Release 1.2 and 1.3, in the
runs).

Not done: the clusters were not placed by a timing or congestion model, only by distance, and no cluster content
other than the plan's was tried before the trial mapping of ECO 1 (ECO 1, in the runs), which found the content
sufficient.
