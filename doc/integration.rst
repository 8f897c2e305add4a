Integration of babahoyo-mce
===========================

``mce`` is a hard block on sky130hd in two revisions with one netlist. Release 2.4, described here, runs the stripes
of a frame back to back and is a new all-layer release of both revisions on release 1.2's outline, macro places and
pins (sections Release 2.0 to Release 2.4 at the ports). The base revision is 2288.5 by 1432.56 um;
the narrowed revision gives the neighbour to the north a strip of 57.3 um and is 2288.5 by 1375.26 um. Signals and
the block's own supply grid use met1 to met4. Met5 over the whole block belongs to the chip, and the block cannot be
powered without it. All positions are in um from the lower-left corner of the block's die.

Views
-----

``make views`` (``VARIANT=narrow`` for the narrowed revision) writes the hand-off views of a routed revision into
``build/flow/handoff`` (``build/flow/narrow/handoff``), and ``make check-views`` reads each one back:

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
layouts of release 2.4 the models' port timing matched the netlist's with its SPEF within 0.010 ns at ss, 0.005 ns at tt
and 0.002 ns at ff, in both revisions (``make check-views``).

The constraints count port budgets from the mean clock arrival at the block's registers, through the clock-arrival
script of the sign-off installation (``at_mean_arrival``), which ``mce.sdc`` sources. They serve the netlist with its
SPEF; with the timing model the chip sets its own port constraints. The setup and hold arcs of the models carry the
5% derate and the SRAMs' 10%, the clock-to-output arcs none, so the chip applies its own derate to those. There is
no model of scan shift.

Outline and pins
----------------

West, east and south pins are the same in both revisions, in position, layer and size; the north pins keep their x
positions and order on the lower edge of the narrowed revision. ``make compare-pins`` checks that on the two final
layouts; on the recorded layouts it found no difference over the 240 pins. The pins, the macro places and the die of
each 2.0 revision are those of its 1.2 layout, line for line in the DEF.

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
release 2.0 (commit 39bd68e):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``VDD`` worst
     - ``VSS`` worst
     - Where
   * - base
     - 33.0 mV, 1.83%
     - 8.1 mV, 0.45%
     - block grid: the row strips beside DLB at the west edge (``VDD``), a clock buffer at the band's west end
       (``VSS``)
   * - narrowed
     - 27.5 mV, 1.53%
     - 7.7 mV, 0.43%
     - block grid: the row strips beside DLB at the west edge

Release 1.3 read 30.1 and 5.6 mV (base) and 29.0 and 5.9 mV (narrowed). Each SRAM ring drops 1.6 to 2.7 mV. The worst drop sits in the short row strips beside DLB, which reach the grid
only through their rails. On the layout of an earlier floorplan the check was shown to fail on bad feed lists: cut
to one crossing per net it stops with eight islands unfed, and fed at one crossing per island it reads 16%.

The chip's met5, its via4 arrays and everything above them come on top of these figures, so the chip's share of the
3% is what the block leaves. The sign-off command's own drop analysis cannot run on the split supplies and is listed
as open in ``signoff/pending``.

Clocks
------

``clk`` (75 MHz) and ``ring_clk`` (20 MHz) enter at the south edge and are asynchronous to each other. Each has its
own tree from a root buffer where its south gap opens into the band. The chip must balance its own clock to the
block's insertion delay at each corner, which each new layout moves, since the trees are built again on a new
placement; balance to the figures of the layout delivered.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Mean arrival at the port registers, ss / tt / ff (ns)
     - Change from release 2.3
     - Earliest to latest register at ss, at ff (ns)
   * - base
     - ``clk``
     - 4.224 / 2.345 / 1.566
     - +0.062 / +0.034 / +0.024
     - 3.727 to 4.633; 1.375 to 1.687
   * - base
     - ``ring_clk``
     - 1.836 / 1.038 / 0.702
     - +0.109 / +0.065 / +0.047
     - 1.665 to 1.891; 0.624 to 0.707
   * - narrowed
     - ``clk``
     - 4.395 / 2.434 / 1.617
     - +0.269 / +0.139 / +0.084
     - 3.789 to 4.720; 1.380 to 1.692
   * - narrowed
     - ``ring_clk``
     - 1.763 / 0.995 / 0.670
     - -0.116 / -0.063 / -0.042
     - 1.594 to 1.813; 0.596 to 0.677

The means are the sign-off command's mean arrival at the port registers, which the port budgets count from, in the
recorded run of release 2.4 (commit 5727c0b). The ranges are from ``make clocks`` on the same layouts, each corner
extracted with the kit's rules, and hold the 5% derate on both sides. The timing models of release 2.4 were built from
these layouts and carry these latencies. The tree's latency was not brought to the 3.5 ns aimed at (Designed top level
of the clk tree, in the runs).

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

