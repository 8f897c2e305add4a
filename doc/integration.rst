Integration of babahoyo-mce
===========================

``mce`` is a hard block on sky130hd in two revisions with one netlist. Release 1.3, described here, is release 1.2
(both revisions with spare cells) with ECO 1 made in metal alone on each. The base revision is 2288.5 by 1432.56 um;
the narrowed revision gives the neighbour to the north a strip of 57.3 um and is 2288.5 by 1375.26 um. Signals and
the block's own supply grid use met1 to met4. Met5 over the whole block belongs to the chip, and the block cannot be
powered without it. All positions are in um from the lower-left corner of the block's die.

Views
-----

``make views`` (``VARIANT=narrow`` for the narrowed revision) writes the hand-off views of a routed revision into
``build/flow/handoff`` (``build/flow/narrow/handoff``), and ``make check-views`` reads each one back. For release
1.3 both are run with ``LAYOUT=build/flow/eco1`` (``LAYOUT=build/flow/narrow/eco1``), which takes the ECO layout and
writes the views beside it:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - Layout
     - ``mce.gds``, pins also on datatype 20
     - KLayout: top cell, outline against the abstract, eight SRAMs
   * - Abstract
     - ``mce.lef``: 238 signal pins as placed, ``VDD`` and ``VSS`` on met4, met1 to met4 obstructed over the die
     - OpenROAD, in a small top that instantiates the block; every port and supply shape against the final DEF
   * - Timing model
     - ``mce_ss.lib``, ``mce_tt.lib``, ``mce_ff.lib``, functional mode
     - OpenROAD, in the same top; port timing compared with the netlist's at each corner
   * - Netlist
     - ``mce.v``, and ``mce_pg.v`` with supply pins; taps and fill left out
     - OpenROAD, linked against the cell and SRAM Liberty
   * - Parasitics
     - ``mce_ss.spef``, ``mce_tt.spef``, ``mce_ff.spef``
     - OpenROAD, every driven net annotated
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc`` and ``sdc/mce.sdc``, which the first two read
     - OpenROAD, on the netlist and its slow SPEF, with no warning
   * - Pin list
     - ``mce_pins.csv``: pin, direction, edge, layer, lower-left x and y, width, height
     - (generated from the final DEF by ``scripts/pin_list``)

Each timing model is written in a session with only its own corner loaded, from the routed database with that
corner's extraction (the kit's rules at their maximum for ss, nominal for tt, minimum for ff). On the recorded
layouts the models' port timing matched the netlist's with its SPEF within 0.011 ns at every corner, in both
revisions (``make check-views``).

The constraints count port budgets from the mean clock arrival at the block's registers, through the clock-arrival
script of the sign-off installation (``at_mean_arrival``), which ``mce.sdc`` sources. They serve the netlist with its
SPEF; with the timing model the chip sets its own port constraints. The setup and hold arcs of the models carry the
5% derate and the SRAMs' 10%, the clock-to-output arcs none, so the chip applies its own derate to those. There is
no model of scan shift.

Outline and pins
----------------

West, east and south pins are the same in both revisions, in position, layer and size; the north pins keep their x
positions and order on the lower edge of the narrowed revision. ``make compare-pins`` checks that on the two final
layouts; on the recorded layouts it found no difference over the 240 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, spacing
     - Where
   * - West
     - ``prior_*`` (72), ``pix_in_*`` (18)
     - met3, 1.36 um
     - Prior data pairs (i, i + 32) for i = 0 to 27 from y = 426.7 up; the pixel input, the prior flags and the
       pairs i = 28 to 31 from y = 945.5 down
   * - East
     - ``wb_*`` (72), ``pix_out_*`` (18)
     - met3, 0.68 um
     - Write-back from y = 945.5 down; pixel output from y = 426.7 up
   * - North
     - ``ring_*`` (18)
     - met2, 2.76 um
     - x = 1521.0 to 1560.1, over the gap between PP0 and AL2
   * - South
     - clocks, resets, ``scan_*``, ``test_mode`` (40)
     - met2, 2.76 um
     - the two gaps of the south row, x = 725.1 to 1561.5

Every port is registered inside the block. Signal pins are 0.8 by 0.3 um on met3 (west and east) and 0.14 by 0.49 um on met2 (north and south) at the die
edge; ``mce_pins.csv`` gives each one.

