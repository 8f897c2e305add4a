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
