Designed top level of the clk tree
==================================

Release 1.0 left the tree of ``clk`` to the tree builder from the port: 4.75 ns of mean insertion at ss, because the
step gates of the decomposition and the reconstruction stand together in the middle of the die and drive 1,312 and
731 registers across it (runs/clock_tree.rst). We tried to replace its top level by a designed one, a spine from the
root buffer to 32 taps placed by register density with the tree builder below the taps, aiming at a mean insertion
of about 3.5 ns at ss and at most 0.3 ns of spread before derate. Three structures were judged at the clock tree
stage of both revisions, and the third was taken through routing, repair and a sign-off timing run. None reached the
aim, the third failed sign-off's removal and hold checks, and release 1.1 keeps the tree builder's tree, without
clkbuf_4.

Measurement
-----------

At the clock tree stage the figures are nominal arrivals at the slow corner with placement parasitics, over the
8,232 clock pins of ``clk`` (registers, lockup latches, the gates' registers behind them). They read about 0.2 ns
above the extracted figures of the finished layout. ``make clocks`` now also gives the mean insertion per corner,
with the derates as timing sees them and without, and the spread of the pins' arrivals without the derates.

What the tree builder does with given nets
------------------------------------------

The tree builder builds a tree below each net that ``-clk_nets`` names and balances nothing across them. A clock
gate on a tap's net is a sink like a register, so the registers behind it come a gate delay and the gate's own tree
later than the free registers on the same tap. Nets behind gates that are not named get no tree at all. Run from the
port with our spine held, it balanced every branch (0.26 ns) but put its own buffers into the spine's nets and padded
every branch to the step gates (mean 5.40 ns). ``repair_clock_tree`` did not change the spread of a tree built from
given nets (3.41 to 6.68 ns before and after).

Structures
----------

.. list-table::
   :header-rows: 1

   * - Structure (base revision unless named)
     - Mean, ss (ns)
     - Earliest to latest, ss (ns)
     - Cause of the miss
   * - 1. Spine of five binary levels to 32 taps at the centres of equal parts of the root net's sinks; tree builder
       below every tap and every gate
     - 5.31
     - 3.34 to 6.70
     - gated branches unbalanced: free registers 3.75, gated 5.52, step-gated 6.64 ns on average
   * - 2. As 1 with the spine 1-2-4-4, gates moved to the centre of their registers and each gate moved up its feed
       path to the net whose arrival plus the gate's own tree came closest to the free registers' mean
     - 3.63 to 4.21 over four variants
     - spread 1.9 to 2.8
     - gates hung on spine nets load them with long wires: the free registers' mean moved from 2.85 to 3.35 ns
       after the moves, and the step gates' own trees took 2.4 to 3.2 ns
   * - 3. Spine 1-2-4-4 over the free registers alone (32 taps of about 71); each gate at the centre of its
       registers, sized to sdlclkp_4, with a spine of its own (one clkbuf_16, more levels from 160 registers); the
       two step gates on a feed buffer beside the spine's first one, the other gates on a second one there; delay
       cells at each tap and gate input bring every branch to the latest
     - 4.37 (narrowed 4.27)
     - 4.21 to 4.48 (narrowed 4.08 to 4.39)
     - the latest branch is a step gate's: root 0.77, feed 1.35, gate 2.13, its own spine and tree 2.3 ns

Structure 3 through routing
---------------------------

Structure 3 was taken through routing and the repair round on both revisions and measured by ``make clocks``
beside the release 1.0 layouts (commit 9c536aa):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base, structure 3
     - Narrowed 1.0
     - Narrowed, structure 3
   * - Mean insertion at ss, derated / nominal (ns)
     - 4.816 / 4.586
     - 4.362 / 4.155
     - 4.307 / 4.102
     - 4.304 / 4.099
   * - Spread at ss without derates (ns)
     - 0.413
     - 0.508
     - 0.454
     - 0.416
   * - Earliest to latest at ss, derated (ns)
     - 4.094 to 4.958
     - 3.682 to 4.603
     - 3.674 to 4.537
     - 3.655 to 4.476
   * - Mean at ff, nominal / spread (ns)
     - 1.753 / 0.146
     - 1.619 / 0.239
     - 1.584 / 0.180
     - 1.597 / 0.209
   * - Worst register clock pin slew at ss (ps)
     - 211
     - 193
     - 208
     - 196
   * - Delay cells in the tree
     - 0
     - 308
     - 0
     - 273
   * - Global routing overflow at the routing stage (tracks)
     - 30
     - 78
     - 11
     - 51

The balance held at the clock tree stage (0.27 ns) but not after routing (0.51 ns in the base revision): the delay
cells were chosen on placement parasitics, and the long feed wires to the gates extract differently. The sign-off
command's slack check on the base layout (``--only slack,electrical``) passed the electrical checks and setup (+0.048
ns at ss) but failed removal at every corner (65 to 209 of 2,492 reset pins, worst -0.085 ns at ss, from the core
reset synchronizer to the configuration tables' registers, which now sit a gate, a buffer and delay cells deeper than
the synchronizer) and hold at ff (33 endpoints, worst -0.059 ns, ``u_prefetch.band_fifo`` to
``u_temporal0.present_1``). The flow's hold repair does not treat removal, and the balance would have to be taken
on extracted wires; both were left for lack of time in this release.

Outcome
-------

Not adopted. Three structures missed the aim, and the one that came closest on mean insertion in the base revision
(0.45 ns below release 1.0) did not improve the narrowed revision, widened the base revision's spread and failed
sign-off's removal and hold checks. Release 1.1 keeps the tree builder's tree from the port, built without clkbuf_4
as asked; the insertion and spread stand in signoff/pending with their figures. The step gates stay single in the
netlist, so the narrowed revision's [frozen] check and the scan chains are those of release 1.0. The way forward is
structure 3 with its balance judged on extracted wires in the repair round, and removal repaired with hold.