Power
-----

The block grid is met1 rails under the standard-cell rows and vertical met4 straps, 1.6 um wide, ``VDD`` at
x = 40.48 k and ``VSS`` at x = 20.24 + 40.48 k, in the band and the gaps between row macros; they stop 5 um short of
every macro. The eight SRAMs carry their own supply rings, which their abstracts seal with obstructions on met1 to
met4, so the block grid cannot join them from the side. Each ring is an island that only a via from met5 reaches. We
therefore export the rings' vertical met4 stripes (1.74 um wide, ``vssd1`` 1.36 um and ``vccd1`` 4.76 um inside each
SRAM's west and east edges) as supply pins beside the block straps, and the chip's met5 straps join everything.

The chip must provide horizontal met5 straps across the full width of the block, with a via4 array at every place
where a strap crosses a met4 pin shape of its own net:

.. list-table::
   :header-rows: 1

   * - Net
     - Width
     - Centres
     - Straps, base / narrowed
   * - ``VDD``
     - 1.6 um
     - y = 50 + 100 k
     - 14 / 14
   * - ``VSS``
     - 1.6 um
     - y = 100 + 100 k
     - 14 / 13

With these straps every SRAM ring stripe is crossed by its net at least twice, and the block grid of each net at
every strap that spans the band or a gap: 320 ``VDD`` and 273 ``VSS`` crossings in the base revision, 269 and 268 in the narrowed one. A different chip grid is allowed if every ring stripe is
still crossed by its own net; the feed points must then be regenerated with it (``make power-sources``).

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail. The block's own drop is measured by ``make check-ir``: the
final layout, each supply held at its nominal voltage at exactly the crossings above, each SRAM drawing 4 mW, and
every cell at its power in the workload run of the sign-off command. The block grid and each SRAM ring are solved
apart, since no current flows between islands that are held at the same voltage. On the recorded layouts of
release 1.3 (commit 9ed3688):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``VDD`` worst
     - ``VSS`` worst
     - Where
   * - base
     - 30.1 mV, 1.68%
     - 5.6 mV, 0.31%
     - block grid: the row strips beside DLB at the west edge (``VDD``), the band's south-west corner (``VSS``)
   * - narrowed
     - 29.0 mV, 1.61%
     - 5.9 mV, 0.33%
     - the same places

Release 1.2 reads the same to 0.02 mV. Each SRAM ring drops 1.6 to 2.7 mV. The worst drop sits in the short row strips beside DLB, which reach the grid
only through their rails. On the layout of an earlier floorplan the check was shown to fail on bad feed lists: cut
to one crossing per net it stops with eight islands unfed, and fed at one crossing per island it reads 16%.

The chip's met5, its via4 arrays and everything above them come on top of these figures, so the chip's share of the
3% is what the block leaves. The sign-off command's own drop analysis cannot run on the split supplies and is listed
as open in ``signoff/pending``.

Clocks
------

``clk`` (75 MHz) and ``ring_clk`` (20 MHz) enter at the south edge and are asynchronous to each other. Each has its
own tree from a root buffer where its south gap opens into the band. The chip must balance its own clock to the
block's insertion delay at each corner. Each release so far has moved it: release 1.2 placed the spare cells and
built the trees again, and a chip balanced to release 1.1 would clock the narrowed revision's port registers 0.62 ns
late at ss, which takes that much from the budget of every output port and from the hold margin of every input. ECO 1
(release 1.3) keeps the trees and moves the means by at most 5 ps.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Mean arrival at the port registers, ss / tt / ff (ns), releases 1.2 and 1.3
     - Release 1.1
     - Change from 1.1
     - Earliest to latest register at ss, at ff (ns), release 1.3
   * - base
     - ``clk``
     - 4.304 / 2.384 / 1.590 (1.3: 4.309 / 2.386 / 1.591)
     - 4.450 / 2.463 / 1.645
     - -0.146 / -0.079 / -0.055
     - 3.841 to 4.683; 1.406 to 1.692
   * - base
     - ``ring_clk``
     - 2.066 / 1.161 / 0.784 (1.3: 2.067 / 1.161 / 0.784)
     - 1.689 / 0.956 / 0.647
     - +0.377 / +0.205 / +0.137
     - 1.883 to 2.141; 0.698 to 0.798
   * - narrowed
     - ``clk``
     - 4.218 / 2.336 / 1.559 (1.3: 4.223 / 2.338 / 1.560)
     - 3.597 / 2.006 / 1.340
     - +0.621 / +0.330 / +0.219
     - 3.663 to 4.588; 1.353 to 1.681
   * - narrowed
     - ``ring_clk``
     - 1.656 / 0.933 / 0.627 (1.3: 1.659 / 0.935 / 0.629)
     - 1.870 / 1.050 / 0.707
     - -0.214 / -0.117 / -0.080
     - 1.498 to 1.733; 0.561 to 0.645

