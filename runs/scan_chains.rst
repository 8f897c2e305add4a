Scan chains
===========

Commit 728cc30. The flops are swapped to scan flops after the floorplan and stitched by location after global
placement (``flow/stitch.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Core chains (clk)
     - 16, of 492 or 493 flops
   * - Ring chain (ring_clk)
     - 1, of 92 flops
   * - Lockup latches (dlxtn_1)
     - 335 base, 353 narrowed, one at every change of clock-gate branch
   * - scan_en tree
     - 372 buffers in 3 levels for 8,143 loads, worst functional slack 1.53 ns at placement
   * - Chain ends on a synchronizer's first stage
     - none: each first stage is followed by its own second stage
   * - Shift simulation (``make scan-shift``)
     - all 17 chains pass, about 20 s
   * - Four-state reset simulation (``make reset-x reset-x-netlist``)
     - no control output unknown after both resets, RTL and placed netlist

The configuration tables have a clock gate for each entry (144 gates of 12 to 16 flops), so the chains that pass
through them take most of the lockups (up to 64 in one chain). The first four-state run found ``wb_first``,
``wb_frame`` and ``wb_tag`` unknown after reset, since they shared an unreset register with the write-back data;
they now have their own reset (commit 0c75829), and the check passes. A netlist with one chain link looped back on
its own flop and an RTL copy without the reset of ``pix_in_ready`` each failed the checks.
