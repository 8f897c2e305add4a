Clock tree insertion delay and skew
===================================

The tree of ``clk`` had 3.7 to 4.5 ns of insertion delay and 0.81 ns of skew at ss (1.4 to 1.7 ns and 0.32 ns at
ff), measured by ``make clocks`` on the final database of the base revision on the new floorplan (trial c29 of runs/narrowed_floorplan.rst, commit 510d99c). The aim was about 3 ns and 0.5 ns. These runs took the cts stage of that database in
a scratch copy and changed one thing at a time; the figures after route are from the same measurement.

Where the delay goes
--------------------

Wire costs almost nothing: at most 7 ps a level, and 77 ps for the port's input edge. The rest is cells: a clkbuf_16
takes 0.22 ns unloaded at ss and 0.29 ns at 60 fF, a clkbuf_4 0.26 to 0.43 ns, an sdlclkp_1 0.43 ns at 20 fF.

.. list-table::
   :header-rows: 1

   * - Part
     - Earliest register (a lockup latch)
     - Latest register (a noise table entry)
   * - Port, pin buffer, trunk up the south gap, root
     - 0.616 ns
     - 0.616 ns
   * - Buffer levels
     - 11 (clkbuf_16 x7, clkbuf_8 x2, clkbuf_4 x1)
     - 9 to the clock gate, then 2
   * - Clock gate
     - none
     - sdlclkp_1, 0.386 ns
   * - Total, nominal / derated
     - 3.922 / 3.726 ns
     - 4.323 / 4.539 ns

The tree has 13 to 16 cells from the port to a register, 1,291 buffers and 889 leaves of 9.8 registers on average.
The 165 clock gates form one level. The latency is set by the two step gates of the decomposition and the
reconstruction, which stand together beside their shared enable and drive 1,315 and 730 registers across the die;
below them the tree is 8 and 4 to 5 levels deep, and every other branch is padded to match (free paths carry 4.6
fanout-1 buffers on average). Of the 0.81 ns of skew, 0.41 ns is the 5% derate on both sides of a 4.5 ns path,
which the figure keeps; the real spread is 0.40 ns, of which 0.16 ns lies between the units' branches and the
rest within the free tree and the table registers behind the small gates.

Trials
------

.. list-table::
   :header-rows: 1

   * - Change at the cts stage
     - Levels
     - ss min to max (skew), ns
     - Typical slew, flops / all pins (ps)
     - Setup ss / hold ff (ns)
   * - as built
     - 13 to 16
     - 4.06 to 4.77 (0.71)
     - 136 / 182
     - 0.440 / 0.091
   * - max skew 0.12 ns
     - 13 to 15
     - 3.87 to 4.60 (0.73)
     - 116 / 155
     - 0.437 / 0.101
   * - root at the load centroid
     - 11 to 14
     - 4.33 to 5.05 (0.71)
     - 156 / 209
     - 0.496 / 0.101
   * - tree builder's own gate cloning
     - 10 to 12
     - 4.04 to 4.86 (0.81)
     - 157 / 210
     - 0.482 / 0.101
   * - no clkbuf_4
     - 9 to 12
     - 3.50 to 4.25 (0.75)
     - 139 / 186
     - 0.376 / 0.100
   * - no clkbuf_4, each gate copied for every 64 registers within 250 um
     - 9 to 12
     - 3.47 to 4.14 (0.66)
     - 121 / 161
     - 0.368 / 0.101

After routing, the last row gave 3.06 to 3.84 ns (0.78 ns) at ss and 1.21 to 1.51 ns at ff, against 3.73 to 4.54 ns
as built, for 156 gate copies (+0.9% cell area) and hold at ff 0.079 ns instead of 0.094. Without clkbuf_4 alone
the base revision gained 0.62 ns but the narrowed one lost 0.18 ns: the tree builder makes either a 9 to 12 level
tree or a 13 to 17 level one from small changes.

Outcome
-------

Not adopted. The gate copies bring the latest insertion to 3.8 ns, not 3 ns, and leave the skew at 0.78 ns; they
make each revision's gate cells follow its own placement; and they were not taken through the sign-off command
in the time there was. The skew target cannot be met with a 4 ns tree while the figure holds 10% of the latency
in derate: 0.5 ns at 3 ns needs a real spread of 0.2 ns, and no run went below 0.39 ns after routing. The way to
about 3 ns is a designed top level, a spine to about 30 taps with the tree builder below them, which is left open.
The insertion delay per corner that the chip must balance to is given in the integration notes, from the recorded
sign-off run.
