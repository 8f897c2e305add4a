Placement seeds
===============

Setup WNS after global placement moved between -0.82 and +0.41 ns from one placement to another. These runs find
the path class that moves. They used the flow of trial c29 (commit 510d99c with the settings of that trial, runs/narrowed_floorplan.rst), with the placer's random
seed (``global_placement -random_seed``) set from 1 to 6 in a scratch copy; slack is at the slow corner with
placement parasitics.

Cause
-----

.. list-table::
   :header-rows: 1

   * - Seed
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - 1
     - +0.050
     - 0
     - level-0 expand: ``u_level0_expand.pair_sum[2]`` to ``vertical_next[18]``
   * - 2
     - +0.113
     - 0
     - ring table register into the motion loop of band 1 (level-0 expand +0.411)
   * - 3
     - +0.008
     - 0
     - level-1 expand of the reconstruction (level-0 expand +0.223)
   * - 4
     - -0.339
     - -1.147
     - level-0 expand: ``pair_triple[1]`` to ``vertical_next[18]``
   * - 5
     - -0.506
     - -0.506
     - level-0 expand: ``pair_sum[2]`` to ``vertical_next[18]``
   * - 6
     - -0.067
     - -0.067
     - level-0 expand: ``pair_triple[19]`` to ``vertical_next[37]``

Over the six seeds the level-0 expand of the reconstruction ranged from -0.506 to +0.411 ns; every other class
stayed within a few tenths (motion loop +0.113 to +0.837, SRAM paths +0.80 or more, ports +1.07 or more, the prior
stream never among the worst). Its paths are register to register inside one stage: ``vertical_next = pair_sum +
2 pair_triple``, a 19-bit ripple adder with 10.0 to 10.4 ns of logic at ss, about 0.76 ns a carry stage, which
leaves about 0.7 ns for wire. The stage reads RLB's port 0 on its south edge and port 1 on its north edge and feeds
the output at the east, so the placer pulls it onto RLB and splits it: in every seed about half of its registers
stood west of RLB and half in the 55 um column east of it. Where the carry chain crossed RLB (seed 4: 445 um and
365 um for two stages, 1.13 and 1.23 ns), the path failed; where it stayed on one side (seed 1), it passed.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - Stage kept together
     - Reweight at 15% overflow
     - East column at 30%
     - Net weight 5
     - RLB 25 um from the east edge
   * - 1
     - +0.050
     -
     -
     - +0.372
     - -0.342
     - +0.470
   * - 4
     - -0.339
     - -1.219
     - -0.157
     - +0.348
     - +0.412
     - +0.218
   * - 5
     - -0.506
     - -1.801
     - -0.535
     - +0.333
     - +0.111
     - +0.121
   * - 6
     - -0.067
     -
     -
     - +0.410
     - +0.347
     - +0.464

Keeping the stage's 244 cells together made its wires longer. Moving RLB to 25 um from the east edge leaves no
column east of it, and the stage then stands west of RLB in one piece in every seed (WNS +0.121 to +0.470, TNS 0).
In the narrowed revision, however, the same move raised global-routing overflow on the adopted floorplan from 14 to
177 tracks (flow at commit 63471fd, base scan order), and capping the east column at 30% pushed cells into the
narrower band and failed ``u_decompose`` paths (-0.44 to -1.01 ns). Neither was kept.

What holds
----------

The swing is a placement figure. After the clock tree and timing repair the same seeds gave +0.440, +0.385, +0.418
and +0.418 ns (seeds 1, 3, 4, 5), so closure of the routed design does not rest on the seed; the repair shortens
the split adders with sizing and buffers. The level-0 expand stays the class to watch, and faster adders in
synthesis would widen its margin in every expand and reduce stage, which the RTL freeze leaves for later.