The frame-store DMA may take up to about 256 cycles to answer without stalling the pipeline, at peak demand and at a
frame start, where it is counted from the frame's first pixel to its second prior word (plan, section Frame store).
``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through synchronizers; their timing to the
registers is bounded by a maximum delay of one period.

Display line timing
-------------------

The display path follows the output by a constant offset from the input's line timing. From release 2.2 every
output pixel leaves 14 P + 5 cycles after its input pixel, where P is the input's line period (1,797 cycles for burst
lines, P = 128), so output line n of a stripe starts 14 lines and 5 cycles after input line n, and output lines keep
the input's period and its gaps. The offset is the same for burst lines, a pause before each line and gaps inside
lines. It holds for a source that keeps one period and gap pattern through each frame, with the output and the
write-back ready and the prior stream keeping up (Interface of babahoyo-mce, section Pixel streams, which also gives
the outcome of a stall). A source that changes its period from one frame to the next moves the offset in lines of
the new period, from the next frame's first output line on, and no frame has pixels at two offsets.

Release 2.1 gives 14 P + 4 for every source with P above 128 and 14 P + 5 for burst lines, so on 2.1 a source that
changes between burst lines and lines with pauses from one frame to the next moves the offset by a cycle.

Scan and test
-------------

Full scan: every flop of both clocks is a scan flop, on 16 chains of ``clk`` (``scan_in[15:0]`` to
``scan_out[15:0]``, 537 or 538 flops each) and one chain of ``ring_clk`` (``scan_in[16]`` to ``scan_out[16]``, 92
flops). Shift with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz from their own pins; the reset
synchronizers are bypassed and the SRAM chip selects held inactive in test mode. Where a chain passes from one
clock-gate branch to another a lockup latch holds the bit for half a cycle. Both revisions have the same chains, flop
for flop; the order is written beside each placement (``build/flow/place/scan_chains.txt``) and ``make scan-shift``
shifts a pattern through every chain of the netlist. The 80 spare flops are on no chain (section Spare cells).

Resets
------

What each reset alone does, and when each port first takes a transfer after it, is given in the interface (Interface
of babahoyo-mce, section Clocks and resets). ``make reset-x`` and ``make reset-x-netlist`` show that no control
output is unknown after reset, in the RTL and in the placed netlist.

Release 2.0 at the ports
------------------------

What the chip sees change from release 1.3 is given in full in the interface (Interface of babahoyo-mce); in short:

- The stripes of a frame are taken back to back, one pixel a cycle over the frame, and the last 14 output lines of
  a stripe leave while the first 14 lines of the next are taken. A frame's stripe count is the new register
  ``STRIPES`` (0x0004, 1 to 64, reset 1), latched at the frame's first pixel with ``HEIGHT`` and ``CONTROL``.
- From a frame's last pixel, ``pix_in_ready`` stays low through the frame's flush, 14 line periods, and the next
  frame's first pixel is taken into the pipeline as soon as it is accepted.
- The frame store must keep a frame as one stream. Its order over a frame is that of one stripe of S x H lines, so
  the last three level-1 rows of each stripe come between the first rows of the next; ``wb_first`` marks every
  stripe's first word, 42 x H - 48 words after the frame's first mark, 42 x H after each later one, and the last
  mark is followed by 42 x H + 48 words. A frame reads priors only after a whole frame of the same ``HEIGHT`` and
  ``STRIPES``, so a DMA that drops or splits frames costs the temporal filter of the next frame.
- ``STATUS`` bit 4, ``LINE_GAP``, reports a source that pauses inside a line, and bit 5, ``LINE_PATTERN``, a source
  whose line period or gap pattern changes within a frame. The latency is one figure for every pixel for a source
  that keeps one period and one pattern through each frame, gaps inside lines included.

The outline, the pins, the macro places, the supply pins and the chip's met5 grid are those of release 1.2 and 1.3.
The clock latencies moved (section Clocks).

Release 2.1 at the ports
------------------------

Release 2.1 changes no function: every port and register behaves as in release 2.0, cycle for cycle, and the
netlist is smaller (401,410 um2 of cells with scan flops against 434,054), most of it by clock gates in place of
enable pins. What the chip sees change is the clock latency (section Clocks), the power at the workload (83.7 mW
against 96.2 mW in the base revision) and the timing models, which must be taken again. The outline, pins, macro
places, supply pins and spare clusters are those of release 2.0.

Release 2.2 at the ports
------------------------

Release 2.2 is release 2.1 with ECO 2, a change in metal alone on the 2.1 layouts of both revisions. What the chip
sees change:

