Hand-off views
==============

``make views`` and ``make check-views``, each for both revisions, on the recorded layouts of release 1.1 (commit
75741bf); the figures of release 1.0 (commit 9c536aa) stand beside them where they changed. The views are build
products and are not committed; doc/integration.rst lists them.

Every view was read back with the open tools and passed: the GDS (top cell ``mce``, 2288.5 by 1432.56 um in the
base, eight SRAMs), the abstract (240 pins; ``VDD`` with 102 and ``VSS`` with 101 met4 shapes, 16 of each the SRAM
ring stripes; met1 to met4 obstructed over the die), the timing model at ss, tt and ff in a small top (238 pins
linked, directions as in the layout), the netlist against the cell and SRAM Liberty (33,125 instances in the base
and 32,768 in the narrowed revision, against 33,200 and 32,687 in 1.0; 238 ports), the netlist with supply pins, the
SPEF (329 and 330 unannotated drivers, none with loads) and both modes' SDC on the netlist with no warning. Holding
the SRAMs' 10% derate off moved no port slack. Each corner's model was written in a session of its own, so the fast
model carries the fast clock latency of the new tree.

The model's port timing was compared with the netlist's with its SPEF, both with each port on its own clock,
no outside delay, 0.1 ns input slew and 10 fF load. Worst slack at the ports and the largest difference between the
two, in ns, release 1.1:

.. list-table::
   :header-rows: 1

   * - Corner, path
     - Base: netlist / model (largest difference)
     - Narrowed: netlist / model (largest difference)
   * - ss, input setup
     - 0.240 / 0.240 (0.002)
     - 0.256 / 0.257 (0.002)
   * - ss, input hold
     - -3.424 / -3.425 (0.002)
     - -2.434 / -2.436 (0.002)
   * - ss, clock to output, late
     - 5.142 / 5.137 (0.010)
     - 6.105 / 6.098 (0.010)
   * - ss, clock to output, early
     - 2.484 / 2.484 (0.008)
     - 2.565 / 2.564 (0.006)
   * - tt, all paths
     - within 0.003
     - within 0.005
   * - ff, all paths
     - within 0.008
     - within 0.002

The clock-to-output figures moved with the clock tree: the narrowed revision's late clock-to-output at ss grew from
5.407 to 6.105 ns and its input hold from -3.348 to -2.434 ns, because its port registers are now clocked 0.66 ns
earlier at ss (doc/integration.rst, section Clocks).

The negative input hold slack is the clock's insertion delay inside the block seen from a port with no outside
delay; the chip's port constraints count from the block's mean clock arrival (doc/integration.rst). The model
holds functional mode only.

Release 1.3
-----------

``make views`` and ``make check-views`` with ``LAYOUT`` set to each ECO layout, after the recorded run of commit
9ed3688, passed on both revisions. GDS: top ``mce``, 553 and 543 cells, eight SRAMs, outline 2288.5 by 1432.56 and
1375.26 um. Abstract: 238 signal pins and the supply pins, read in a small top. Netlists of 33,849 and 33,767
instances. Each SPEF annotates every driver with loads. Both modes' SDC ran on the netlist with no failure. Model port
timing against the netlist with its SPEF (worst slack, netlist / model, and the largest difference, in ns):

.. list-table::
   :header-rows: 1

   * - Corner and path
     - Base
     - Narrowed
   * - ss, input setup
     - 0.318 / 0.318 (0.002)
     - 0.137 / 0.138 (0.002)
   * - ss, input hold
     - -3.308 / -3.308 (0.002)
     - -3.239 / -3.240 (0.001)
   * - ss, clock to output, late
     - 5.275 / 5.270 (0.009)
     - 5.354 / 5.346 (0.010)
   * - ss, clock to output, early
     - 2.706 / 2.706 (0.007)
     - 2.347 / 2.347 (0.007)
   * - tt and ff, all paths
     - within 0.005
     - within 0.005

The narrowed revision's input hold at ss moved from -2.434 to -3.239 ns and its late clock-to-output from 6.105 to
5.354 ns because release 1.2 clocks its port registers 0.62 ns later at ss than 1.1 (doc/integration.rst, section
Clocks).

Release 2.0
-----------

``make views`` and ``make check-views`` on both recorded 2.0 layouts (commit 39bd68e), after the recorded run, passed
on both revisions. GDS: top ``mce``, 539 and 525 cells, eight SRAMs, outline 2288.5 by 1432.56 and 1375.26 um.
Abstract: 238 signal pins and the supply pins, 102 ``VDD`` and 101 ``VSS`` met4 shapes in the base revision, 16 of
each the SRAM ring stripes. Netlists of 36,890 and 36,923 instances. Each SPEF annotates every driver with loads. Both
modes' SDC ran on the netlist with no failure. Model port timing against the netlist with its SPEF (worst slack,
netlist / model, and the largest difference, in ns):

.. list-table::
   :header-rows: 1

   * - Corner and path
     - Base
     - Narrowed
   * - ss, input setup
     - 0.737 / 0.737 (0.002)
     - 0.427 / 0.427 (0.003)
   * - ss, input hold
     - -2.822 / -2.824 (0.002)
     - -3.301 / -3.302 (0.002)
   * - ss, clock to output, late
     - 5.927 / 5.921 (0.009)
     - 5.538 / 5.528 (0.010)
   * - ss, clock to output, early
     - 2.753 / 2.752 (0.007)
     - 2.477 / 2.476 (0.006)
   * - tt and ff, all paths
     - within 0.004
     - within 0.004

The base revision's input hold at ss moved from -3.308 to -2.822 ns and its late clock-to-output from 5.275 to 5.927
ns because release 2.0 clocks its port registers 0.35 ns earlier at ss than 1.3 (doc/integration.rst, section
Clocks).
