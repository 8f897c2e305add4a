Area recovery
=============

The release 2.0 netlist (commit 39bd68e) has 434,054 um2 of standard cells with scan flops, which starts the base
revision at 41.32% utilization on the frozen outline, against the 40% at which that outline was sized (plan,
section Sizes and margins). The outline, the macro places and the pins are frozen for the chip, so release 2.1 takes
the area back out of the netlist without a change of function. At most 420,000 um2 puts the base revision at or
under 40.0%.

Where the area is
-----------------

All figures in this section come from ``scripts/area_report`` on the flow's own synthesized netlist of commit
39bd68e, which a scratch synthesis of the same commit reproduced byte for byte. Every flop is counted as the scan
twin that the floorplan puts in its place, and macros are left out. Registers, clock gates and macros carry their
unit in their instance names. A cell of the combinational logic is given to the units whose named instances its
output reaches through other such cells, in equal shares, so the unit rows of logic are an attribution, not a
hierarchical synthesis. The 1.x column is a synthesis of commit 9859ffa (release 1.3) with its own scripts.

By unit
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - 2.0 (um2)
     - 1.x (um2)
     - Change
   * - ``u_decompose``
     - 5,276
     - 94,679
     - 94,744
     - -66
   * - ``u_config``
     - 3,964
     - 75,740
     - 75,464
     - +276
   * - ``u_reconstruct``
     - 2,908
     - 48,946
     - 49,105
     - -159
   * - ``u_prefetch``
     - 3,240
     - 46,426
     - 43,755
     - +2,672
   * - ``u_stream_in``
     - 3,217
     - 41,314
     - 10,482
     - +30,833
   * - ``u_temporal0`` to ``u_temporal2``
     - 5,821
     - 60,452
     - 60,414
     - +38
   * - ``u_writeback``
     - 1,070
     - 18,890
     - 18,815
     - +74
   * - ``u_gain0`` to ``u_gain2``
     - 3,474
     - 33,431
     - 33,427
     - +4
   * - ``u_align``
     - 260
     - 6,327
     - 6,298
     - +29
   * - ``u_ring_node``, ``u_stream_out``, reset synchronizers, top
     - 521
     - 7,850
     - 7,826
     - +24
   * - Total
     - 29,752
     - 434,054
     - 400,330
     - +33,724

The cell counts leave out the eight macros (29,760 and 27,057 cells with them).

By cell class
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - 2.0 (um2)
     - Share
     - 1.x (um2)
   * - Scan flops with an enable pin (``sedfxtp_1``)
     - 3,657
     - 132,694
     - 30.6%
     - 131,859
   * - Other logic (AND-OR, OR-AND, NAND, NOR)
     - 16,384
     - 104,151
     - 24.0%
     - 94,183
   * - Scan flops with reset or set (``sdfrtp``, ``sdfstp``)
     - 2,629
     - 82,643
     - 19.0%
     - 78,577
   * - Scan flops, plain (``sdfxtp``)
     - 2,402
     - 63,132
     - 14.5%
     - 48,493
   * - Arithmetic (full adders, majority, XOR, XNOR)
     - 2,423
     - 38,140
     - 8.8%
     - 37,056
   * - Buffers and inverters
     - 1,954
     - 7,705
     - 1.8%
     - 7,008
   * - Clock gates (``sdlclkp_1``)
     - 293
     - 5,499
     - 1.3%
     - 3,097
   * - Multiplexers
     - 8
     - 83
     - 0.0%
     - 51
   * - Tie cells
     - 2
     - 8
     - 0.0%
     - 8

Where 2.0's 33,724 um2 sits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Almost all of it is the input unit (+30,833 um2), the rest the prefetch's segment counting and read-ahead
(+2,672 um2). In the input unit:

.. list-table::
   :header-rows: 1

   * - Part
     - Change (um2)
   * - Replay store, 127 x 4 plain scan flops
     - +13,348
   * - Replay store, 127 entry clock gates
     - +2,384
   * - Logic: two 127-to-1 readers of 4 bits (the port's comparison and the flush's replay), the write decode,
       the port's checks
     - +9,023
   * - Port counts with reset (stripe, line, column, period, index)
     - +3,323
   * - Other plain and enable flops, adders, buffers
     - +2,755

