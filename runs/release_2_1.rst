Release 2.1
===========

Release 2.1 takes the area of release 2.0 back out of the netlist, so that the base revision starts under the 40%
at which its frozen outline was sized, with no change of function. It is a new all-layer release of both revisions
from a new synthesis, on the outline, macro places, pins and spare clusters of release 2.0. ``make signoff RECORD=1``
at commit e6a5490, 12 minutes at ``THREADS=8``, built both revisions from a clean flow folder to GDS, ran the sign-off
command on both levels side by side and the own checks on both layouts:

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    pass floorplan: utilization 38.21% at most 40%                      (base)
    pass floorplan: utilization 43.59% at most 48%                      (narrowed)
    scan shift: all 17 chains passed                                    (both)
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)

.. image:: ../doc/images/mce_placed.png
   :alt: Placed base revision of release 2.1

The picture is the placed base revision of commit e6a5490 (``make readme-picture``). The open checks are the four
``tool:`` rows of each level, which the sign-off command gives on the 2.1 layouts as it did on those of 2.0. The
floorplan check now passes the base revision's utilization, and ``base_starting_utilization`` has left
``signoff/pending``.

The area came back from clock gates in place of enable pins, and a few constant bits and copies left the RTL (Area
recovery, in the runs). ``make compare-rtl`` found every port identical, cycle for cycle, in all twelve bench runs on
the RTL of 2.0 and of e6a5490.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 2.0
     - Base 2.1
     - Narrowed 2.0
     - Narrowed 2.1
   * - Synthesized cells; flops; area with scan flops (um2)
     - 29,752; 8,688; 434,054
     - 29,062; 8,678; 401,410
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_decompose`` (um2)
     - 94,679
     - 81,447
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_config`` (um2)
     - 75,740
     - 75,707
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_reconstruct`` (um2)
     - 48,946
     - 41,378
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_prefetch`` (um2)
     - 46,426
     - 39,563
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_stream_in`` (um2)
     - 41,314
     - 41,390
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_temporal0`` to ``u_temporal2`` (um2)
     - 60,452
     - 60,338
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_writeback`` (um2)
     - 18,890
     - 15,394
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_gain0`` to ``u_gain2`` (um2)
     - 33,431
     - 33,391
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_align`` (um2)
     - 6,327
     - 5,585
     - the same netlist
     - the same netlist
   * - Area with scan flops, ``u_ring_node``, ``u_stream_out``, reset synchronizers, top (um2)
     - 7,850
     - 7,218
     - the same netlist
     - the same netlist
   * - Starting utilization, without / with the spare cells
     - 41.32% / 41.97%
     - 38.21% / 38.86%
     - 47.14% / 47.87%
     - 43.59% / 44.33%
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.347 / +3.704 / +4.701
     - +0.911 / +3.649 / +4.661
     - +0.353 / +3.770 / +4.815
     - +0.775 / +3.877 / +4.860
   * - Setup slack, shift, ss (ns)
     - +1.387
     - +1.958
     - +1.367
     - +1.941
   * - Hold slack, func and shift, ss / tt / ff (ns)
     - +0.575 / +0.264 / +0.141
     - +0.640 / +0.280 / +0.144
     - +0.601 / +0.251 / +0.126
     - +0.393 / +0.177 / +0.069
   * - Clock-pin slew at tt (ps, limit 150)
     - 105.6
     - 108.6
     - 110.5
     - 100.2
   * - Port-register skew at ss (ns, limit 0.5)
     - 0.244
     - 0.381
     - 0.170
     - 0.267
   * - Mean clock arrival at the port registers, clk, ss / tt / ff (ns)
     - 3.955 / 2.198 / 1.466
     - 4.266 / 2.369 / 1.578
     - 4.213 / 2.353 / 1.572
     - 4.300 / 2.395 / 1.600
   * - ``make clocks``, clk at ss: mean nominal / derated, spread nominal (ns)
     - 3.894 / 4.089, 0.557
     - 4.204 / 4.414, 0.502
     - 4.128 / 4.334, 0.523
     - 4.244 / 4.456, 0.558
   * - Clock gates; lockup latches in the chains
     - 293; 451
     - 389; 704
     - the same netlist
     - the same netlist
   * - Power, workload at tt; of it the clock network (mW)
     - 96.2; 14.99
     - 83.7; 12.78
     - 95.9; 15.02
     - 83.7; 13.04
   * - Static IR drop, own check, VDD / VSS (mV)
     - 33.0 (1.83%) / 8.1 (0.45%)
     - 29.7 (1.65%) / 7.2 (0.40%)
     - 27.5 (1.53%) / 7.7 (0.43%)
     - 31.0 (1.72%) / 7.2 (0.40%)
   * - Cell area, placed and routed (um2); wire length (m)
     - 503,842; 2.329
     - 475,268; 2.270
     - 501,265; 2.140
     - 478,137; 2.075
   * - Global-routing overflow, placement check / routing stage (tracks)
     - not run / 30
     - not run / 22
     - 3 / 6
     - 6 / 19
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Workload: input and output pixels per kilocycle within stripes / over a frame
     - 1000, 1000 / 1000, 1000
     - 1000, 1000 / 1000, 1000
     - the same netlist
     - the same netlist
   * - Coverage, lines / branches; mutants, all / control
     - 98.6% / 98.6%; 100% / 90%
     - 98.6% / 98.4%; 100% / 95%
     - the same RTL
     - the same RTL

