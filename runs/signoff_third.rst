Sign-off on the new floorplan
=============================

Whole sign-off runs of both revisions on the floorplan of runs/narrowed_floorplan.rst, each on a flow built from a
clean folder. The first three found the faults below, each mended at its cause before the next; the last one,
from ``make signoff RECORD=1``, is recorded in runs/signoff.csv.

Runs before the recorded one
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - What failed
     - Cause
     - Fix
   * - 1, base only
     - trial c38 (rows out of the channels beside DLB, and out of the column west of it)
     - electrical: 108 SRAM read-data pins over their capacitance (worst 116.8 fF of 27.56), 3 input pins over
       their slew; clocks: 489 ps at typical at a prior pin register
     - no row within 150 to 540 um of the pins of AL0, AL1 and DLB, so no buffer could stand there, and DLB's
       port-1 clock hung on a leaf 650 um away
     - a 5.44 um strip of rows along each macro edge in the empty channels (commit 63471fd)
   * - 2, both
     - commit 63471fd with the chains stitched in the narrowed placement, as committed later in 8bfa429
     - electrical: 30 pins over their slew (worst 3.177 ns of 1.5 on a prior pin register's input), 6 over their
       capacitance; clocks: 790 ps at typical and port-register skew 0.825 ns (of 0.5) on the prior pin
       registers; narrowed ``[frozen]`` logic: 451 registers behind rebuilt gates
     - long nets through the empty channels had far more load after extraction than their estimate; setup repair
       rebuilt cones of logic differently in each revision; prior pin registers lay along the strips up to 700 um
       apart on one clock leaf
     - a repair round on the routed wires with each corner extracted by the kit's rules (``flow/eco.tcl``), setup
       repair without pin swaps or rebuilt logic, the strips held to 50% in placement (commit 8bfa429)
   * - 3, both
     - commit 8bfa429
     - clocks: 275 ps (base) and 286 ps (narrowed) at typical on 11 and 9 prior pin registers' clock pins;
       narrowed DRC: one npc.2 marker at (799.10, 898.83)
     - repair sized those registers up to drive their long nets east, and legalization, finding no room in the
       strips, moved them 400 to 600 um from their clock leaf
     - the registers at the west and east ports keep their size, and their nets get buffers (commits 44efc55 and
       e0b71e3)
   * - 4, both
     - commit e0b71e3
     - antenna: one SRAM write-data net in each revision over the met4 side-area ratio (463 and 943 of 400);
       narrowed clocks: 152.95 ps at typical on six AL3 read-data registers; stopped before DRC ended
     - the router's own antenna check counts a driver's diffusion reached through another piece of the same layer,
       and sign-off does not; the tree was built to 0.16 ns at ss, which left 3 ps at typical
     - a diode beside each of the 342 SRAM input pins on met4, and the tree built to 0.15 ns (commit 7e17087)
   * - 5, both
     - commit 7e17087
     - antenna: RLB write-data nets over the met4 side-area ratio with the diodes in place (1 net in the base,
       3 in the narrowed revision, worst 2374.8 of 400); DRC: npc.2 markers beside and2_0 cells (1 and 2)
     - sign-off gives a gate on the top routing layer no credit for any diffusion, a diode's included, so a
       long met4 wire into an SRAM pin breaks the rule whatever is connected below; and2_0 breaks npc.2 beside
       some neighbours, as o21ai_0 did
     - a buf_2 beside each SRAM input pin on met4 in place of the diodes, so that the net into the pin is a stub,
       and and2_0 padded (commit 5c1791e)
   * - 6, both
     - commit 5c1791e
     - base clocks: 152.94 ps at typical on five AL3 read-data registers behind one leaf; stopped before DRC ended
     - the tree's slew bound at the slow corner leaves a few leaves just over the typical limit after routing
     - the repair round on the routed wires gives the leaf buffer of every register clock pin over 0.22 ns at ss
       the next size (commit 7fc3a39)

Run 5 passed every other class in both revisions, the clocks (145.97 ps and 121.88 ps at typical) included:
setup at ss +0.668 ns (base) and +0.590 ns (narrowed), hold at ff +0.098 ns in both. In run 3 every other class
passed in both revisions: setup and hold in both modes at all corners, port budgets
and port-register skew, electrical 19 of 19, antennas, routing, equivalence, the narrowed revision's ``[frozen]``
logic, ports and pin order. In run 4 the base revision's clocks and both revisions' electrical checks passed.
Runs 4 and 6 were stopped before their DRC ended. Run 6 passed antennas and electrical checks in both revisions,
and the narrowed revision's clocks.

Recorded run
------------

``make signoff RECORD=1`` at commit 7fc3a39, both revisions from a clean flow folder, about 37 minutes; the own
checks ran after it by ``make own-checks`` for each revision, since the narrowed revision's failure stopped the
target before them.

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF FAIL mce_narrow (not signed off): 25 passed; failed: drc; open: macros, grid, ir, lvs; not applicable:
    rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed
        fail rule/ct.1_b: 18 of 'ct.1_b : maximum length of mcon : 0.17um' at (1242.81, 450.42) in mce,
        (1231.77, 455.69) in mce, (1231.77, 455.86) in mce and 15 more

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.628 / +3.611 / +4.644
     - +0.529 / +3.808 / +4.726
   * - Setup slack, shift, ss (ns)
     - +1.713
     - +1.800
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.526 / +0.239 / +0.127
     - +0.318 / +0.091 / +0.121
   * - Clock-pin slew at tt (ps, limit 150)
     - 112.6
     - 109.1
   * - Port-register skew (ns, limit 0.5)
     - 0.187
     - 0.490
   * - Mean clock arrival at ss (ns)
     - 4.749
     - 4.256
   * - DRC markers, router violations
     - 0, 0
     - 18 (ct.1_b), 0
   * - Cell area after routing (um2), cells placed
     - 457,446, 33,204
     - 454,933, 32,657
   * - Power in the workload (mW)
     - 94.1
     - 93.1
   * - Static IR drop, own check, VDD / VSS
     - 30.4 mV (1.69%) / 7.2 mV (0.40%)
     - 27.9 mV (1.55%) / 6.5 mV (0.36%)

Electrical 19 of 19, antennas, routing, crossings, equivalence, the RTL against the final netlist, gate-level
simulation and power passed in both; the narrowed revision's ``[frozen]`` check (logic, ports, pin order against
the base) passed. The 18 ct.1_b markers sit in one spot beside a scan lockup latch; the router reported no
violation there, and they were not mended in this session. The SRAM-side timing rests on the SRAMs'
typical-only views with a 10% derate and is an estimate.

