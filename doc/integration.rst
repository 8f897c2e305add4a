Integration of babahoyo-mce
===========================

``mce`` is a hard block on sky130hd in two revisions with one netlist. The base revision is 2288.5 by 1432.56 um;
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
release 1.1 (commit 75741bf):

.. list-table::
   :header-rows: 1

   * - Revision
     - ``VDD`` worst
     - ``VSS`` worst
     - Where
   * - base
     - 27.0 mV, 1.50%
     - 6.1 mV, 0.34%
     - block grid: the row strips beside DLB at the west edge (``VDD``), the band's south-west corner (``VSS``)
   * - narrowed
     - 28.3 mV, 1.57%
     - 5.8 mV, 0.32%
     - the same places

Each SRAM ring drops 1.6 to 2.7 mV. The worst drop sits in the short row strips beside DLB, which reach the grid
only through their rails. On the layout of an earlier floorplan the check was shown to fail on bad feed lists: cut
to one crossing per net it stops with eight islands unfed, and fed at one crossing per island it reads 16%.

The chip's met5, its via4 arrays and everything above them come on top of these figures, so the chip's share of the
3% is what the block leaves. The sign-off command's own drop analysis cannot run on the split supplies and is listed
as open in ``signoff/pending``.

Clocks
------

``clk`` (75 MHz) and ``ring_clk`` (20 MHz) enter at the south edge and are asynchronous to each other. Each has its
own tree from a root buffer where its south gap opens into the band. The chip must balance its own clock to the
block's insertion delay at each corner. Release 1.1 moves it: a chip balanced to release 1.0 would clock the block's
port registers early by the change below (in the narrowed revision 0.66 ns at ss, which takes that much from the
budget of every input port and from the hold margin of every output at the chip's capture flops).

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Mean arrival at the port registers, ss / tt / ff (ns), release 1.1
     - Release 1.0
     - Change
     - Earliest to latest register at ss, at ff (ns), release 1.1
   * - base
     - ``clk``
     - 4.450 / 2.463 / 1.645
     - 4.746 / 2.608 / 1.727
     - -0.296 / -0.145 / -0.082
     - 3.940 to 4.796; 1.453 to 1.752
   * - base
     - ``ring_clk``
     - 1.689 / 0.956 / 0.647
     - 1.819 / 1.027 / 0.691
     - -0.130 / -0.071 / -0.044
     - 1.534 to 1.729; 0.578 to 0.653
   * - narrowed
     - ``clk``
     - 3.597 / 2.006 / 1.340
     - 4.253 / 2.354 / 1.570
     - -0.656 / -0.348 / -0.230
     - 3.138 to 3.995; 1.153 to 1.437
   * - narrowed
     - ``ring_clk``
     - 1.870 / 1.050 / 0.707
     - 1.834 / 1.035 / 0.695
     - +0.036 / +0.015 / +0.012
     - 1.707 to 1.951; 0.636 to 0.726

The means are the sign-off command's mean arrival at the port registers, which the port budgets count from, from the
recorded runs of each release (commits 9c536aa and 75741bf). The ranges are from ``make clocks`` on the 1.1 layouts,
each corner extracted with the kit's rules, and hold the 5% derate on both sides. The timing models of both
revisions were built again from the 1.1 layouts and carry these latencies. The tree's latency was not brought to the
3.5 ns aimed at (Designed top level of the clk tree, in the runs).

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
shifts a pattern through every chain of the netlist.

Resets
------

What each reset alone does, and when each port first takes a transfer after it, is given in the interface (Interface
of babahoyo-mce, section Clocks and resets). ``make reset-x`` and ``make reset-x-netlist`` show that no control
output is unknown after reset, in the RTL and in the placed netlist.

What was checked
----------------

On the recorded layouts of both revisions of release 1.1 (commit 75741bf), by ``make signoff`` and the checks after it:

- The sign-off command: bench, coverage and mutants; equivalence and the RTL against the final netlist; crossings;
  setup and hold in both modes at ss, tt and ff with extracted parasitics; port budgets and port-register skew;
  clocks; slew, capacitance and fanout; placement, routing and antennas; DRC and LVS; power. Both revisions end
  SIGNOFF OPEN. Grid, IR drop, LVS opens and the SRAMs' supply reach are open in both under ``tool:`` rows
  (``signoff/pending``).
- The narrowed revision against the base under ``[frozen]``: logic, ports and pin order kept.
- Own checks: floorplan and scan targets, scan shift through all 17 chains, no unknown control output after reset
  in the RTL and the placed netlist, every supply island fed, static IR drop, clock figures, pin comparison, and
  the read-back of all views (``make check-views``).

Not checked: the SRAMs inside (black boxes in DRC and LVS, typical-only timing views, so every SRAM-side timing
figure is an estimate); the chip's met5 and everything above it; scan shift against the timing model (there is
none); signal integrity and crosstalk; electromigration.
