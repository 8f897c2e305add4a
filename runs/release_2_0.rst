Release 2.0
===========

Release 2.0 runs the stripes of a frame back to back and replays the last input line's timing in the frame's flush
(plan, section Release 2.0). It is a new all-layer release of both revisions from a new synthesis, on the frozen
outline, macro places and pins of release 1.2. ``make signoff RECORD=1`` at commit 39bd68e, 12 minutes at
``THREADS=8``, built both revisions from a clean flow folder to GDS, ran the sign-off command on both levels side by
side (``-j 4`` each) and the own checks on both layouts:

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    check_floorplan: all passed but 1 listed in signoff/pending        (base: utilization 41.32% against 40%)
    check_floorplan: all passed                                         (narrowed)
    scan shift: all 17 chains passed                                    (both)
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)

.. image:: ../doc/images/mce_placed.png
   :alt: Placed base revision of release 2.0

The picture is the placed base revision of commit 39bd68e (``make readme-picture``). The open checks are the four
``tool:`` rows of each level, which the sign-off command gives as it did on the 1.3
layouts. The goal on the in-frame input figure is met (1000), so its pending rows were dropped, as were the rows of
SR-3 and SP-4, whose runs pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.3
     - Base 2.0
     - Narrowed 1.3
     - Narrowed 2.0
   * - Synthesized cells; area with scan flops (um2)
     - 27,049; 400,330
     - 29,752; 434,054
     - the same netlist
     - the same netlist
   * - Starting utilization, without / with the spare cells
     - 38.11% / about 38.7%
     - 41.32% / 41.97%
     - 43.47% / about 44.1%
     - 47.14% / 47.87%
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.408 / +3.608 / +4.636
     - +0.347 / +3.704 / +4.701
     - +0.366 / +3.530 / +4.595
     - +0.353 / +3.770 / +4.815
   * - Setup slack, shift, ss (ns)
     - +0.408
     - +1.387
     - +0.577
     - +1.367
   * - Hold slack, func, ss / tt / ff (ns)
     - +0.514 / +0.231 / +0.124
     - +0.575 / +0.264 / +0.141
     - +0.561 / +0.249 / +0.135
     - +0.601 / +0.251 / +0.126
   * - Clock-pin slew at tt (ps, limit 150)
     - 110.3
     - 105.6
     - 110.9
     - 110.5
   * - Port-register skew at ss (ns, limit 0.5)
     - 0.186
     - 0.244
     - 0.278
     - 0.170
   * - Mean clock arrival at the port registers, clk, ss / tt / ff (ns)
     - 4.309 / 2.386 / 1.591
     - 3.955 / 2.198 / 1.466
     - 4.223 / 2.338 / 1.560
     - 4.213 / 2.353 / 1.572
   * - Mean clock arrival, ring_clk, ss / tt / ff (ns)
     - 2.067 / 1.161 / 0.784
     - 2.119 / 1.192 / 0.807
     - 1.659 / 0.935 / 0.629
     - 1.753 / 0.989 / 0.667
   * - ``make clocks``, clk at ss: mean nominal / derated, spread nominal (ns)
     - 4.273 / 4.487, 0.417
     - 3.894 / 4.089, 0.557
     - 4.192 / 4.401, 0.513
     - 4.128 / 4.334, 0.523
   * - ``make clocks``, clk at ff: mean nominal, spread nominal (ns)
     - 1.558, 0.131
     - 1.416, 0.179
     - 1.530, 0.176
     - 1.511, 0.171
   * - Power, workload at tt; of it the clock network (mW)
     - 94.2; 14.10
     - 96.2; 14.99
     - 93.1; 13.39
     - 95.9; 15.02
   * - Static IR drop, own check, VDD / VSS (mV)
     - 30.1 (1.68%) / 5.6 (0.31%)
     - 33.0 (1.83%) / 8.1 (0.45%)
     - 29.0 (1.61%) / 5.9 (0.33%)
     - 27.5 (1.53%) / 7.7 (0.43%)
   * - Cell area, placed and routed (um2); wire length (m)
     - 467,058; 2.278
     - 503,842; 2.329
     - 462,010; 2.087
     - 501,265; 2.140
   * - Global-routing overflow, placement check / routing stage (tracks)
     - 13 / 43 (1.2)
     - not run / 30
     - 0 / 9
     - 3 / 6
   * - DRC markers, router violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Workload: input and output pixels per kilocycle within stripes / over a frame
     - 1000, 1000 / 695, not measured
     - 1000, 1000 / 1000, 1000
     - the same netlist
     - the same netlist
   * - Latency run: one figure for every pixel
     - burst lines only, single-stripe frames
     - four frames of two stripes back to back, burst and gapped lines: 14 P + 4 cycles, every pixel
     - the same netlist
     - the same netlist
   * - Coverage, lines / branches; mutants, all / control
     - 98.2% / 98.3%; 93.3% / 85%
     - 98.6% / 98.6%; 100% / 90%
     - the same RTL
     - the same RTL