The port's own stripe, line and column counts (``port_stripes``, ``port_line``, ``port_column``, ``port_index``,
``port_height``, ``port_period``) are about 1,900 um2 of flops. They judge each pixel as the port accepts it, up to
four pixels ahead of the head of the input buffer, where the input unit's own counts (``stripe_index``,
``line_time``, ``column``) judge the step; one set cannot serve both without a look-ahead that costs as much, so
they stay.

Flops with an enable pin
~~~~~~~~~~~~~~~~~~~~~~~~

The largest single line is the 3,657 flops that synthesis maps to ``edfxtp_1``, whose scan twin ``sedfxtp_1``
(36.28 um2) is 10.0 um2 larger than a plain scan flop (26.28 um2). They carry no reset and hold their value under an
enable that is not the unit's step: SRAM read captures, phase registers of the filters inside the step, buffer and
FIFO entries. They fall into 118 enable groups (one enable net and one clock each):

.. list-table::
   :header-rows: 1

   * - Group (largest first)
     - Bits
     - Clock
   * - ``u_decompose`` level-1 and level-2 pair registers
     - 227
     - step clock
   * - ``u_reconstruct`` level-1 wait line and level-1 expand output
     - 176
     - step clock
   * - ``u_decompose`` level-2 hold and level-2 reduce lanes; level-1 reduce lanes
     - 132 each
     - step clock
   * - ``mce_expand`` stages in ``u_decompose`` and ``u_reconstruct`` (four instances)
     - 57 to 107 each
     - step clock
   * - ``u_writeback`` buffer entries (4 x 70) and output word
     - 70 each, 64
     - step clock, ``clk``
   * - ``u_prefetch`` pin register, staging word, band FIFO entries (12 x 17), unpack entries
     - 70, 32, 17 each
     - ``clk``
   * - SRAM read captures in ``mce_sram_ports`` (12 ports)
     - 28 or 32 each
     - ``clk``
   * - Unit read captures of ``u_decompose``, ``u_reconstruct`` and ``u_align`` (26 groups)
     - 28 or 32 each
     - ``clk``

A clock gate (``sdlclkp_1``, 18.77 um2) in place of a group's enable pins saves 10.0 um2 a bit less the gate. Over
the 116 groups of two bits or more that is about 34,400 um2.

Registers kept for the equivalence pairing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis script keeps constant and equal registers, so that the sign-off rtl check and the equivalence check
can pair every register of the RTL with one flop. A scratch synthesis of the same commit with the register policy
free listed 75 flops (2,261 um2 as scan flops) that it would remove and the flow keeps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - What they hold
   * - ``u_stream_in``
     - 14 constant, 1 equal
     - the two low bits of the height in the port, pin, stripe and buffer entries (H is a multiple of 4);
       ``replay_column[0]``, a copy of ``column[0]`` kept to take the store's read off the column counter
   * - ``u_prefetch``
     - 12 constant from any state, 2 constant, 6 equal
     - low bits of line and word counts that only ever step by 2 or 4; ``last_height[1:0]``; ``band_count[0]``,
       ``last_filter_on`` and bits of the last line numbers that equal other registers
   * - ``u_decompose``
     - 10 constant, 14 equal
     - top bits of the level-0 and level-1 expand sums (``pair_sum``, ``pair_triple``) that the input's range
       never sets, ``g2_band[15:14]``; SRAM return tags and slot flags that equal each other
   * - ``u_temporal2``
     - 10 constant
     - bits 15:14 of the level-2 coefficient delay, tied because the level-2 band is 14 bits wide
   * - ``u_reconstruct``
     - 3 equal
     - slot flags that equal each other
   * - ``u_config``
     - 3 constant
     - ``HEIGHT`` bits 1:0, and bit 0 of the ring access status, which both status codes share

The same scratch run kept 8,613 flops against the flow's 8,688. Twelve registers are dropped under either policy as
read by nothing that reaches an output, and 118 bits as unread or constant by the wiring alone.

