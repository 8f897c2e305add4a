Second whole sign-off run
=========================

Commit 82a5290 (RTL of 0c75829), ``make signoff RECORD=1``: a clean flow folder to GDS, the sign-off command with
``--record`` (figures in ``runs/signoff.csv``), then the project's own checks. 33 minutes on 8 threads. The verdict
is SIGNOFF OPEN: 26 checks passed, and grid, ir and lvs stay open under the three tool rows of the pending list.
The block is therefore not signed off.

::

    PASS  antenna      1 of 1 items passed, 217 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 520 s
    PASS  constrained  19 of 19 items passed, 520 s
    PASS  corners      12 of 12 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  crossings    7 of 7 items passed, 164 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  drc          3 of 3 items passed, 1788 s
    PASS  electrical   19 of 19 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  gatesim      22 of 22 items passed, 680 s
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  grid         5 of 7 items passed, 118 s
    OPEN  ir           0 of 2 items passed, 654 s
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  lvs          10 of 11 items passed, 1173 s
    PASS  macros       11 of 11 items passed, 457 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  power        4 of 4 items passed, 654 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  rtl          7 of 7 items passed, 972 s
    PASS  sdc          21 of 21 items passed, 529 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  slack        45 of 45 items passed, 246 s
    PASS  structure    7 of 7 items passed, 47 s
    SIGNOFF OPEN mce (not signed off): 26 passed; open: grid, ir, lvs

The open items:

::

    fail connected/VDD: 2000 pins and shapes are cut off: FILLER_158_0/VPWR, FILLER_160_0/VPWR, FILLER_162_0/VPWR, FILLER_164_0/VPWR, FILLER_176_0/VPWR and 1995 more
    fail connected/VSS: 2000 pins and shapes are cut off: FILLER_158_0/VGND, FILLER_160_0/VGND, FILLER_162_0/VGND, FILLER_164_0/VGND, FILLER_176_0/VGND and 1995 more
    error drop/VDD: VDD is not in one piece; see the check grid
    error drop/VSS: VSS is not in one piece; see the check grid
    fail opens: 2 opens: VDD is in 9 pieces, the smallest with u_align.u_al2.u_macro/vccd1 (1936.83, 1214.29), the port VDD (1600.91, 1214.29) and 1 more, VSS is in 9 pieces, the smallest with u_align

Each supply is the block grid plus eight SRAM rings, which join only through the chip's met5 straps (plan, section
Power). The grid check walks a supply from one met4 node on an SRAM ring and reports the rest cut off, the drop
analysis stops on that result, so the feed points are never used and no drop figure exists, and LVS counts the
nine labelled pieces as opens. ``make check-power-sources``, which holds the block grid to one piece and every
island and macro to a feed point, passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (199aeb2)
     - This run
   * - Setup slack, func, ss 1.60 V 100 C (ns)
     - +0.582
     - +0.841
   * - Setup slack, shift, ss (ns)
     - +1.031
     - +1.118
   * - Hold slack, worst (ff -40 C 1.95 V) (ns)
     - +0.121
     - +0.086
   * - Clock-pin slew at the typical corner (ps)
     - 198.6 (755 pins over 150)
     - 141.1
   * - Port register skew, clk, ss (ns)
     -
     - 0.145 (limit 0.5)
   * - DRC markers
     - 2 (npc.2)
     - 0
   * - Crossings without an entry
     - 11,449
     - 0
   * - Mutants caught, all and control
     - 23 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.2%, 98.3%
     - 98.2%, 98.3%
   * - Power, workload (mW)
     -
     - 94.2, of which the SRAMs about 52
   * - Cell area, placed and routed (um2)
     - 446,062
     - 456,341
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The project's own checks after the run, from ``make check-floorplan scan-checks check-power-sources clocks``: the
floorplan and scan targets pass (39.99% starting utilization, 1.597:1, 17 chains of 493 or fewer flops, 326
lockup latches), all 17 chains shift, no control output is unknown after reset in the RTL or the placed netlist,
every supply island is fed, and the clocks have these figures on the final database with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay, ss (ns)
     - Skew, ss (ns)
     - Insertion delay, ff (ns)
     - Skew, ff (ns)
     - Worst clock-pin slew (ps)
   * - clk
     - 3.695 to 4.571
     - 0.876
     - 1.435 to 1.778
     - 0.343
     - 296 (slow corner)
   * - ring_clk
     - 1.334 to 1.494
     - 0.160
     - 0.538 to 0.606
     - 0.068
     - 115

The skew includes the 5% derate spread of the latency report. The timer's own sign-off figures agree on what it
judges: clock-pin slew 141 ps at the typical corner, and port-register skew within its limits.
