Placement and global routing of the base revision
=================================================

Commit f02aec1, ``make groute`` at 8 threads: placement in about 4 minutes, global routing in about a minute.
Global placement is timing-driven, with soft blockages in the row-macro gaps and a 40% density limit in the channels
beside DLB and RLB. No timing repair runs before global routing, so the slack is the RTL's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - Setup WNS, ss 1.60 V 100 C (ns)
     - +0.445
     - +0.250
   * - Setup TNS (ns)
     - 0
     - 0
   * - Overflow (tracks, gcells)
     -
     - 1026, 686

The worst register path at placement is the level-2 reduce in the decomposition (``u_decompose``, the centre tap
sum of ``g_level2_lane[0].u_reduce``), 11.55 ns against a required time of 11.99 ns, followed by the level-0 expand
of the reconstruction at 11.89 ns. The motion loop is not among the 20 worst endpoints. Ring ports have over 25 ns to
spare.

The overflow sits in two places: the channel south of DLB (x 400 to 800 um, y 400 to 500 um, 436 tracks) and the
east side of RLB next to the east pins (x over 2200 um, 296 tracks). Every overflowing edge still had free tracks on
another layer. Zero overflow is the condition for detailed routing, and the next run takes it on.
