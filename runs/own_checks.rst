Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input and failed. Sign-off checks are the sign-off
command's own and are not listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Model self-test (``python3 model/mce_model.py``)
     - Wrong hand-computed values, a changed mirror, a missing saturation, and fifteen wrong versions of the model
       (old gain segment, old clamps, tags that count filter-off frames or do not restart, a frame taking any frame
       mark, the old missing-stripe-mark rule, latching when the held pixel enters the pipeline)
     - Each caught by the intended self-test
   * - Generated cases current (``make ci``, step ``cases``)
     - The generator's random seed moved by one
     - 31 case files differ, the step fails
   * - Flow checks at placement (``make ci-flow``)
     - A database and SDC with a query that matches nothing, a missing output delay, an unconstrained endpoint,
       overlapping macros and an unconnected tap supply pin
     - 15 failures, exit 1
   * - Floorplan and scan targets (``scripts/check_floorplan``)
     - A DEF with PP0 flipped and the ``clk`` pin moved
     - Both reported, exit 1
   * - Equivalence of the placed netlist (``make equivalence``)
     - A netlist copy with one AND gate turned into an OR
     - Not equivalent, exit 1, diagnosis at the DLB input that the gate feeds
   * - Testbench checks
     - Broken stand-ins of the block and the RTL while it was written (wrong tags, ring format, timing of ready,
       latency slot)
     - Each check fired at least once
   * - Scan chains and shift (``make scan-shift``)
     - A netlist copy with one chain's scan input looped back to its own flop, and a wrong expected length
     - The trace reports the loop and 485 unchained flops; the simulation shows chain 5 all unknown; exit 1
   * - Reset with unknown start (``make reset-x reset-x-netlist``)
     - An RTL copy without the reset of ``pix_in_ready``; before the fix, the real RTL with unreset write-back marks
     - 216 unknown cycles reported, exit 1; 648 unknowns on ``wb_first``, ``wb_frame`` and ``wb_tag``
   * - Supply feed points (``make check-power-sources``)
     - Feed points of AL0's and AL1's west ring stripes removed; one rail's via stacks removed; every met4 strap removed
     - "2 islands have no feed point"; "the block grid of VDD is in 114 pieces"; "no vertical met4 strap or ring",
       each exit 1
   * - Clock figures (``make clocks``)
     - Not run on a bad input; it stops with an error when the latency report cannot be read
     - Not shown failing