The means are the sign-off command's mean arrival at the port registers, which the port budgets count from, from the
recorded runs of each release (commits 75741bf and 9ed3688). The ranges are from ``make clocks`` on the 1.3 layouts,
each corner extracted with the kit's rules, and hold the 5% derate on both sides. The timing models of 1.3 were built
from the 1.3 layouts and carry these latencies. The tree's latency was not brought to the 3.5 ns aimed at (Designed
top level of the clk tree, in the runs).

Port budgets
------------

Inputs may arrive, and outputs must be taken, within these delays outside the block, counted from the mean clock
arrival at the block's registers. Inside the block each port goes straight to or from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``pix_in_*``, ``pix_out_*``
     - ``clk``
     - 5.3 ns
   * - ``prior_*``, ``wb_*``
     - ``clk``
     - 6.7 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20 ns of 50
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``test_mode``
     - both, in shift mode at 25 MHz
     - 5.3 ns

The frame-store DMA may take up to about 256 cycles to answer at peak demand without stalling the pipeline (plan,
section Frame store). ``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through synchronizers;
their timing to the registers is bounded by a maximum delay of one period.

Scan and test
-------------

Full scan: every flop of both clocks is a scan flop, on 16 chains of ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``, 492 or 493 flops each) and one chain of ``ring_clk`` (``scan_in[16]`` to ``scan_out[16]``, 92
flops). Shift with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz from their own pins; the reset
synchronizers are bypassed and the SRAM chip selects held inactive in test mode. Where a chain passes from one
clock-gate branch to another a lockup latch holds the bit for half a cycle. Both revisions have the same chains, flop
for flop; the order is written beside each placement (``build/flow/place/scan_chains.txt``) and ``make scan-shift``
shifts a pattern through every chain of the netlist. The 80 spare flops and the two flops of ECO 1 are on no chain
(section Spare cells and release 1.3).

Resets
------

What each reset alone does, and when each port first takes a transfer after it, is given in the interface (Interface
of babahoyo-mce, section Clocks and resets). ``make reset-x`` and ``make reset-x-netlist`` show that no control
output is unknown after reset, in the RTL and in the placed netlist.

Spare cells and release 1.3
---------------------------

Release 1.2 adds 40 spare clusters to both revisions, and release 1.3 makes the first change of function on them in
metal alone (ECO 1). What 1.3 changes at the ports and registers is ``STATUS`` bit 4, ``LINE_GAP`` (Interface of
babahoyo-mce, section Line gaps); no port, pin, register address or other bit changes, and the port timing of the
views moves only as the rerouted wires move it. The base layers of 1.3 are those of 1.2: every cell, fill cell and
place is the same, which the sign-off command's ``[frozen]`` check (``base_layers``, ``placement``) holds, so only
met1 to met4 wires and vias change. Each revision's 1.3 layout comes from its own 1.2 layout.