Area with scan flops by unit is in Area recovery, section Result at synthesis. The power figures are the sign-off
command's, at the workload run's activity, with the SRAMs at their Liberty figures. The clock network's power fell
by 2.2 mW in the base revision: the gated registers no longer toggle their clock pins while they hold. Hold at ff
in the narrowed revision is the lowest of the release, +0.069 ns, from the input port ``pix_in_data[3]`` to its
port register, below the flow's hold margin of 0.1 ns.

Other items of the release
--------------------------

- Synthesis restarts when what it reads changes: the stamp now hashes a file with the top, the RTL file list, the
  include folders and the files in them. Seen to restart on a change of the include folders alone and on the change
  back, and not on a repeat (commit 03c093d).
- Interface of babahoyo-mce, section Pixel streams, gives the exact latency (14 P + 5 = 1,797 cycles for burst
  lines at P = 128, 14 P + 4 for any P above 128), the frame-start cycle that decides it, and what a source that
  changes kind between frames sees; the integration notes give the display path's offset per frame. A scratch
  probe on the 2.0 RTL confirmed both, seven frames of a changing source included (commit b1672e7).
- The hand-off views of both revisions were built from the recorded layouts and read back (``make views``, ``make
  check-views``: passed on both; the timing models within 0.009 ns of the netlists at ss).
- CI (``make ci``, 10 checks) passed on a clean clone of commit 2933a7e in 4 minutes.
- Pins, die and macro lines of each 2.1 layout equal those of 2.0, rebuilt from 39bd68e in a scratch checkout:
  ``scripts/compare_pins`` gives 0 differences over 240 pins from 2.0 to 2.1 in each revision, as between the two
  2.1 revisions. The spare clusters keep their count (40) and their cells, name for name and master for master, and
  are placed afresh on the new placement.

What failed on the way
----------------------

- The first placement of the 2.1 netlist overflowed the base revision's placement check by 2,397 tracks, and the
  narrowed revision's routing stage by 158. The write-back buffer and register groups whose enable pins had tied
  them to control logic in the band moved into the strip east of RLB and to the mouths of RLB's channels. Holding
  the strip to the gap density and taking the channel mouths to 60 um brought it to 9 to 22 (Area recovery,
  section Placement). Three other attempts were worse and were not kept.
- The first whole sign-off run of the 2.1 layouts (commit d0ad3af, not recorded) failed the clocks check on both
  levels: 197 ps (base) and 166 ps (narrowed) of slew at tt on one lockup latch's clock pin, against 150. The
  latch shared its leaf with SRAM clock pins hung there from up to 771 um away. The macros' clock pins join the
  tree after it is built, at the nearest leaf of ungated registers, and in 2.0 the SRAM read captures and the prior
  port's pin register gave every macro such a leaf beside it. Those registers had been put behind gates too. They
  went back to enable pins (+3,383 um2), the farthest leaf came to 161 um, and the clocks check passed. Counting
  clock gates as leaf sinks instead left one leaf 771 um away in the base revision, and hanging each macro on its
  own capture gate's leaf gave 717 um and -1.7 ns of setup after the repair round; neither was kept.
- ``make narrow`` on a new netlist passed the base revision's scan order to the narrowed placement, which then
  named flops that the netlist no longer had. The order had been exported to every sub-make and cleared by hand
  where it did harm; it is now a private variable of the base placement alone (commit b4e6bd4). From a new flow
  folder, ``make narrow`` and then the base placement built without error, and the base placement DEF and the
  narrowed final DEF were byte-identical to those of the recorded run.
- The RTL comparison could not run in the four-state simulator, because of an ordering fault of the locked bench
  at time 0 (``bench_initial_order`` in ``signoff/pending``). It runs in the sign-off command's simulator.

Not done
--------

- The narrowed routing-stage overflow is 19 tracks, against a goal of 0 and 6 in 2.0 (``narrowed_global_route``).
  RLB's channels held to 15% took it to 1, but the placed slack to -1.49 ns, beyond the 5% of the period allowed at
  placement (Area recovery, section Placement).
- Clock insertion rose by 0.31 ns at ss in the base revision with the added gates (``clock_insertion``).
- Survivor 97 (the ring request pulse) has no test; the bench is locked for this release.
- The unit equivalence runs against the 2.0 RTL (Area recovery, section Function unchanged) were scratch runs and
  are not a make target.
