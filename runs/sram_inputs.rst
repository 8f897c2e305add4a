SRAM input slew
===============

The SRAM views tabulate input slew only up to 0.04 ns, so every SRAM setup and hold figure is extrapolated, and the
flow aims to hold every SRAM input to 0.5 ns at ss. On the layouts of the second recorded sign-off run (commit
9c536aa) two things stood out:

- ``make sram-slew`` gave chip select 0.689 and 0.750 ns and write enable 0.730 and 0.868 ns (base, narrowed).
- The sign-off electrical check read 0.983 ns on AL1's ``addr1[0]`` (base) and 1.090 ns on AL3's ``addr1[1]``
  (narrowed), both on the unused port 1 of a row macro, while ``make sram-slew`` gave 0.383 and 0.358 ns for the
  worst address.

Both passed sign-off, which holds the SRAM pins to the SDC's 1.5 ns, but neither was the figure we meant to have.

Cause
-----

Chip select and write enable are met3 pins at the short end of each macro. They were driven straight from gates in
the band, or from small inverters that timing repair put in, over 70 to 1500 um of wire (DLB ``csb1`` from an
``inv_8`` over 1502 um, PP1 ``web0`` from a ``clkinv_4`` with six loads over 733 um, PP0 ``web0`` from an ``inv_2``
with eleven loads). Nothing in the flow aimed them at 0.5 ns:

- The run-time views raised the 0.04 ns limit of address and mask pins to 0.5 ns. Data, chip select and write
  enable carry no limit of their own, and the timer holds such an input to the SDC's 1.5 ns, not to the view's
  default. The electrical report of the repair round on the routed wires was empty while DLB ``csb1`` stood at
  0.689 ns.
- The buffer that stands beside every SRAM input pin was put only on met4 pins, for the antenna rule, so the met3
  control pins had none.

The tied pins had a different cause. Placement gives every tied SRAM input a tie cell of its own at the nearest row.
Port 1 of AL0 to AL3 faces the die edge, and those macros are flush with two core edges, so ``addr1[0]``,
``addr1[1]``, ``clk1`` and ``csb1`` of each have no row within 400 um. The buffer step then put a ``buf_2`` between
the tie cell and 18 of these pins (``addr1[0]``, ``addr1[1]`` and ``clk1`` of the six row macros), and on AL0 to
AL3 that buffer drove 490 to 670 um of wire. The sign-off timer gives a buffer behind a tie cell the slew of one
that switches (0.733 ns at the buffer's output, 0.983 ns at AL1's ``addr1[0]``). The router's timer gives it none,
and ``make sram-slew``, which ran in the router, read only the wire (0.103 ns).

``make sram-slew`` also used the router's own extraction, which put the worst real address, DLB ``addr1[2]``, at
0.358 ns where sign-off read 0.422 ns, and it did not look at clock pins.

Fix
---

- The run-time views give data, chip select and write enable the same 0.5 ns limit (commit d8d26d5). Synthesis
  gives the same netlist, but placement repair now sees these nets, so placement and the scan chains differ from
  the recorded run (narrowed: 346 lockup latches for 336, 149.7 mm of scan wire for 146.5). The narrowed placement
  run again with the old views gave the recorded figures exactly, so the difference comes from the limit alone.
- Every SRAM input pin that logic drives gets a buffer beside it, met3 as well as met4 (349 buffers for 342), and a
  tied pin keeps its tie cell as its only driver (commit 17b76f1).
- ``make sram-slew`` reads the final DEF in OpenROAD, extracts it with the kit's rules at their maximum and the
  kit's via resistances, and reports the worst slew for each pin name over every SRAM input pin, tied pins and
  port 1 included (commit e17ee38). Its address figures are sign-off's to the picosecond on all four layouts.
  Timing each kind on the SPEF that sign-off itself extracted gave exactly the same worst pin and slew as ``make
  sram-slew`` for every kind, before and after.

We also tried placing the tie cells by script: one tie cell for each tied pin, named after the pin so that both
revisions have the same cells, in the free place nearest to the pin along the macro's outline, or at the nearest
corner with rows where the pin faces a core edge. On the base layout it shortened the 111 tie nets from 13.39 to
12.97 mm in total (worst tied pin 0.170 ns against 0.220 ns at ss) and left the same 16 nets over 300 um, because
the corner strips where those tie cells must stand are full of the west and east port cells. The 190 lines of
script were not worth 3% of the wire, so the tie cells stay where placement puts them. In the base layout 66 of the
tie nets are under 30 um. PP0's and PP1's die-edge pins reach their tie cells in the gaps over about 100 um, the
port-1 addresses on the core-edge side of AL0 to AL3 over 80 to 300 um, and ``addr1[0]``, ``addr1[1]``, ``clk1``
and ``csb1`` of AL0 to AL3 over 420 to 770 um. A short net at those pins would need rows between the macros and the
die edge: the row macros stand at the core's north and south edges, and AL0 to AL3 at its west and east edges as
well, so neither the die-edge side nor the outer short side has a row.

Results
-------

``make sram-slew``, worst slew at ss in ns. Before is this command's new form on the recorded layouts; the old form
gave address 0.383, data 0.248, mask 0.001, chip select 0.689 and write enable 0.730 ns (base), and 0.358, 0.139,
0.001, 0.750 and 0.868 ns (narrowed).

