Releases 1.2 and 1.3 sign-off
=============================

``make signoff RECORD=1`` at commit 9ed3688, 60 minutes at ``THREADS=8``: both revisions of release 1.2 from a clean
flow folder, ECO 1 on each (release 1.3), the sign-off command on all four levels side by side (``-j 4`` each), and
the own checks on the four layouts. Against release 1.1 (commit 75741bf) the 1.2 layouts differ only by the 40 spare
clusters placed after global placement (Spare cells), which moved legalization and everything after it. The 1.3
layouts are the 1.2 layouts with ECO 1 in metal (ECO 1). The flow's own figures equalled those of the development
builds at commit 88c78df to the picosecond, so the spare and ECO records hold for these layouts.

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_eco1 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow_eco1 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable:
    rebuilt, levels, faults, record
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)

The open checks are the four ``tool:`` rows of each level in signoff/pending. The narrowed revision passes its
``[frozen]`` logic, ports and pin-order check against the 1.2 base; each ECO level passes ``[frozen]`` base layers,
placement, ports, pins and outline against its own 1.2 layout with "0 changes" on each, and the goals of zero cells
added, removed, moved and resized. Equivalence of each ECO netlist with the synthesized patched RTL passed, as did
the RTL check against the patched copy (250 of 24,509 compare points on 20,000 random cycles, the read-data
registers, as in 1.1), crossings, the bench on the final netlist (24 of 24 runs and starts) and the mutants of the
patched RTL. Every own check passed on all four layouts: floorplan and scan targets (1.2 layouts; the ECO keeps the
placement), scan shift through all 17 chains of each final netlist, four-state reset of the RTL and the netlist (the
patched RTL for the ECO levels), supply feed points, static IR drop and the clock figures; ``make compare-pins``
found no difference between the two 1.2 layouts nor between the two 1.3 layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base 1.2
     - Base 1.3
     - Narrowed 1.1
     - Narrowed 1.2
     - Narrowed 1.3
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.621 / +3.584 / +4.629
     - +0.594 / +3.608 / +4.636
     - +0.408 / +3.608 / +4.636
     - +0.383 / +3.406 / +4.523
     - +0.366 / +3.530 / +4.595
     - +0.366 / +3.530 / +4.595
   * - Setup slack, shift, ss (ns)
     - +2.021
     - +1.790
     - +0.408
     - +0.887
     - +1.551
     - +0.577
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.527 / +0.235 / +0.123
     - +0.514 / +0.231 / +0.124
     - +0.514 / +0.231 / +0.124
     - +0.634 / +0.278 / +0.147
     - +0.557 / +0.247 / +0.134
     - +0.561 / +0.249 / +0.135
   * - Clock-pin slew at tt (ps, limit 150)
     - 110.1
     - 110.3
     - 110.3
     - 118.4
     - 110.1
     - 110.9
   * - Port-register skew at ss (ns, limit 0.5)
     - 0.218
     - 0.192
     - 0.186
     - 0.270
     - 0.277
     - 0.278
   * - Mean clock arrival at the port registers, clk, ss / tt / ff (ns)
     - 4.450 / 2.463 / 1.645
     - 4.304 / 2.384 / 1.590
     - 4.309 / 2.386 / 1.591
     - 3.597 / 2.006 / 1.340
     - 4.218 / 2.336 / 1.559
     - 4.223 / 2.338 / 1.560
   * - Mean clock arrival, ring_clk, ss / tt / ff (ns)
     - 1.689 / 0.956 / 0.647
     - 2.066 / 1.161 / 0.784
     - 2.067 / 1.161 / 0.784
     - 1.870 / 1.050 / 0.707
     - 1.656 / 0.933 / 0.627
     - 1.659 / 0.935 / 0.629
   * - ``make clocks``, clk at ss: mean nominal / derated, spread nominal (ns)
     - 4.416 / 4.636, 0.421
     - 4.268 / 4.482, 0.423
     - 4.273 / 4.487, 0.417
     - 3.539 / 3.716, 0.502
     - 4.186 / 4.395, 0.514
     - 4.192 / 4.401, 0.513
   * - ``make clocks``, clk at ff: mean nominal, spread nominal (ns)
     - 1.610, 0.139
     - 1.556, 0.133
     - 1.558, 0.131
     - 1.296, 0.155
     - 1.528, 0.177
     - 1.530, 0.176
   * - Clock network power (mW)
     - 13.93
     - 14.08
     - 14.10
     - 13.11
     - 13.37
     - 13.39
   * - Power, workload at tt (mW)
     - 93.8
     - 94.1
     - 94.2
     - 92.6
     - 93.0
     - 93.1
   * - Static IR drop, own check, VDD / VSS (mV)
     - 27.0 / 6.1
     - 30.1 (1.67%) / 5.6 (0.31%)
     - 30.1 (1.68%) / 5.6 (0.31%)
     - 28.3 / 5.8
     - 29.0 (1.61%) / 5.9 (0.33%)
     - 29.0 (1.61%) / 5.9 (0.33%)
   * - Cell area, placed and routed (um2)
     - 457,422
     - 467,058
     - 467,058
     - 452,207
     - 462,010
     - 462,010
   * - Wire length (m)
     - 2.214
     - 2.253
     - 2.278
     - not recorded here
     - 2.067
     - 2.087
   * - Global-routing overflow, placement check / routing stage (tracks)
     - not run / 32
     - 13 (build at 88c78df; make signoff does not run it for the base) / 43
     - unchanged
     - 2 / 3
     - 0 / 9
     - unchanged
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage, lines / branches; mutants, all / control
     - 98.2% / 98.3%; 93.3% / 85%
     - the same
     - 98.2% / 98.3%; 93.3% / 85% (patched RTL)
     - the same
     - the same
     - the same
   * - ``[frozen]`` of the ECO: cells added / removed / moved / resized; nets rerouted
     -
     -
     - 0 / 0 / 0 / 0; 257
     -
     -
     - 0 / 0 / 0 / 0; 375

