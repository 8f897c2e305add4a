Sign-off on the new floorplan
=============================

Whole sign-off runs of both revisions on the floorplan of runs/narrowed_floorplan.rst, each on a flow built from a
clean folder. The first three found the faults below, each mended at its cause before the next. Two runs of
``make signoff RECORD=1`` were recorded in runs/signoff.csv: the first, at commit 7fc3a39, left the narrowed
revision's DRC failing; the second, after the mends described below it, is the release's.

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

First recorded run
------------------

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
the base) passed. The router reported no violation where the 18 ct.1_b markers stand. They were first described as
one spot beside a scan lockup latch from the first three markers alone; the whole report shows nine places, two
edges each, spread over the config tables and the stream input (below). The SRAM-side timing rests on the SRAMs'
typical-only views with a 10% derate and is an estimate.

The ct.1_b markers
------------------

Each of the nine places is one mcon of 0.295 by 0.17 um on the ``SET_B`` pin of a ``sdfstp`` scan flop (eight
config-table registers that reset to one, and ``u_stream_in.first_position``): the router's own li1-to-met1 via
(``L1M1_PR``) stands 0.125 um beside the contact that the cell draws under the pin's met1, and the two cuts merge.
The platform's merged cell LEF draws that pin's li1 shape at x 6.64 to 7.065 um without its contact, so the router
took the li1 shape as an access point and could not see the cut it was placing next to. Comparing every cell's
mcon shapes in the kit's GDS with the LEF finds 23 such hidden contacts in 22 cells, among them ``sdfrtp``'s and
``dfrtp``'s ``RESET_B``, ``mux4_1``, ``dlclkp`` and ``xor2_2``; the base revision had none of these vias by chance.
``flow/cell_contacts.py`` now writes that list from the kit's files, and the routing and repair stages add each
contact to its cell as an obstruction before detailed routing (``flow/contacts.tcl``). The narrowed revision,
routed again from the same clock tree, had no merged contact left, and sign-off's DRC check on it found no ct.1_b
marker (its only failure was the pending row that no longer matched anything).

Port-register skew after rerouting
----------------------------------

On that rerouted narrowed layout, sign-off's ``--only slack,clocks,electrical`` passed setup (+0.531 ns at ss) and
hold (worst +0.083 ns at tt) and the electrical checks, and the clocks check failed by 0.6 ps: ``u_prefetch.pin_data[12]`` and three other
prior-data registers at the west edge took the clock 0.501 ns after the mean at ss (limit 0.5; 0.490 ns in the
first recorded run on the same tree). Their branch runs through two ``clkbuf_4`` buffers that drive about 0.06 pF
of wire each, with 0.29 ns of slew at their outputs. The repair round (``flow/eco.tcl``) now finds register clock
pins more than 0.3 ns after the mean arrival, as the flow's own extraction reads them, and sizes up the clock
buffers of the four levels above them by one step. On the narrowed layout it sized up three buffers in its second
round, and sign-off's clocks check then read 0.347 ns, with setup and hold and the electrical checks still passing
(``--only slack,clocks,electrical``).


Second recorded run
-------------------

``make signoff RECORD=1`` at commit 9c536aa, with the cell contacts and the clock-buffer sizing above, both
revisions from a clean flow folder, 35 minutes at ``THREADS=7``; the own checks ran inside the target and passed
for both revisions. Placement and the clock trees as the tree builder made them are those of the first recorded
run (no script before routing changed); the repair round then sized up clock buffers in both (leaf buffers in the
base, three buffers above the prior-data registers in the narrowed revision).

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.628 / +3.610 / +4.644
     - +0.531 / +3.812 / +4.728
   * - Setup slack, shift, ss (ns)
     - +1.737
     - +1.810
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.526 / +0.239 / +0.127
     - +0.468 / +0.159 / +0.131
   * - Clock-pin slew at tt (ps, limit 150)
     - 112.7
     - 109.2
   * - Port-register skew at ss (ns, limit 0.5)
     - 0.187
     - 0.347
   * - Mean clock arrival, clk, ss / tt / ff (ns)
     - 4.746 / 2.608 / 1.727
     - 4.253 / 2.354 / 1.570
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Cell area after routing (um2), cells placed
     - 457,414, 33,192
     - 455,031, 32,679
   * - Power in the workload (mW)
     - 94.1
     - 93.1
   * - Static IR drop, own check, VDD / VSS
     - 30.4 mV (1.69%) / 7.2 mV (0.40%)
     - 27.8 mV (1.54%) / 6.8 mV (0.38%)
   * - Clock arrival range, own check, ss; ff (ns)
     - 4.094 to 4.958; 1.575 to 1.894
     - 3.674 to 4.537; 1.431 to 1.770
   * - Global-routing overflow, placement check / routing stage (tracks)
     - not checked / 30
     - 5 / 11

Coverage (98.2% lines, 98.3% branches), mutants (90% and 85% in control), equivalence, the RTL against the final
netlist, gate-level simulation, crossings, electrical 19 of 19, antennas, routing and power passed in both; the
narrowed revision's ``[frozen]`` check (logic, ports, pin order against the base) passed. The repair round of the
base revision left one register clock pin over the flow's 0.22 ns aim at ss after its three rounds; sign-off's
clock-pin slew at typical read 112.7 ps. Grid, IR drop, LVS opens and the SRAMs' supply reach stay open in both
under ``tool:`` rows: the same four checks, run with signoff 1.6d on the first recorded run's layouts at the start
of this work, gave the same results as before. The SRAM-side timing rests on the SRAMs' typical-only views with a
10% derate and is an estimate.

``make sram-slew`` on the same final databases, at ss with the kit's extraction rules at their maximum (the SRAM
views tabulate input slew only to 0.04 ns, so these are outside the SRAMs' own tables and SRAM-side figures rest on
extrapolation):

.. list-table::
   :header-rows: 1

   * - SRAM input, worst pin
     - Base (ns)
     - Narrowed (ns)
   * - address
     - 0.383 (RLB ``addr1[3]``)
     - 0.358 (DLB ``addr0[4]``)
   * - data
     - 0.248
     - 0.139
   * - write mask
     - 0.001
     - 0.001
   * - chip select
     - 0.689
     - 0.750
   * - write enable
     - 0.730
     - 0.868

Chip select and write enable stand over the flow's 0.5 ns aim, which covers address, mask and data only.