The 1.3 figures are those of Releases 1.2 and 1.3 sign-off, at commit 9ed3688. The workload's frame figure of 1.3
came from ``signoff run --only bench,goals`` on 9859ffa.

Trial synthesis
---------------

The first synthesis of the 2.0 RTL gave 29,839 cells, 8,679 registers and 2,562,367 um2 with the macros, against
27,057, 7,978 and 2,532,724 for 1.x at the same tools; its slack before any repair, with wires by fan-out, fell from
-2.02 to -3.06 ns, through the column counter, whose fan-out had grown by the replay store's read multiplexer. A copy
of the column for the store and the output rows decoded from the line-time without an adder brought the worst
endpoints back to the 1.x paths (the motion loop and the level-0 expand). With the replay store at 4, 3 and 2 bits a
gap the area was 2,562,330, 2,558,213 and 2,554,135 um2, about 4,100 um2 a bit. At 4 bits the narrowed revision
starts at 47.14%, 47.9% with the spares, within its 48%, so the store keeps the plan's encoding. The placed design
with scan and clock gates was -0.56 ns from the period at ss (4.2%), on ripple adders of the decomposition that 1.x
has too, so no path was changed in the RTL for timing.

The base revision starts at 41.32%, over the 40% at which its outline was sized. The outline, the macro places and
the pins are frozen for the chip, so this stays open (``base_starting_utilization`` in signoff/pending), and the
floorplan check reports it as a listed miss.

What failed on the way
----------------------

- The floorplan still sized the die from the netlist's cell area: the first 2.0 floorplan came out 2326.68 x 1446.16
  um, and the floorplan check failed the frozen die area. The outline now stands in the settings.
