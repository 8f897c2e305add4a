Floorplan for the narrowed outline
==================================

Runs of the flow at commit 510d99c (first round) and 63471fd (second round), in the narrowed outline (2288.5 x 1375.3 um), judged at global routing.
Each trial changed one or two floorplan settings in flow/settings.tcl, with the same synthesized netlist, and the
runs repeat exactly (trial c14 run twice gave the same 33 tracks). Overflow is in tracks over the adjusted capacity,
summed over the congested gcells of 6.9 um; WNS is at the slow corner with parasitics from global routing.

Cause
-----

At the first pass the channels beside DLB were 45.7 um each, with standard-cell rows in them, and about 350 nets had
to pass: AL0's and AL1's port-0 nets, DLB's own 121 and the 91 west pins. With rails and cell pins in the rows the
router found 22 or 23 horizontal tracks in a gcell, about 300 in both channels. Fourteen positions of DLB alone
(runs/narrowed_arrangements.rst) left at least 265 tracks. The margins were also spent: the south row stood 19 um
above the die edge and the north row 15 um below it, only to put their edges on the SRAM grid.

.. image:: images/narrowed_first_congestion.png

Overflow of the first narrowed floorplan (1423 tracks, red horizontal, blue vertical), drawn by
``scripts/congestion_map`` from the global router's report.

Three arrangements
------------------

All three take the margins for the band (rows one row height from the die edges, macro edges on the SRAM grid by
their own position) and take the rows out of the channels beside the west band macro, place the west pins at the
channels they feed and the ring pins over the gap between PP0 and AL2.

- column: AL0, DLB and AL1 in the west column as before, DLB with port 0 north. Channel demand about 360 nets in
  112.3 um, 412 tracks.
- outward: AL0 and AL1 face the die edges across channels of their own (24 um), so the channels beside DLB keep only
  DLB's nets and the pins. The band loses the two edge channels, and DLB's channels came to 32 um each.
- row: DLB in the north row with port 1 in a 16 um channel along the die edge, AL0 in the band facing south.
  AL0's and AL1's ports then share the lower channel.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Overflow, tracks (gcells)
     - WNS (ns)
     - Where
   * - column
     - all channels empty, pins spread on the east edge
     - 79 (55)
     - -0.224
     - north mouth of DLB's channels (x 600 to 760), west mouth below RLB, east edge beside RLB
   * - outward
     - as above
     - 1045 (481)
     - -1.089
     - both channels beside DLB
   * - row
     - as above
     - 1654 (713)
     - -0.330
     - channel between AL0 and AL1

.. image:: images/narrowed_column_congestion.png

The column arrangement at its first trial: what overflow is left sits at the mouths of the channels beside DLB and
RLB and in the east column. It was taken further:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from column
     - Overflow, tracks (gcells)
     - WNS (ns)
   * - c2
     - DLB one grid step lower, east pins grouped at RLB's channels
     - 113 (80)
     - -0.571
   * - c3, c4, c5
     - DLB R0, MX, R0 lower, east pins grouped
     - 123, 110, 173
     - -0.638, -0.409, -0.495
   * - c6
     - DLB one step lower
     - 71 (46)
     - -0.978
   * - c7, c8, c9
     - c6 with RLB one step higher, 20 um further from the east edge, both
     - 77, 80, 94
     - -1.704, -0.208, -0.358
   * - c10 to c13
     - c6 with no capacity held back in the empty channels (met1 and met3), routability-driven placement, RLB
       moved
     - 230 to 430
     - -0.2 to -1.1
   * - c14
     - c6, but only the channels beside DLB empty; others at 40% density
     - 33 (24)
     - -0.091
   * - c15, c16, c28, c31
     - c14 with the other channels at 30%, 55%, 35%, 25%
     - 42, 92, 21, 64
     - -0.082, -0.296, -0.309, -0.228
   * - c18, c22, c24
     - c14 with east pins split over RLB's channels, grouped, split with RLB one step lower
     - 56, 87, 38
     - -0.018, -0.361, +0.037
   * - c23
     - c14 with east pins grouped and RLB one step lower
     - 37 (27)
     - -0.102
   * - c29
     - c23 with the other channels at 30%
     - 16 (15)
     - -0.240
   * - c30, c32, c33
     - c29 at 20%, 25%, and with row gaps at 20%
     - 175, 129, 57
     - -0.007, +0.095, -0.818
   * - c34 to c37
     - west and east pins one track apart
     - 31 to 154
     - -0.03 to -0.38

