First whole sign-off run
========================

Commit 199aeb2, ``make signoff`` (clean flow folder to GDS, then ``signoff run signoff/mce.toml``), 32 minutes on
8 threads. 22 checks passed; crossings, grid, ir, drc, lvs, clocks and record failed and mutants stayed open.
Lines from the report:

::

    PASS  antenna      1 of 1 items passed, 291 s
    PASS  bench        15 of 15 items passed, 75 s
    FAIL  clocks       14 of 16 items passed, 598 s
    PASS  constrained  19 of 19 items passed, 598 s
    PASS  corners      12 of 12 items passed, 355 s
    PASS  coverage     3 of 3 items passed, 357 s
    FAIL  crossings    1 of 2 items passed, 184 s
    PASS  design       14 of 14 items passed, 6 s
    FAIL  drc          3 of 4 items passed, 1758 s
    PASS  electrical   19 of 19 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  exceptions   3 of 3 items passed, 594 s
    PASS  gatesim      22 of 22 items passed, 788 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  grid         5 of 7 items passed, 151 s
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  lvs          10 of 11 items passed, 1171 s
    PASS  macros       11 of 11 items passed, 383 s
    OPEN  mutants      1 of 2 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  placement    4 of 4 items passed, 191 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  rtl          7 of 7 items passed, 1048 s
    PASS  sdc          21 of 21 items passed, 602 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  slack        45 of 45 items passed, 353 s
    PASS  structure    7 of 7 items passed, 50 s
    ERROR ir           0 of 2 items passed, 721 s
    ERROR record       0 of 1 items passed, 0 s

::

    fail connected/VDD: 2000 pins and shapes are cut off: FILLER_158_0/VPWR, FILLER_160_0/VPWR, FILLER_162_0/VPWR, FILLER_176_0/VPWR, FILLER_205_0/VPWR and 1995 more
    fail connected/VSS: 2000 pins and shapes are cut off: FILLER_158_0/VGND, FILLER_160_0/VGND, FILLER_162_0/VGND, FILLER_176_0/VGND, FILLER_205_0/VGND and 1995 more
    fail unlisted/func: 11449 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_config.u_ring_reset_in_core.release_stage[1] (clk), ring_rst_n (asynchronous) to u_ring_reset_sync.re
    fail slew/func/tt_025C_1v80: 198.64 ps (at most 150), u_reconstruct.e2_return[57]$_DFFE_PP_/CLK; 755 of 8304 pins over
    fail slew/shift/tt_025C_1v80: 198.64 ps (at most 150), u_reconstruct.e2_return[57]$_DFFE_PP_/CLK; 755 of 8304 pins over
    error drop/VDD: VDD is not in one piece; see the check grid
    error drop/VSS: VSS is not in one piece; see the check grid
    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/base/mutants/mutants.csv [open: 23 of 30 mutants caught, 26 needed; survivors in the 
    fail opens: 2 opens: VDD is in 9 pieces, the smallest with u_align.u_al2.u_macro/vccd1 (1936.83, 1214.29), the port VDD (1600.91, 1214.29) and 1 more, VSS is in 9 pieces, the smallest with u_align
    fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (934.80, 722.42) in mce, (2245.80, 450.42) in mce
    error run: runs/signoff.csv has no row for mce: run once with --record, and commit it

What followed each miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - crossings
     - The configuration listed no crossing.
     - The ring handshake's synchronizers, both resets and the held fields listed with their schemes (538c595);
       the crossings check then passed alone.
   * - clocks
     - The tree was built for 0.25 ns of clock slew at the slow corner, which gave 199 ps at the typical corner
       against 150 ps.
     - 0.16 ns (23b4149); the clocks check then passed all 16 items on a routed copy.
   * - drc
     - Two npc.2 markers where an o21ai_0 abutted an and2_0.
     - o21ai_0 padded by a site on each side at every legalization, as conb_1 already was (6a14006).
   * - grid, ir, lvs
     - Each supply is the block grid plus eight SRAM rings, joined only by the chip's met5 as the plan lays out. The
       grid check walks each supply from one node and does not read the feed points, the drop analysis stops on
       its result, and LVS counts the nine pieces as opens.
     - Feed points at every crossing of the chip's met5 straps (f3ace0f) and a check that each island is fed and
       the block grid is one piece; the three items are listed as tool rows in the pending list.
   * - mutants
     - 23 of 30 caught.
     - Better tests (792d304): 27 of 30, and 17 of 20 in control logic.
   * - record
     - No row in ``runs/signoff.csv`` yet.
     - The next run records.