.. list-table::
   :header-rows: 1

   * - Pins
     - Base before
     - Base after
     - Narrowed before
     - Narrowed after
   * - ``addr0``
     - 0.288
     - 0.115
     - 0.353
     - 0.126
   * - ``addr1``
     - 0.983
     - 0.269
     - 1.090
     - 0.226
   * - ``din0``
     - 0.245
     - 0.168
     - 0.141
     - 0.161
   * - ``wmask0`` (all tied)
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - ``csb0``
     - 0.632
     - 0.114
     - 0.771
     - 0.110
   * - ``csb1``
     - 0.707
     - 0.165
     - 0.693
     - 0.164
   * - ``web0``
     - 0.737
     - 0.113
     - 0.897
     - 0.112
   * - ``clk0``
     - 0.200
     - 0.235
     - 0.219
     - 0.197
   * - ``clk1``
     - 0.783
     - 0.237
     - 0.782
     - 0.170
   * - Pins over 0.5 ns
     - 25
     - 0
     - 24
     - 0

Sign-off's electrical check (``--only slack,electrical``, func mode at ss) lists the SRAM pins that exceed their
own view limit, which only address and mask pins have. Mask pins are all tied and stay under 0.04 ns. The other
kinds pass the SDC's 1.5 ns unlisted.

.. list-table::
   :header-rows: 1

   * - Listed SRAM pins
     - Base before
     - Base after
     - Narrowed before
     - Narrowed after
   * - ``addr0``, worst
     - 0.288 (AL2 ``addr0[2]``)
     - 0.115 (AL0 ``addr0[0]``)
     - 0.353 (DLB ``addr0[4]``)
     - 0.126 (AL3 ``addr0[1]``)
   * - ``addr1``, worst
     - 0.983 (AL1 ``addr1[0]``)
     - 0.269 (DLB ``addr1[5]``)
     - 1.090 (AL3 ``addr1[1]``)
     - 0.226 (DLB ``addr1[2]``)
   * - Pins listed, port 0 and port 1
     - 70, 33
     - 70, 26
     - 70, 31
     - 70, 27

Its slew item at ss in func mode (``slew/func/ss_100C_1v60``) read::

    base before:      0 pins over; worst u_decompose.u_al1.u_macro/addr1[0] 0.983 ns (at most 1.5)
    base after:       0 pins over; worst u_decompose.u_dlb.u_macro/addr1[5] 0.2692 ns (at most 1.5)
    narrowed before:  0 pins over; worst u_align.u_al3.u_macro/addr1[1] 1.09 ns (at most 1.5)
    narrowed after:   0 pins over; worst u_decompose.u_dlb.u_macro/addr1[2] 0.2256 ns (at most 1.5)

The worst slew of the whole design at ss is now a DLB port-1 address on DLB's west edge, whose buffer stands about
90 um away past DLB's corner, since the column west of DLB has no rows. Timing, clocks and area of the new layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Narrowed before
     - Narrowed after
   * - Setup slack, func, ss (ns, sign-off)
     - +0.628
     - +0.531
     - +0.531
     - +0.587
   * - Setup slack, shift, ss (ns, sign-off)
     - +1.737
     - +1.554
     - +1.810
     - +1.190
   * - Hold slack, worst corner (ff, ns, sign-off)
     - +0.127
     - +0.119
     - +0.131
     - +0.151
   * - Global-routing overflow, placement check / routing stage (tracks)
     - not checked / 30
     - not checked / 28
     - 5 / 11
     - 2 / 6
   * - Port-register skew, clk, ss (ns, sign-off, limit 0.5)
     - 0.187
     - 0.178
     - 0.347
     - 0.323
   * - Clock-pin slew at tt (ps, sign-off, limit 150)
     - 112.7
     - 112.0
     - 109.2
     - 106.4
   * - Mean clock arrival, clk, ss / tt / ff (ns, sign-off)
     - 4.746 / 2.608 / 1.727
     - 4.412 / 2.438 / 1.625
     - 4.253 / 2.354 / 1.570
     - 3.917 / 2.175 / 1.450
   * - DRC markers (sign-off)
     - 0
     - not run
     - 0
     - 0
   * - Cell area after routing (um2), cells placed
     - 457,414, 33,192
     - 457,284, 33,417
     - 455,031, 32,679
     - 450,797, 33,062

Not checked
-----------

On both new layouts sign-off ran its slack, electrical, clocks and antenna checks (``--only slack,electrical``,
``--only clocks``, ``--only antenna``), and on the narrowed one its DRC and ``[frozen]`` checks. All passed. The
before figures of the clocks and DRC rows are those of the second recorded run on the same layouts. ``make
ci-flow``, ``make scan-shift`` and ``make reset-x-netlist`` passed in both revisions on the new placements. The mean
clock arrival came 0.10 to 0.34 ns earlier with the new placement, so the latency table of the integration notes no
longer matches these layouts. Sign-off's routing check, equivalence, DRC of the base revision, IR drop and the
hand-off views were not run on them. The SRAM-side timing rests on the SRAMs' typical-only views with a 10% derate
and is an estimate.

Release 2.0
-----------

``make sram-slew`` on the recorded 2.0 layouts (commit 39bd68e), worst pin of each kind at ss, base / narrowed:
address 0.119 and 0.277 / 0.230 and 0.252 ns (port 0 and port 1), clock 0.224 and 0.161 / 0.207 and 0.195 ns, chip
select 0.118 and 0.142 / 0.112 and 0.136 ns, write enable 0.113 / 0.112 ns, data 0.165 / 0.304 ns and mask 0.002 /
0.003 ns. Every one is within the 0.5 ns that the flow aims at, and the sign-off command's electrical check passed
19 of 19 items on both levels.