Each cluster holds 2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``, ``and2_2``, ``or2_2``, ``mux2_2``, ``xor2_1``,
``a21oi_1``, ``o21ai_1``, ``buf_4``, 2 ``diode_2``, 2 ``sdfrtp_1`` (reset, clock and scan inputs tied low) and a
``conb_1`` whose ``LO`` ties every input. Instances are named ``spare_NN_MASTER_I``, the same in both revisions.
None stands in the strips beside DLB, whose west end is 720 to 760 um from a cluster. The positions are the means of
each cluster's cells on the recorded layouts (``make spares``), and the used cells those of ECO 1 (its stage log):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Base x, y (um)
     - Used by ECO 1, base
     - Narrowed x, y (um)
     - Used by ECO 1, narrowed
   * - ``spare_00``
     - 1331.2, 719.1
     - ``and2_2``, ``inv_2``, ``or2_2``, ``sdfrtp_1``
     - 1311.6, 688.8
     - ``and2_2``, ``buf_4``, ``or2_2``, ``sdfrtp_1``
   * - ``spare_01``
     - 720.8, 11.3
     -
     - 720.7, 13.0
     -
   * - ``spare_02``
     - 721.0, 1425.3
     -
     - 720.8, 1360.8
     -
   * - ``spare_03``
     - 2272.3, 444.4
     -
     - 2273.9, 443.2
     -
   * - ``spare_04``
     - 1585.0, 54.6
     -
     - 1585.6, 55.8
     -
   * - ``spare_05``
     - 1585.8, 1380.6
     -
     - 1584.6, 1316.9
     -
   * - ``spare_06``
     - 1951.5, 914.7
     -
     - 1961.4, 894.1
     -
   * - ``spare_07``
     - 780.5, 610.8
     - ``and2_2``, ``buf_4``, ``or2_2``
     - 831.9, 534.2
     - ``and2_2``, ``or2_2``
   * - ``spare_08``
     - 1732.2, 510.0
     -
     - 1727.9, 513.2
     -
   * - ``spare_09``
     - 1001.7, 992.6
     - ``buf_4``, ``or2_2``
     - 991.8, 936.7
     - ``or2_2``
   * - ``spare_10``
     - 1110.9, 436.7
     - ``or2_2``, ``sdfrtp_1``
     - 1514.0, 948.4
     -
   * - ``spare_11``
     - 1541.3, 981.0
     -
     - 1151.5, 437.6
     - ``or2_2``, ``sdfrtp_1``
   * - ``spare_12``
     - 2272.9, 983.6
     -
     - 2255.8, 795.8
     -
   * - ``spare_13``
     - 1514.0, 359.5
     -
     - 1514.1, 351.2
     -
   * - ``spare_14``
     - 740.8, 1089.1
     - ``buf_4``, ``or2_2``
     - 751.5, 817.1
     - ``and2_2``, ``or2_2``
   * - ``spare_15``
     - 791.6, 282.3
     - ``buf_4``, ``or2_2``
     - 790.9, 1101.6
     - ``buf_4``, ``or2_2``
   * - ``spare_16``
     - 1651.9, 751.0
     - ``buf_4``, ``or2_2``
     - 1671.7, 773.5
     -
   * - ``spare_17``
     - 1031.6, 687.1
     - ``and2_2``, ``buf_4``, 2 ``nand2_2``, ``or2_2``
     - 721.1, 328.1
     - ``or2_2``
   * - ``spare_18``
     - 2246.0, 710.5
     -
     - 1042.0, 643.4
     - ``and2_2``, ``buf_4``, 2 ``nand2_2``, ``or2_2``
   * - ``spare_19``
     - 1980.6, 436.9
     -
     - 2011.6, 469.5
     -
   * - ``spare_20``
     - 1171.8, 861.5
     - ``or2_2``
     - 1541.5, 610.8
     -
   * - ``spare_21``
     - 832.5, 861.5
     - ``and2_2``, ``buf_4``, 2 ``inv_2``, 2 ``nand2_2``, ``or2_2``
     - 1211.3, 872.1
     - ``or2_2``
   * - ``spare_22``
     - 1471.4, 589.2
     - ``or2_2``
     - 1381.8, 491.9
     - ``or2_2``
   * - ``spare_23``
     - 1513.7, 1209.3
     -
     - 1762.2, 937.0
     -
   * - ``spare_24``
     - 1341.2, 458.8
     - ``or2_2``
     - 791.8, 165.5
     - ``or2_2``
   * - ``spare_25``
     - 891.4, 468.3
     - ``and2_2``, ``or2_2``
     - 2161.0, 936.3
     -
   * - ``spare_26``
     - 1301.2, 991.3
     - ``or2_2``
     - 1401.5, 827.6
     - ``and2_2``, ``buf_4``, ``inv_2``, ``or2_2``
   * - ``spare_27``
     - 1212.2, 588.3
     - ``buf_4``, ``or2_2``
     - 931.5, 762.7
     - ``and2_2``, ``buf_4``, 2 ``inv_2``, 2 ``nand2_2``, ``or2_2``
   * - ``spare_28``
     - 1780.9, 991.6
     -
     - 1583.8, 1088.2
     -
   * - ``spare_29``
     - 791.6, 1263.6
     - ``or2_2``
     - 940.5, 436.3
     - ``or2_2``
   * - ``spare_30``
     - 1461.8, 828.1
     - ``and2_2``, ``buf_4``, ``or2_2``
     - 2246.3, 599.8
     -
   * - ``spare_31``
     - 2160.7, 893.5
     -
     - 1202.2, 589.3
     - ``or2_2``
   * - ``spare_32``
     - 720.8, 414.3
     - ``or2_2``
     - 720.8, 990.5
     - ``buf_4``, ``or2_2``
   * - ``spare_33``
     - 1513.4, 164.7
     -
     - 1131.6, 752.1
     - ``or2_2``
   * - ``spare_34``
     - 1612.2, 460.1
     -
     - 1513.8, 1198.5
     -
   * - ``spare_35``
     - 1583.3, 261.1
     -
     - 1610.8, 446.7
     -
   * - ``spare_36``
     - 1584.6, 1110.5
     -
     - 1553.6, 196.9
     -
   * - ``spare_37``
     - 2071.6, 989.9
     -
     - 1851.4, 436.4
     -
   * - ``spare_38``
     - 931.6, 773.7
     - ``and2_2``, ``buf_4``, 2 ``inv_2``, 2 ``nand2_2``, ``or2_2``
     - 791.7, 675.6
     - ``and2_2``, ``buf_4``, 2 ``inv_2``, 2 ``nand2_2``, ``or2_2``
   * - ``spare_39``
     - 2131.6, 468.6
     -
     - 1331.3, 937.3
     - ``or2_2``

