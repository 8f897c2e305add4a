Designed top level of the clk tree
==================================

Release 1.0 left the tree of ``clk`` to the tree builder from the port: 4.75 ns of mean insertion at ss, because the
step gates of the decomposition and the reconstruction stand together in the middle of the die and drive 1,312 and
731 registers across it (Clock tree insertion delay and skew, in the runs). We tried to replace its top level by a
designed one, a spine from the root buffer to about 32 taps placed by register density with the tree builder below
the taps, aiming at a mean insertion of about 3.5 ns at ss and at most 0.3 ns of spread before derate. Four
structures were judged at the clock tree stage, the first two on the base revision and the last two on both, and
the last two were taken through routing and repair and through sign-off timing checks. None reached the aim, and
none was better than the tree builder's tree in both revisions. Release 1.1 keeps the tree builder's tree, built
without clkbuf_4, which brought the mean insertion 0.3 ns down in both revisions and passed sign-off's timing,
electrical and clock checks.

The trial scripts of the four structures are not in the repository, since none was adopted: the figures below
come from runs of working-tree scripts beside the commits that the runs table names, and cannot be rebuilt from
committed files. The tree without clkbuf_4 is commit 49a8459.

Measurement
-----------

At the clock tree stage the figures are nominal arrivals at the slow corner with placement parasitics, over the
8,232 clock pins of ``clk`` (registers, lockup latches and the registers behind the gates). ``make clocks`` now
gives the mean insertion per corner, with the derates as timing sees them and without, and the spread of the pins'
arrivals without the derates, and it extracts each corner with the kit's rules, at their maximum for ss and their
minimum for ff, as the sign-off command pairs them. The platform's rule file, which it used before, read the base
revision's mean 0.13 ns lower. The figures of structure 3 after routing were taken with the platform's rules, the
others with the kit's.

What the tree builder does with given nets
------------------------------------------

The tree builder builds a tree below each net that ``-clk_nets`` names and balances nothing across them. A clock
gate on a tap's net is a sink like a register, so the registers behind it come a gate delay and the gate's own tree
later than the free registers on the same tap. Nets behind gates that are not named get no tree at all. Run from the
port with our spine held, it balanced every branch (0.26 ns) but put its own buffers into the spine's nets and padded
every branch to the step gates (mean 5.40 ns). ``repair_clock_tree`` did not change the spread of a tree built from
given nets (3.41 to 6.68 ns before and after). Every designed structure therefore needs its own balance.

Structures at the clock tree stage
----------------------------------

.. list-table::
   :header-rows: 1

   * - Structure (base revision)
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
   * - 4. As 3 with the parts cut at the widest gap within 30% of the middle, so that no tap reaches round a macro;
       gate taps of 40 registers; the unit gates (100 registers or more, or spread over 300 um) on a feed buffer of
       their own
     - 3.97
     - 3.82 to 4.12
     - the latest branches are the west taps beside DLB and the step gates, about 1,100 um of wire from the root

Through routing and repair
--------------------------

.. list-table::
   :header-rows: 1

   * - Layout (base / narrowed)
     - Mean at ss, nominal (ns)
     - Spread at ss, nominal (ns)
     - Mean at ss, derated (ns)
     - Delay cells
     - Overflow at the routing stage (tracks)
   * - Release 1.0, tree builder's tree
     - 4.712 / 4.207
     - 0.369 / 0.453
     - 4.948 / 4.418
     - 0 / 0
     - 30 / 11
   * - Tree builder's tree without clkbuf_4 (adopted)
     - 4.383 / 3.900
     - 0.383 / 0.501
     - 4.602 / 4.096
     - 0 / 0
     - 45 / 13
   * - Structure 3 (platform's extraction rules)
     - 4.155 / 4.099
     - 0.508 / 0.416
     - 4.362 / 4.304
     - 308 / 273
     - 78 / 51
   * - Structure 4
     - 3.856 / 3.946
     - 0.475 / 0.506
     - 4.048 / 4.143
     - 273 / 424
     - 66 / 27
   * - Structure 4 with a balance round on the extracted wires in the repair stage (base only)
     - 4.011
     - 0.401
     - 4.211
     - 273 and 233 more
     - 66
   * - Structure 4 with its second balance round on global-route parasitics and each step gate on a feed buffer
       halfway from the root
     - 4.274 / 4.477
     - 0.356 / 0.380
     - 4.487 / 4.701
     - 499 / 605
     - 73 / 112

The balance holds at the clock tree stage (0.26 to 0.30 ns) but not after routing: the delay cells are chosen on
estimated wires, and the long feed wires to the gates extract differently. A balance round on the extracted wires of
the repair stage narrowed the base revision's spread from 0.475 to 0.401 ns and moved its mean up 0.16 ns; each
later round chased its own aim, since a branch pushed past the latest moves the aim for all the others. Balancing on
global-route parasitics narrowed the spread further but raised the mean to 4.27 ns and congested the narrowed
revision's channels beside DLB (112 tracks of overflow).

Sign-off checks
---------------

- Structure 3, base revision, ``--only slack,electrical``: electrical passed and setup met (+0.048 ns at ss), but
  removal failed at every corner (65 to 209 of 2,492 reset pins, worst -0.085 ns at ss, from the core reset
  synchronizer to the configuration tables' registers, which sit a gate, a buffer and delay cells deeper than the
  synchronizer) and hold failed at ff (33 endpoints, worst -0.059 ns, ``u_prefetch.band_fifo`` to
  ``u_temporal0.present_1``).
- Structure 4 with both balance rounds, base revision, ``--only slack,electrical,clocks``: slack and electrical
  passed (setup +0.355 ns, hold +0.036 ns), but the port-register skew was 0.587 ns against 0.5 (55 of 286 port
  registers over; the configuration tables' registers at 4.255 ns against a mean of 3.667 ns).
- The tree builder's tree without clkbuf_4: ``--only slack,electrical`` on the base revision passed (setup +0.445
  ns, hold +0.130 ns), ``--only clocks`` passed on both revisions, and ``--only slack`` on the narrowed one passed
  (setup +0.387 ns, hold +0.123 ns).

Outcome
-------

Not adopted. Four structures missed the aim. The designed ones came 0.4 to 0.85 ns below release 1.0 in the base
revision but not in the narrowed one, where the tree builder without clkbuf_4 is as early, and every one widened the
spread of at least one revision and carried 270 to 600 delay cells that toggle every cycle. Release 1.1 keeps the
tree builder's tree from the port, built of clkbuf_8 and clkbuf_16 only, and lists the insertion and spread in
signoff/pending. The step gates stay single in the netlist, so the narrowed revision's ``[frozen]`` check and the
scan chains are those of release 1.0. The way forward is structure 4 with its balance judged on extracted wires of
both corners before routing closes, removal repaired with hold, and the step gates' registers split between copies
(CR-1), since their own trees set the latency of every designed structure.