- The 1.x bench on the first 2.0 RTL (the model's 2.0 cases with the 1.x bench) read ``PRIOR_SHORT`` in every frame
  with priors. A prior word accepted in a segment's last drain cycle was counted after the takeover, so each later
  segment expected one word too many and took the next mark for an early one. Fill decisions now wait in that cycle
  too, as they waited at a stripe's first step in 1.x.
- The 2.0 bench's latency run then failed in the first frame with priors: two cycles of delay at the first stripe
  boundary (``pix_in_ready`` low in stripe 1, line 4), and the workload read 999 pixels per kilocycle. At a boundary
  the drain stopped for the read latency of the next segment's first words while the filters kept taking
  coefficients, and the band FIFOs hold only two pairs. The prefetch now reads on into the next segment once the
  current one is whole and the next stripe has opened; a short segment still stops at its end, so that its rest
  goes without priors.
- ``STRIPES`` first clamped the whole 16-bit value written; the interface clamps bits 6:0 (0x0080 reads back 1), and
  the registers run caught it.
- The first 2.0 layout of the narrowed revision overflowed by 126 tracks at the routing stage (55 at the placement
  check), against 9 in 1.3: a knot of the register tables' lookups beside PP0, and the mouths of the channels above
  and below RLB, where AL2's and AL3's port-0 nets turn into a band that now starts at 47% (section Congestion).
- Two control mutants survived the new bench (94: the back-to-back opening of a stripe lost; 99: one replay-store
  entry's write enable inverted). The workload now checks one latency figure and ready high inside each frame, and
  a case with a different gap before every odd column catches the second (Mutant survivors, section Release 2.0).

Congestion of the narrowed revision
-----------------------------------

The routing stage's global route, after the clock tree and before repair, read 126 tracks in 98 gcells on the first
2.0 layout (``runs/images/release_2_0_narrowed_first.png``): 44 beside PP0 at x 1,300 to 1,400 um, where 845 cells
of ``mce_config`` and 3,678 unnamed cells around them stood (the register tables and their lookups), 73 at the
north-east corner beside RLB, and a few at RLB's west corners. Release 1.3's placement had its tables 70 um lower and
9 tracks there. Each change was judged at this global route:

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow (tracks)
   * - as in 1.3
     - 126
   * - routability-driven
     - 79
   * - padding of 2 sites beside every ``mce_config`` cell
     - 81
   * - both
     - 40, moved to the mouths of the channels above and below RLB
   * - padding and the channel limit 30 um past each end of a channel
     - 49
   * - routability-driven and the channel limit past the ends
     - 39
   * - all three
     - 5 (6 on the netlist of 39bd68e)
   * - all three, 3 sites of padding
     - 6

All three stay (plan, section Floorplan). What remains is six gcells of one track each, five among the tables'
lookups beside PP0 and one at the mouth of the gap between AL1 and PP1
(``runs/images/release_2_0_narrowed_final.png``); the placement check reads 3 and detailed routing ends clean. The
goal of 0 stays open with that figure. Base setup at ss fell from +0.474 to +0.326 ns in the flow's own figures with
routability-driven placement, and was +0.347 ns at sign-off.

Bench expectations that release 2.0 changed
-------------------------------------------

Every run and check of the 1.x bench stays. These expectations changed with the specification of 2.0 (commits
bb91aa3 and 391eded); the cases come from the reference model, the rest from the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.x expectation
     - 2.0 expectation
     - Interface section
   * - ``identity``, ``workload``, ``stalls``
     - the second stripe of a frame opens after the first one's flush; marks 1,344 and 672 words apart
     - ``STRIPES`` is written, stripes run back to back; workload marks at words 0, 1,296 and 2,640, stalls marks at
       0 and 624; output unchanged
     - Pixel streams; Frame store streams
   * - ``gains``
     - extremes injected by word number into the stored frame
     - the same words, which in the frame's order hold other coefficients, so frames 1 and 2 differ from 1.x in
       output and write-back; every check of the case still holds
     - Frame store streams
   * - ``latency``
     - a throttled source at period 160, each stripe sent after the previous one had left, each word against its
       slot
     - exact pauses from the case, four frames of two stripes back to back, burst and gapped lines, ready high
       inside a frame, one latency figure for every pixel; final ``STATUS`` 0x10 instead of 0x00
     - Pixel streams (Latency); Line gaps
   * - ``core_reset``
     - frame 5 of one stripe continues frame 4; cut ranges from the cut stripe
     - frame 5 of two stripes; cut ranges start a stripe earlier in output and at segment marks in the write-back
     - Pixel streams; Frame store streams
   * - ``ring_reset``
     - final ``STATUS`` 0x00
     - 0x30: the source's wait at the ring reset inside a line is a pause
     - Line gaps; Line pattern
   * - ``registers``
     - 0x0004 reads ``NO_REGISTER``
     - 0x0004 is ``STRIPES`` (reset 1, bits 6:0 clamped to 1 to 64); the no-register probe moves to 0x0005
     - Registers
   * - ``stripe_errors``
     - a misplaced start sets ``EARLY_STRIPE`` (0x03 read before frame 2); the final clear writes 0xF
     - it sets ``LINE_PATTERN`` too (0x23); the final clear writes 0x3F
     - Pixel streams; Line pattern; Registers
   * - ``prior_cases``
     - frames continue whenever the height and filter match; continuity F,T,T,T,T,T,F,T
     - a frame continues only a whole frame with the same ``HEIGHT`` and ``STRIPES``; continuity F,T,F,T,F,F,F,F, and
       the prior counts and discards follow
     - Frame store streams
   * - every run
     - ``STATUS`` bits 4 and 5 not read (bit 4 only in the 1.3 bench)
     - both judged at the port by the bench's monitor and, where a case scripts pauses, by the model too
     - Registers; Line gaps; Line pattern

After the record
----------------

- ``make views`` and ``make check-views`` built and read back every view of both layouts; the models' port timing
  matched the netlists within 0.010 ns at ss (Hand-off views, section Release 2.0).
- ``make sram-slew`` read at most 0.304 ns at any SRAM input (SRAM input slew, section Release 2.0).
- Release 1.2's layouts were built again from commit 9859ffa in a separate folder. The PINS section, the eight macro
  lines and the die of each 2.0 DEF equal those of the same revision of 1.2, line for line (``diff``), and
  ``scripts/compare_pins`` passes 1.2's base against 2.0's narrowed revision and 2.0's base against 1.2's narrowed
  one, with no difference over 240 pins.
- ``make spares`` on both layouts: 6,807 um2 of spares; every logic cell outside the strips beside DLB within
  147.9 um (base) and 143.2 um (narrowed) of a cluster in a straight line, 198.2 and 181.3 um Manhattan; the
  cells beside DLB up to 760 and 725 um.
- Scan chains are 16 core chains of 537 or 538 flops and one ring chain of 92; the two LINE_GAP flops of ECO 1 are
  ordinary scan flops of the netlist now.

Not done: a metal-only change on the 2.0 spares; the ECO scripts of release 1.3 stay in that release's commit.