- Latency. Every pixel is stepped three cycles after the port accepted it, so every output pixel leaves 14 P + 5
  cycles after its input pixel for every source (section Display line timing). On 2.1 a source with a line period
  above 128 had 14 P + 4.
- Stalls. With every pixel three cycles from acceptance to step, the input buffer has no room for a step that the
  output, the write-back or the prior stream holds back: ``pix_in_ready`` is low for as many cycles as steps were
  held while the source sends, and the source waits (Interface of babahoyo-mce, section Pixel streams). On 2.1 this
  was so for burst lines only. A stall in a frame's last input line delays the flush only by what the pause before
  each line does not take up, so a display path that follows the line timing sees the last 14 output lines on time
  when the stall is shorter than the pause.
- Masks. The cells, their places and every layer up to licon are those of 2.1 (the digest of the released 2.1
  layouts is committed with the ECO). One input of one gate in the input unit is moved from a net to the tie-high
  output of the nearest spare cluster, about 105 um away in the base revision and 122 um in the narrowed one, so
  two nets are routed again: li1, mcon, met1, via and met2 change in the base revision, and li1 to met4 with their
  vias in the narrowed one. A chip taped out with 2.1 needs those masks new.
- Timing models. The port timing of the views moves by at most 1.3 ps at ss (0.5 ps at tt, 0.4 ps at ff) in the
  base revision and 0.5 ps (0.2, 0.1) in the narrowed one against those of 2.1 (views of both layouts of the
  recorded run at 988e918); take the 2.2 views. The abstracts, pin lists, clock latencies, power and the supply feed
  points are those of 2.1.

Release 2.3 at the ports
------------------------

Release 2.3 is a new layout of both revisions, so every mask, the abstracts, the timing models and the clock
latencies are new; take the 2.3 views. The outline, pins, macro places and supply pins stay. What the chip sees
change:

- Clock latency. The latencies moved (section Clocks).
- Stalls. A stall inside a frame no longer moves the flush, ``pix_in_ready`` stays high in a pause while steps are
  held and three pixels or fewer wait, and a line period above 65,535 cycles sets ``LINE_PATTERN`` (Interface of
  babahoyo-mce, section Pixel streams).
- Frame store. More read latency is hidden at a frame start than in 2.2, which hid about 20 cycles (section Port
  budgets).
- Ring. A register write is performed whole or not at all whichever reset asserts, and each handshake leg meets a
  4 ns bound, so the response time is fixed at every phase of the clocks.

Release 2.4 at the ports
------------------------

Release 2.4 is a new layout of both revisions from a new synthesis, so every mask, the abstracts, the timing models
and the clock latencies are new; take the 2.4 views. The outline, pins, macro places and supply pins stay. What the
chip sees change:

- Clock latency. The latencies moved (section Clocks).
- Frame store. About 256 cycles of read latency are hidden at a frame start as at peak demand (section Port
  budgets). A store slower than that stalls the step at other points of a frame than in 2.3.

Spare cells
-----------