Spares left after ECO 1, of each master in each revision (of 80 ``nand2_2``, ``nor2_2``, ``inv_2``, ``diode_2`` and
``sdfrtp_1``, and 40 of the others):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``nand2_2``
     - ``nor2_2``
     - ``inv_2``
     - ``and2_2``
     - ``or2_2``
     - ``mux2_2``
     - ``xor2_1``
     - ``a21oi_1``
     - ``o21ai_1``
     - ``buf_4``
     - ``diode_2``
     - ``sdfrtp_1``
   * - base
     - 74
     - 80
     - 75
     - 33
     - 21
     - 40
     - 40
     - 40
     - 40
     - 30
     - 80
     - 78
   * - narrowed
     - 74
     - 80
     - 75
     - 33
     - 21
     - 40
     - 40
     - 40
     - 40
     - 33
     - 80
     - 78

The two flops of ECO 1 take scan enable and scan data tied low, so they are outside every chain: a loss of 2 of
7,980 flops to scan coverage.

What was checked
----------------

On the recorded layouts of both revisions of releases 1.2 and 1.3 (commit 9ed3688), by ``make signoff`` and the
checks after it:

- The sign-off command on all four levels: bench, coverage and mutants (the patched RTL and bench for 1.3);
  equivalence and the RTL against the final netlist; crossings; setup and hold in both modes at ss, tt and ff with
  extracted parasitics; port budgets and port-register skew; clocks; slew, capacitance and fanout; placement,
  routing and antennas; DRC and LVS; power. All four end SIGNOFF OPEN. Grid, IR drop, LVS opens and the SRAMs'
  supply reach are open in each under ``tool:`` rows (``signoff/pending``).
- The narrowed revision against the base under ``[frozen]``: logic, ports and pin order kept. Each 1.3 layout
  against its 1.2 layout: base layers, placement, ports, pins and outline kept, no cell added, removed, moved or
  resized.
- Own checks: floorplan and scan targets, scan shift through all 17 chains, no unknown control output after reset
  in the RTL and the netlist, every supply island fed, static IR drop, clock figures, pin comparison between the
  revisions of each release, and the read-back of all views of both 1.3 layouts (``make check-views``).

Not checked: the SRAMs inside (black boxes in DRC and LVS, typical-only timing views, so every SRAM-side timing
figure is an estimate); the chip's met5 and everything above it; scan shift against the timing model (there is
none); signal integrity and crosstalk; electromigration.