The sign-off command counts as rerouted every net whose wires differ, neighbours that the router moved included; the
ECO stage itself destroyed and routed 98 nets (base) and 92 (narrowed).

What the numbers say
--------------------

- The spares cost about 2% of cell area and nothing in timing beyond the shuffle of a new legalization: setup at ss
  moved by -27 and -17 ps, hold by at most -13 ps at ff.
- The narrowed revision's clock tree came out about 0.6 ns later at the port registers than in 1.1 (4.218 against
  3.597 ns at ss), with the same tree settings; the new placement gave the tree builder a different clustering. It
  is back near release 1.0's 4.253 ns. The base revision's fell by 0.15 ns. A chip balanced to 1.1 must balance
  again (integration notes, section Clocks); the aim of about 3.5 ns stays missed (signoff/pending).
- ECO 1 leaves every clock and hold figure within 5 ps. In the base revision it sets the worst setup path at ss:
  ``u_ring_node.access_address[1]`` (ring_clk) to the new ``STATUS`` bit through the clear decode of the sticky bit,
  a chain of six ``or2_2`` and an ``and2_2`` in six clusters at 1.1 to 1.3 ns each, +0.408 ns against the 13.33 ns
  maximum delay of the ring crossing. The flow's own extraction gave +0.500; the chain is the cost of one ``or2_2``
  a cluster (ECO 1, Not done).

Hand-off views of 1.3
---------------------

``make views`` and ``make check-views`` with ``LAYOUT`` set to each ECO layout (``build/flow/eco1``,
``build/flow/narrow/eco1``) built and read back all views of both 1.3 layouts after this run: check-views passed on
both, and the models' port timing matched the netlist with its SPEF within 0.010 ns at ss and 0.005 ns at tt and ff
(Hand-off views, section Release 1.3).

Bench of ECO 1 after the record
-------------------------------

The bench patch of ECO 1 gained a case after this run (commit a38a0c4, ECO 1, section Results of the development
builds). ``signoff run`` of ``mce_eco1`` and ``mce_narrow_eco1`` with ``--only lock,design,bench,coverage,mutants,
gatesim`` on the recorded ECO layouts then passed all six checks on both levels: 12 bench runs, coverage 98.2% of
lines and 98.3% of branches, mutants 93.3% and 85% with the same five survivors, and the bench on the final netlists
from four starts (24 of 24). The other checks do not read the bench and were not run again. After this run the chain trace was also made to fail
when spare flops carry logic outside the chains in a number other than the caller allows (the ECO's new registers);
the scan shift and the ECO own checks of all four layouts were run again with it and passed.

What was not run
----------------

``make sram-slew`` was not run on these layouts; the sign-off electrical check covers the SRAM pins (19 of 19 items
on all four levels). Removal slack is not given here, since the run's figures do not list it; the slack check, which
covers it, passed on all four levels. The sign-off command's grid, IR, LVS-opens and macro-supply items stay open as
``tool:`` rows, as in 1.1, and were not run again with another version.
