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
  motion thresholds and shifts (90), whose reset values are read back on the ring. The rest are control: counters,
  flags and the delay line of the decomposition's step flags (140 bits). A reset costs 5.0 um2 a flop.
- Arithmetic: 923 ``fa_1`` and 468 ``fa_2`` (29,018 um2) in the filters, the motion loops and the prefetch's counts.
- The register tables already have one clock gate an entry (156 of the 293 gates; the replay store has 127 and the
  units' steps 10).