Emptying every channel moved the overflow to the mouths of RLB's channels: AL3's read data and RLB's port-0 nets
all ran out to cells clustered where the channel opens (x 1675 to 1740). With cells allowed at 30 to 40% in the
channels other than DLB's, that cluster went away. Taking the held-back capacity off the empty channels made the
overflow worse, so it was not kept. Close to the best figure the result moves by tens of tracks for a one-step
change, so the choice rests on the least overflow, not on a trend.

Review and second round
-----------------------

The review of the new floorplan (doc/design_review.rst, FR-1 to FR-8) showed that pooling the two channels hid a
short one: beside DLB, one grid step below the middle, the south channel had 168 tracks for AL1, DLB's port 1 and
all 64 prior data pins. It also found that the rows in the column west of DLB were a piece of the grid cut off from
the straps. That column lost its rows (trial c38: 31 tracks, WNS +0.133 ns), which put the overflow at the east mouth of the
short south channel:

.. image:: images/narrowed_c38_congestion.png

A first whole sign-off run of the base revision on c38 then failed on electrical and clock checks that the layout's
figures did not show:

::

    FAIL  electrical   9 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 107 pins over; worst u_decompose.u_al1.u_macro/dout0[27] 116.8 fF
        (at most 27.56)
        fail slew/func/ss_100C_1v60: 3 pins over; worst u_decompose.u_al1.u_macro/din0[23] 2.261 ns (at most 1.5)
    FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 489.09 ps (at most 150), u_prefetch.pin_data[8]$_DFFE_PP_/CLK

All 108 capacitance misses are on the read data of AL0 (28), AL1 (29) and DLB (51). With no rows in the channels the
first buffer stood 150 to 540 um from the pins, as the review had warned (FR-4), and DLB's port-1 clock hung on a
leaf at the channel's mouth, 650 um away. So each empty channel keeps a strip of rows (5.44 um) along each macro
edge, where repair can put a buffer at every pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from c38
     - Overflow, tracks (gcells)
     - WNS (ns)
   * - p15, p12
     - prior data pairs (i, i + 32) at the north channel from bit 15 or 12 up
     - 34, 41
     - -0.033, -0.513
   * - e15, e20, e24, e26, e28, e30, e32
     - east pins one track apart, and that many prior pairs at the south channel
     - 47, 45, 56, 18, 13, 28, 23
     - -0.04 to +0.08
   * - f26, f28
     - AL0 and AL1 over DLB (west gaps 80 um)
     - 122, 70
     - -0.341, -0.015
   * - g20 to g32
     - e-trials with DLB in the middle of the band
     - 26 to 52
     - -1.19 to +0.12
   * - h28, h28b, h24
     - e28 with the empty channels reaching 5 or 15 um past DLB's east end
     - 26, 7, 11
     - -0.203, -0.160, -0.457
   * - m4, m6, m3p26, m3p30
     - h28b with 20 or 30 um, or 26 or 30 pairs
     - 37, 18, 37, 71
     - -1.0 to +0.13
   * - s1
     - h28b with a 5.44 um strip of rows along each macro edge in the empty channels
     - 0 (0); base revision 10 (9)
     - +0.244; base -0.084
   * - s2, s3, s4
     - s1 with a 2.72 um strip, 24 pairs, DLB in the middle
     - 18, 6, 12
     - +0.159, -0.345, -0.584

Result
------

s1 is the adopted floorplan. Three later changes for sign-off (runs/signoff_third.rst) moved its figures: the
strips hold cells to 50% in placement, the registers at the side ports keep their size, and a diode stands beside
each SRAM input pin on met4. The scan chains are stitched in the narrowed placement and taken by the base. At the
recorded run (commit 7e17087) global routing of the narrowed placement keeps 5 tracks of overflow in 5 gcells and
the routing stage's own global route 10 tracks; the detailed router ends with no violation in both revisions. The
narrowed revision therefore misses the goal of no global-routing overflow by those few gcells, which
``signoff/pending`` lists. Before those changes (sign-off run 2, commit 63471fd) the narrowed placement had none,
and sign-off found the prior pin registers' clocks and nets over their limits.