Both revisions carry 40 spare clusters, so that a later change of function costs only metal masks. Since release 2.0
each cluster holds 2 ``nand2_2``, ``nor2_4``, 2 ``inv_2``, ``and2_2``, 2 ``or2_2``, 2 ``mux2_2``, ``a21o_2``,
``o21a_2``, ``buf_4``, 2 ``diode_2``, 2 ``sdfrtp_1`` (reset, clock and scan inputs tied low) and a ``conb_1``
whose ``LO`` ties every input: 720 cells, 6,807 um2. Every gate master drives at least 0.15 pF at ss, since ECO 1
of release 1.3 could not use the weaker masters of 1.2's clusters between clusters (plan, section Spare cells and
metal-only changes). Instances are named ``spare_NN_MASTER_I``, the same in both revisions. None stands in the
strips beside DLB, whose west end is 725 to 760 um from a cluster; every other logic cell is within 148 um of one in
a straight line. ECO 2 (release 2.2) takes the ``HI`` output of ``spare_09_tie`` for one gate input, and every
spare gate and flop stays unused. The positions are the means of each cluster's cells on the recorded layouts,
written by ``make spares``:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Base x, y (um)
     - Narrowed x, y (um)
   * - ``spare_00``
     - 1334.2, 719.7
     - 1314.1, 686.2
   * - ``spare_01``
     - 723.1, 12.5
     - 723.4, 13.9
   * - ``spare_02``
     - 723.3, 1425.1
     - 723.3, 1360.6
   * - ``spare_03``
     - 2272.7, 442.8
     - 2271.4, 443.1
   * - ``spare_04``
     - 1584.0, 54.2
     - 1584.2, 56.7
   * - ``spare_05``
     - 1583.5, 1382.7
     - 1585.0, 1316.2
   * - ``spare_06``
     - 1953.8, 915.9
     - 1963.6, 894.1
   * - ``spare_07``
     - 783.1, 610.5
     - 833.5, 533.3
   * - ``spare_08``
     - 1732.4, 509.8
     - 1730.4, 509.4
   * - ``spare_09``
     - 1005.9, 987.8
     - 994.6, 935.2
   * - ``spare_10``
     - 1113.4, 437.2
     - 1516.4, 948.8
   * - ``spare_11``
     - 1543.7, 980.3
     - 1153.1, 438.8
   * - ``spare_12``
     - 2272.0, 982.7
     - 2258.2, 796.2
   * - ``spare_13``
     - 1516.0, 360.7
     - 1516.0, 349.4
   * - ``spare_14``
     - 744.5, 1089.7
     - 752.7, 816.8
   * - ``spare_15``
     - 792.3, 283.9
     - 792.2, 1099.6
   * - ``spare_16``
     - 1653.5, 752.2
     - 1674.2, 774.1
   * - ``spare_17``
     - 1033.5, 684.7
     - 723.4, 327.6
   * - ``spare_18``
     - 2247.7, 708.6
     - 1043.2, 643.1
   * - ``spare_19``
     - 1983.6, 437.2
     - 2013.8, 468.7
   * - ``spare_20``
     - 1174.3, 861.5
     - 1543.1, 611.1
   * - ``spare_21``
     - 834.0, 860.0
     - 1214.2, 871.3
   * - ``spare_22``
     - 1473.3, 588.7
     - 1383.7, 491.1
   * - ``spare_23``
     - 1514.5, 1210.1
     - 1763.9, 936.3
   * - ``spare_24``
     - 1342.7, 457.6
     - 790.9, 164.4
   * - ``spare_25``
     - 894.0, 469.7
     - 2163.8, 938.4
   * - ``spare_26``
     - 1302.1, 993.0
     - 1403.5, 827.3
   * - ``spare_27``
     - 1214.3, 588.4
     - 934.0, 763.9
   * - ``spare_28``
     - 1783.7, 991.3
     - 1585.0, 1087.8
   * - ``spare_29``
     - 792.6, 1263.7
     - 943.5, 436.0
   * - ``spare_30``
     - 1463.6, 829.3
     - 2248.8, 598.4
   * - ``spare_31``
     - 2163.5, 893.2
     - 1204.6, 588.9
   * - ``spare_32``
     - 723.7, 414.0
     - 723.0, 991.9
   * - ``spare_33``
     - 1515.8, 165.6
     - 1132.9, 750.6
   * - ``spare_34``
     - 1613.8, 458.5
     - 1515.9, 1198.2
   * - ``spare_35``
     - 1584.4, 263.1
     - 1613.6, 448.3
   * - ``spare_36``
     - 1584.4, 1110.1
     - 1556.0, 196.7
   * - ``spare_37``
     - 2073.6, 990.4
     - 1853.2, 436.9
   * - ``spare_38``
     - 934.0, 774.1
     - 794.6, 675.8
   * - ``spare_39``
     - 2133.8, 468.6
     - 1333.4, 936.9

What was checked
----------------

On the recorded layouts of both revisions of release 2.4 (commit 5727c0b), by ``make signoff`` and the checks after
it:

- The sign-off command on both levels: bench, coverage and mutants; gate-level simulation of the bench on the final
  netlist; equivalence and the RTL against the final netlist; crossings; setup and hold in both modes at ss, tt and
  ff with extracted parasitics; port budgets and port-register skew; clocks; slew, capacitance and fanout;
  placement, routing and antennas; DRC and LVS; power. Both end SIGNOFF OPEN. Grid, IR drop, LVS opens and the
  SRAMs' supply reach are open in each under ``tool:`` rows (``signoff/pending``).
- The narrowed revision against the base under ``[frozen]``: logic, ports and pin order kept.
- Own checks: floorplan and scan targets, scan shift through all 17 chains, no unknown control output after reset
  in the RTL and the netlist, each reset asserted in the other clock's low phase during a ring access (``make
  reset-crossing``), every supply island fed, static IR drop, clock figures and the ring handshake legs, the pin
  comparison between the revisions, and the read-back of all views of both layouts (``make check-views``).

Not checked: the SRAMs inside (black boxes in DRC and LVS, typical-only timing views, so every SRAM-side timing
figure is an estimate); the chip's met5 and everything above it; scan shift against the timing model (there is
none); signal integrity and crosstalk; electromigration.