Other places
~~~~~~~~~~~~

- Reset on datapath flops: 2,629 scan flops carry a reset, 1,776 of them the gain and noise tables and 90 the
  motion thresholds and shifts, whose reset values are read back on the ring. The rest are control: counters,
  flags and the delay line of the decomposition's step flags (140 bits). A reset costs 5.0 um2 a flop.
- Arithmetic: 923 ``fa_1`` and 468 ``fa_2`` (29,018 um2) in the filters, the motion loops and the prefetch's counts.
- The register tables already have one clock gate an entry (156 of the 293 gates; the replay store has 127 and the
  units' steps 10).

Fixes
-----

Each change follows one line of the record above, and was judged at synthesis (``scripts/area_report`` against the
2.0 netlist) and then at placement and global routing of both revisions.

Clock gates in place of enable pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every group of two bits or more that held under its own load condition now sits behind a clock gate
(``mce_clock_gate``, test enable on ``scan_en``) whose enable is exactly the old load condition, ANDed with the
step where the group sat on a unit's step clock. The registers keep their names, except where one array was written
from several gated blocks: such entries became registers of their own generate block (``g_return[k].word``,
``g_entry[k].word``, ``g_unpack[k].words``, ``g_band[b].g_entry[e].value``), so that no variable has drivers on
more than one clock.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups behind new gates
     - Gates
   * - ``mce_reduce``, ``mce_expand``
     - the two and four stages of each instance, enabled by the step and the stage's phase
     - 8 + 16
   * - ``u_decompose``
     - the 16 read returns (by port and tag), ``h0_even``, ``h0_pair``, the phase-2 pair and ``l1_hold`` group,
       ``h1_even``, ``l1_band``, ``g2_hold``/``g2_high``, ``g2_band``
     - 24
   * - ``u_reconstruct``
     - ``level1_wait`` (odd steps), ``level2_low``, ``level2_pair``, ``r1_sample`` (even steps), ``r1_low``, the
       five read returns
     - 10
   * - ``u_prefetch``
     - staging word, staging address, 12 band FIFO entries, 8 unpack entry pairs
     - 22
   * - ``u_writeback``
     - 4 buffer entries, the output word
     - 5
   * - ``u_align``
     - two read returns, ``level0_low``
     - 3
   * - ``u_stream_out``
     - 4 buffer entries, the output pixel
     - 5

The SRAM read captures (``mce_sram_ports``, 284 bits) and the prior port's pin register (70 bits) keep their
enable pins on the ungated clock. A first version gated them too (-3,383 um2), but each macro's clock pin joins the
clock tree at the nearest leaf of ungated registers, and those registers had given every macro such a leaf beside
it: without them DLB's port-1 clock and AL1's clock hung on leaves up to 771 um away, and the wire broke the 150 ps
clock-pin slew at a lockup latch on the same leaf (Release 2.1, section What failed on the way, in the runs). The
other 192 enable flops left are groups of one to nine bits (slot registers, ring access registers) where a gate
would cost more than it saves.

Constant bits and copies
~~~~~~~~~~~~~~~~~~~~~~~~

Of the 75 registers kept for the pairing, those that are plainly constant or a copy by construction left the RTL:

- ``u_prefetch``: bit 0 of ``reserve_pointer``, ``current_end``, ``ahead_end`` and ``unpack_write``, which step by
  two (declared without it, read with a 0 appended); ``last_filter_on``, loaded and reset exactly as
  ``running_filter_on``.
- ``u_decompose``: ``g1_read_slot``, latched from the same line-time at the same step as ``al0_write_slot``;
  ``g2_band[15:14]``, always 0 (the output keeps its 16 bits).

The rest stay. The low bits of the height copies are 0 only because the configuration unit rounds ``HEIGHT`` to a
multiple of 4, so each copy would need its width changed in four units for about 560 um2; the top bits of the
expand sums are constant only through the input's range; ``replay_column[0]`` is a copy kept on purpose to take the
replay store's read off the column counter; the remaining equal bits (return tags, slot flags) are equal through
the schedule, not by construction.

Not changed
~~~~~~~~~~~

- Port counts beside the input unit's own (about 1,900 um2): see above.
- Replay store (13,348 um2 of flops, 2,384 um2 of entry gates, two 127-to-1 readers): its two readers follow two
  independent columns, the port's comparison at the column being written and the flush's replay at the step's
  column, so a shift structure, which presents one column, cannot serve both. The 127 x 4 flops and their gates stay.
- Reset on datapath flops: none left to take off without changing what the ports show after a reset.
- Arithmetic: synthesis runs for speed only where the clock calls for it; no setting was changed.

Result at synthesis
~~~~~~~~~~~~~~~~~~~

From ``scripts/area_report`` on the netlist of commit e6a5490, the synthesis of the recorded run:

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.0 (um2)
     - 2.1 (um2)
     - Change
   * - ``u_decompose``
     - 94,679
     - 81,447
     - -13,232
   * - ``u_reconstruct``
     - 48,946
     - 41,378
     - -7,569
   * - ``u_prefetch``
     - 46,426
     - 39,563
     - -6,864
   * - ``u_writeback``
     - 18,890
     - 15,394
     - -3,496
   * - ``u_align``
     - 6,327
     - 5,585
     - -742
   * - ``u_stream_out``
     - 3,566
     - 2,942
     - -624
   * - ``u_config``, ``u_stream_in``, ``u_temporal*``, ``u_gain*``, ``u_ring_node``, reset synchronizers, top
     - 215,221
     - 215,102
     - -119
   * - Total
     - 434,054
     - 401,410
     - -32,644

.. list-table::
   :header-rows: 1

   * - Cell class
     - 2.0 (um2)
     - 2.1 (um2)
   * - Scan flops with an enable pin
     - 132,694 (3,657)
     - 19,812 (546)
   * - Scan flops, plain
     - 63,132 (2,402)
     - 144,766 (5,508)
   * - Scan flops with reset or set
     - 82,643 (2,629)
     - 82,504 (2,624)
   * - Clock gates
     - 5,499 (293)
     - 7,301 (389)
   * - Other logic
     - 104,151
     - 100,902
   * - Arithmetic
     - 38,140
     - 38,875
   * - Buffers, inverters, multiplexers, tie cells
     - 7,796
     - 7,251

Cells fall from 29,752 to 29,062 and flops from 8,688 to 8,678. The base revision starts at 38.21% (2.0: 41.32%)
and the narrowed one at 43.59% (2.0: 47.14%), both without the spares (6,807 um2, 0.65 and 0.74 points). The
unit rows of logic shift a little between units from one netlist to the next because shared cones are split in
equal shares.

Function unchanged
~~~~~~~~~~~~~~~~~~

``make compare-rtl`` runs all twelve bench runs on the RTL of commit 39bd68e and on the working tree's, with a
recorder bound into ``mce`` that writes every port at every edge of ``clk`` and ``ring_clk``, and compares the two
traces line by line. On the RTL of commit e6a5490 all twelve runs were identical (32,321 to 172,854 lines each,
44 s). The
comparison was seen to fail on an inverted ``STATUS`` bit (every run differs), on a change of ``prior_ready`` that
the bench itself passes, and on a missing case file, a crashed run, a time-out and cut traces. It shows equal
behaviour for the bench's stimulus, not for every input, and in two states: the four-state simulator stalls two of
the runs on either RTL through an ordering fault of the locked bench (``bench_initial_order`` in
``signoff/pending``), so the comparison runs in the simulator that the sign-off command uses. The bench passes 16 of
16 items with the same figures as 2.0.

Each changed unit was also compared with its 2.0 RTL by the equivalence checker, in scratch runs that are not part
of the repository (each unit's 2.1 RTL synthesized with the flow's register rules, ``scan_en`` and ``test_mode``
held at 0, the macros compared at their pins; the scan mode is not covered). At commit e6a5490:

.. list-table::
   :header-rows: 1

   * - Unit
     - Result
   * - ``mce_writeback``, ``mce_align``, ``mce_stream_out``
     - equivalent, register by register
   * - ``mce_prefetch``
     - equivalent at the ports and macro pins from reset, both sides from any power-up state (removed bits leave
       2.0 registers without a partner)
   * - ``mce_reconstruct`` (with ``mce_expand``)
     - equivalent at the ports and macro pins from reset in both directions, each side powering up in a state that
       serves
   * - ``mce_decompose`` (with ``mce_reduce``, ``mce_expand``)
     - every behaviour of 2.1 is one of 2.0's from reset; not the reverse, because ``g2_band[15:14]`` of 2.0 had
       no reset and shows its power-up value on ``band_coefficient[47:46]`` until its first write, where 2.1 ties
       those bits to 0
   * - SRAM wrappers
     - unchanged but for a comment

A wrong return tag in a scratch copy of the 2.1 decomposition was reported as not equivalent. The power-up value
of ``band_coefficient[47:46]`` is the only difference found. It was not traced through the units that read it, so
the claim at the ports rests on the comparison of the bench runs above, in which no port differed.

Placement
---------

The first placement of the 2.1 netlist overflowed the base revision's placement check by 2,397 tracks in 881
gcells (2.0: 17), all round RLB, with the setup slack at global route at -3.295 ns. The narrowed revision read 15
at its placement check and 158 at the routing stage (2.0: 3 and 6).

The congestion map and the cell positions showed the cause. The write-back buffer (280 flops), its output word and
``pending`` had moved from the band north-west of RLB, where 2.0 placed them, into the 60 um strip between RLB's
east end and the core's edge, where every east port's net passes. With the entries' enable pins gone, nothing tied
them to the write pointer's decode in the band, and the output word went to its pins. Holding that strip to the
gap density, as the gaps between row macros are, brought the base revision's placement check to 39 tracks and the
narrowed routing stage to 66.

The rest sat at the west mouths of RLB's north and south channels. Counted over the nets that cross the RLB's west
edge with all their eastern pins inside a channel, 2.1 had 84 (south) and 108 (north) against 2.0's 40 and 52: the
write-back buffer, the read returns and the level-0 expand of the reconstruction lay 30 to 45 um west of RLB, just
past the 30 um mouth that the channel's density limit reached, and their multiplexers straddled the edge. With the
mouths at 60 um:

.. list-table::
   :header-rows: 1

   * - Run
     - Base, placement check (tracks)
     - Narrowed, routing stage (tracks)
     - Narrowed, placed setup slack (ns)
   * - 2.0 layout (39bd68e, rebuilt)
     - 17
     - 6
     - -0.055
   * - 2.1 netlist, 2.0 placement settings
     - 2,397
     - 158
     - -0.044
   * - Strip beside RLB held to the gap density
     - 39
     - 66
     - -0.300
   * - Also mouths at 60 um
     - 9
     - 9
     - -0.212
   * - Tried and not kept: gated clock nets marked as clock during placement
     - 2,216
     - not run
     - +0.042
   * - Tried and not kept: the write-back entries back on enable pins (with the strip held)
     - not run
     - 188
     - -0.913
   * - Tried and not kept: gated clock pins off their nets during placement (with the strip held)
     - not run
     - 450
     - -4.824
   * - Tried and not kept: RLB's two channels held to 15% (the recorded settings otherwise)
     - not run
     - 1 (1 at the placement check)
     - -1.488
   * - Tried and not kept: RLB's two channels held to 20%
     - not run
     - 7 (2 at the placement check)
     - -1.525

With the SRAM read captures back on the ungated clock (Release 2.1, section What failed on the way), the recorded
run read 6 at the narrowed placement check and 19 at its routing stage, one track in each of 18 gcells along RLB's
west edge. Holding RLB's two channels, which carry every east port's net, to 15% or 20% cleared nearly all of it,
but the decomposition's and reconstruction's expand stages, pushed out of the channels' neighbourhood, then missed
by about 1.5 ns at placement, more than the 5% of the period allowed there, so the channels keep the common 30%.
The base revision's routing stage read 22 tracks in the recorded run (2.0: 30). Placed slack without repair stays within 5% of the
period (0.67 ns): -0.212 ns narrowed, +0.364 ns base. The scratch runs of the table were made from the committed
flow with one change each, in a separate checkout.
