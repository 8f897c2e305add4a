Release 1.1 sign-off
====================

``make signoff RECORD=1`` at commit 75741bf, both revisions from a clean flow folder, 44 minutes at ``THREADS=7``.
Against the second recorded run of release 1.0 (commit 9c536aa, Sign-off on the new floorplan), three things
changed in the flow: the clock tree is built of clkbuf_8 and clkbuf_16 without clkbuf_4 (Designed top level of the
clk tree), the SRAM views hold data, chip select and write enable to 0.5 ns and every SRAM input that logic drives
has a buffer beside it (SRAM input slew), and ``make clocks`` extracts each corner with the kit's rules. The RTL,
the synthesized netlist and the scan flops are those of 1.0. The SRAM limit changes placement repair, so placement
and the scan chains differ from 1.0 (346 lockup latches for 336), and both revisions are
released again. The testbench gained the output-data hold check (Mutant survivors).

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)

The open checks are the four ``tool:`` rows of each revision in signoff/pending (the grid walk from one met4 node,
and the drop analysis, LVS opens and macro supply reach that follow from it); the own checks that stand in for them
passed. Every own check inside the target passed for both revisions: floorplan and scan targets, scan shift through
all 17 chains, the four-state reset of the RTL and the placed netlist, the supply feed points, static IR drop and
the clock figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Narrowed 1.0
     - Narrowed 1.1
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.628 / +3.610 / +4.644
     - +0.621 / +3.584 / +4.629
     - +0.531 / +3.812 / +4.728
     - +0.383 / +3.406 / +4.523
   * - Setup slack, shift, ss (ns)
     - +1.737
     - +2.021
     - +1.810
     - +0.887
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.526 / +0.239 / +0.127
     - +0.527 / +0.235 / +0.123
     - +0.468 / +0.159 / +0.131
     - +0.634 / +0.278 / +0.147
   * - Removal slack, func, ss / ff (ns)
     - not recorded
     - +0.579 / +0.156
     - not recorded
     - +0.644 / +0.204
   * - Clock-pin slew at tt (ps, limit 150)
     - 112.7
     - 110.1
     - 109.2
     - 118.4
   * - Port-register skew at ss (ns, limit 0.5)
     - 0.187
     - 0.218
     - 0.347
     - 0.270
   * - Mean clock arrival at the port registers, clk, ss / tt / ff (ns)
     - 4.746 / 2.608 / 1.727
     - 4.450 / 2.463 / 1.645
     - 4.253 / 2.354 / 1.570
     - 3.597 / 2.006 / 1.340
   * - Mean clock arrival, ring_clk, ss / tt / ff (ns)
     - 1.819 / 1.027 / 0.691
     - 1.689 / 0.956 / 0.647
     - 1.834 / 1.035 / 0.695
     - 1.870 / 1.050 / 0.707
   * - ``make clocks``, clk at ss: mean nominal / derated, spread nominal (ns)
     - 4.712 / 4.948, 0.369 (kit's rules, measured again on the 1.0 layout)
     - 4.416 / 4.636, 0.421
     - 4.207 / 4.418, 0.453 (likewise)
     - 3.539 / 3.716, 0.502
   * - ``make clocks``, clk at ff: mean nominal, spread nominal (ns)
     - 1.691, 0.147
     - 1.610, 0.139
     - 1.532, 0.169
     - 1.296, 0.155
   * - Clock network power (mW)
     - 14.12
     - 13.93
     - 13.44
     - 13.11
   * - Power, workload at tt (mW)
     - 94.1
     - 93.8
     - 93.1
     - 92.6
   * - Static IR drop, own check, VDD / VSS (mV)
     - 30.4 / 7.2
     - 27.0 (1.50%) / 6.1 (0.34%)
     - 27.8 / 6.8
     - 28.3 (1.57%) / 5.8 (0.32%)
   * - Worst SRAM input slew at ss, sign-off (ns)
     - 0.983 (AL1 ``addr1[0]``)
     - 0.253 (DLB ``addr1[0]``)
     - 1.090 (AL3 ``addr1[1]``)
     - 0.263 (DLB ``addr1[5]``)
   * - Cell area (um2)
     - 457,414
     - 457,422
     - 455,031
     - 452,207
   * - Global-routing overflow, placement check / routing stage (tracks)
     - not run / 30
     - not run / 32
     - 5 / 11
     - 2 / 3
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage, lines / branches; mutants, all / control
     - 98.2% / 98.3%; 90% / 85%
     - 98.2% / 98.3%; 93.3% / 85%
     - the same
     - the same

The mean clock arrival is the sign-off command's mean over the port registers, which the port budgets count from.
The 1.0 ``make clocks`` figures were taken again with the kit's rules on the layouts of 1.0's second recorded run;
those recorded with 1.0 used the platform's rules (4.09 to 4.96 ns derated in the base revision). The
narrowed revision's shift setup fell from +1.810 to +0.887 ns on a ring-node path in the new placement, still met.

Clock network power is the sign-off command's ``clock_power_mw``: for 1.1 from this run, for 1.0 from the
layouts built again from commit c569ee9 (Release 1.0 rebuilt, below). Leaving clkbuf_4 out saved 0.2 and 0.3 mW.

``make sram-slew`` on the recorded layouts, worst slew at ss (ns), per pin name over every SRAM input pin:

.. list-table::
   :header-rows: 1

   * - Revision
     - addr0
     - addr1
     - din0
     - wmask0
     - csb0
     - csb1
     - web0
     - clk0
     - clk1
   * - Base
     - 0.122
     - 0.253
     - 0.231
     - 0.001
     - 0.114
     - 0.187
     - 0.114
     - 0.221
     - 0.158
   * - Narrowed
     - 0.125
     - 0.263
     - 0.131
     - 0.001
     - 0.110
     - 0.139
     - 0.112
     - 0.254
     - 0.194

Its address figures are those of the sign-off command's electrical check, 0.253 and 0.263 ns.

Hand-off views
--------------

``make views`` and ``make check-views`` passed on both recorded layouts (the flow was built again from the same
commit before them, and gave the same final DEF and netlist, byte for byte, as the sign-off command had read).
Netlists of 33,125 and 32,768 instances, 240 pins each, and the models' port timing within 0.010 ns of the netlist
with its SPEF at ss, 0.003 ns at tt and 0.008 ns at ff (base) and 0.010, 0.005 and 0.002 ns (narrowed).

Release 1.0 rebuilt
-------------------

Release 1.0 was built again from commit c569ee9 in a clean folder (``make gds``, ``make narrow``, ``make
power-sources`` for each revision) and judged by ``signoff run --only power,clocks`` on each revision. Both checks
passed, and every figure matched the 1.0 recorded run: power 94.106 and 93.079 mW, mean clock arrival at ss 4.746 and
4.253 ns, port-register skew 0.187 and 0.347 ns, clock-pin slew 112.7 and 109.2 ps. The clock network took 14.12
and 13.44 mW. The rest of the sign-off command was not run on these layouts.

What was not run
----------------

The sign-off command's grid, IR, LVS-opens and macro-supply items stay open as ``tool:`` rows, as in 1.0. No
designed clock top level was signed off (Designed top level of the clk tree).
