Hand-off views
==============

``make views`` and ``make check-views``, each for both revisions, on the recorded layouts of commit 9c536aa. The
views are build products and are not committed; doc/integration.rst lists them.

Every view was read back with the open tools and passed: the GDS (top cell ``mce``, 2288.5 by 1432.56 um in the
base, eight SRAMs), the abstract (240 pins; ``VDD`` with 102 and ``VSS`` with 101 met4 shapes, 16 of each the SRAM
ring stripes; met1 to met4 obstructed over the die), the timing model at ss, tt and ff in a small top (238 pins
linked, directions as in the layout), the netlist against the cell and SRAM Liberty (33,200 instances in the base,
32,687 in the narrowed; 238 ports), the netlist with supply pins, the SPEF (335 and 331 unannotated drivers, none
with loads) and both modes' SDC on the netlist with no warning. Holding the SRAMs' 10% derate off moved no port
slack.

The model's port timing was compared with the netlist's with its SPEF, both with each port on its own clock,
no outside delay, 0.1 ns input slew and 10 fF load. Worst slack at the ports and the largest difference between the
two, in ns:

.. list-table::
   :header-rows: 1

   * - Corner, path
     - Base: netlist / model (largest difference)
     - Narrowed: netlist / model (largest difference)
   * - ss, input setup
     - 0.135 / 0.136 (0.002)
     - 0.149 / 0.149 (0.002)
   * - ss, input hold
     - -3.513 / -3.513 (0.002)
     - -3.348 / -3.349 (0.001)
   * - ss, clock to output, late
     - 5.026 / 5.020 (0.011)
     - 5.407 / 5.402 (0.010)
   * - ss, clock to output, early
     - 2.518 / 2.517 (0.007)
     - 2.596 / 2.596 (0.007)
   * - tt, all paths
     - within 0.005
     - within 0.005
   * - ff, all paths
     - within 0.003
     - within 0.002

The negative input hold slack is the clock's insertion delay inside the block seen from a port with no outside
delay; the chip's port constraints count from the block's mean clock arrival (doc/integration.rst). The model
holds functional mode only.
