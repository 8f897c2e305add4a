Trial synthesis and floorplan
=============================

Synthesis maps the whole design at three levels against the slow library (ss, 1.60 V, 100 C), with registers kept
and their polarity fixed. The floorplan step then counts every flop as its scan twin and sizes the die for 40%
starting utilization at 1.6:1 (``make floorplan``, figures from ``build/flow/synth/cells.rpt`` and the floorplan
log).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First netlist
     - Commit f02aec1
   * - Standard cells
     - about 36,000
     - 26,800
     - 26,617
   * - Flops
     - 
     - 7,731
     - 7,854
   * - Cell area with scan flops (um2)
     - 320,000
     - 387,688
     - 393,706
   * - Die (um)
     - about 2180 x 1365 core
     - 2287.6 x 1419.0
     - 2276.5 x 1432.6
   * - Starting utilization
     - 40%
     - 40.01%
     - 40.00%
   * - Narrowed die height and utilization
     - 47%, at most 48%
     - 1362.2 um, 46.87%
     - 1375.3 um, 46.70%

The cell count is 26% below the plan's estimate and the area 23% above it, because 30% of the cells are flops
(7,854 of 26,617) and a scan flop is 25 to 30 um2. The area clears the 275,400 um2 that keeps the narrowed revision
within 48% (plan, section Sizes and margins), so the base outline is sized for 40%. The aspect comes out at 1.589
rather than 1.600, because the core height is a whole number of rows whose north edge also sits on the SRAMs'
routing grid, and the width is then set by the utilization.

Each unit's share, from a hierarchical mapping of the same RTL with the open synthesis tool and the slow library
(``yosys``, ``read_slang --keep-hierarchy``, ``synth``, ``abc``), is in the table below. That mapping is not the
flow's netlist and serves only for the shares.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Area (um2)
     - Share
   * - Decomposition
     - ``u_decompose``
     - 90,205
     - 24.2%
   * - Registers and tables
     - ``u_config``
     - 64,279
     - 17.3%
   * - Temporal filters (three)
     - ``u_temporal0..2``
     - 57,757
     - 15.5%
   * - Reconstruction
     - ``u_reconstruct``
     - 46,622
     - 12.5%
   * - Gain (three)
     - ``u_gain0..2``
     - 39,218
     - 10.5%
   * - Prefetch
     - ``u_prefetch``
     - 34,350
     - 9.2%
   * - Write-back
     - ``u_writeback``
     - 16,590
     - 4.5%
   * - Input
     - ``u_stream_in``
     - 10,028
     - 2.7%
   * - Alignment
     - ``u_align``
     - 5,922
     - 1.6%
   * - Ring node
     - ``u_ring_node``
     - 3,592
     - 1.0%
   * - Output
     - ``u_stream_out``
     - 3,416
     - 0.9%
   * - Reset synchronizers
     - ``u_core_reset_sync, u_ring_reset_sync``
     - 123
     - 0.0%

The hierarchical mapping gives 372,102 um2 in all, without scan flops. The registers and tables are a sixth
of the block: 1,776 table bits for three bands, each with a clock gate for every entry.
