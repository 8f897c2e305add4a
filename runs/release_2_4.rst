Release 2.4
===========

Release 2.4 is a new layout of both revisions from a new synthesis of the RTL with one change in the prefetch, so
that a frame start hides the store latency of peak demand. ``make signoff RECORD=1`` at commit 5727c0b, 30 minutes
at ``THREADS=8`` from an empty build folder:

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    scan shift: all 17 chains passed                                  (both)
    reset crossing: 44 cases passed, 0 failed                         (both)
    IR rail VDD: worst 30.809 mV, 1.712% of 1.80 V (limit 3%) ...: pass   (base; narrowed 30.764 mV)
    FLOW ring_request_leg_slack_ns 2.010, ring_acknowledge_leg_slack_ns 2.529   (base; narrowed 2.273, 2.510)
    compare_pins: 0 differences over 240 pins in both

The open checks are the four ``tool:`` rows of every earlier release; the sign-off command (1.6d) ran them again on
these layouts and gave the same results.

The change
----------

In release 2.3 the fill and the drain both began a frame at word 0 of PP0. The fill took PP0's 512 writes through the
port that the drain also read, and when the drain reached PP1 in line-time 11 a write went first there, so the drain
waited for PP1's last words: with the store answering 256 cycles after each stop (``prior_restart_256``),
``pix_in_ready`` was low 93 cycles at frame line 11 of every reading frame, and output pixels left 1,890 cycles after
their input pixels instead of 1,797.

Now the fill and the drain begin at word 256 of PP0, so the first half holds 256 words, which the fill writes before
the first priors are due, and the fill runs into PP1 while the drain still reads PP0. When the drain reaches PP1 with
at most 128 of PP1's words still to write, a read goes first there too; otherwise, and from the third half on, a
write goes first as before (plan, section Frame store).

Drafts tried in scratch bench builds on the way, with ``prior_restart_256``, and all bench cases or 30 positions of
a 600-cycle pause in the late-store case where the table gives them (before stored word 100, 200, ... 2,600, and
before words 233, 745, 1,769 and 2,281):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``prior_restart_256``
     - Pause positions failing (of 30)
     - Pause before word 200
   * - 2.3 (commit 64ed717)
     - fails, 93 cycles at frame line 11
     - 5: before words 100, 745, 1,000, 1,769, 2,281, in two or more stretches
     - passes
   * - start at word 256 only
     - fails, 23 cycles at frame line 7: the drain waits in PP1 for the fill's last words
     - not run
     - not run
   * - start at 256, reads first in every half, until the drain has read every written word while the step waits,
       and again from the fill's first word of each new half
     - passes
     - not run; ``prior_late_pause`` and ``prior_late_half_end`` fail in 4 stretches (239 and 336 cycles): with
       reads first the fill got one word in 16 cycles after the pause
     - not run
   * - start at 256, reads first in both first halves
     - passes
     - 5: 100 and 200 in 41 and 10 stretches; 1,400, 1,900, 2,400 in two
     - fails, 10 stretches, 527 cycles
   * - as above, with a write first once the drain catches up in PP1, or anywhere in the first two halves
     - passes
     - 5: 100 and 200 in three stretches; 1,400, 1,900, 2,400 in two
     - fails, 3 stretches, 472 cycles
   * - start at 256, a write first on any catch-up, reads first again once the fill opens PP1
     - passes
     - 7: 100 and 200 in three stretches; 1,200, 2,200, 2,281, 2,300 in three; 1,900 in two
     - fails, 3 stretches, 472 cycles
   * - start at 256, reads first in PP1 while the words written ahead of the drain are at least those left to write
     - passes
     - 6: 100, 200, 233 in two or three stretches; 1,400, 1,900, 2,400 in two
     - fails, 2 stretches, 387 cycles
   * - final: reads first in PP1 only when the drain reaches it with at most 128 words left to write there
     - passes
     - 3: before words 1,400, 1,900 and 2,400, two stretches each
     - passes

The store latency hidden, from scratch runs of ``prior_restart_256`` with ``+latency`` on the final rule: at a frame
start up to 300 cycles (310 stalls 121 cycles at frame line 7, where the drain reaches PP1 with more than 128 words
to write); at peak demand up to 262 (264 stalls 2 cycles at frame line 57, 300 stalls 32 cycles at frame line 20).
Release 2.3 hid about 219 at a frame start. ``prior_late_early`` (before word 201) on the drafts: one stretch of 277
cycles in 2.3, three stretches of 474 cycles with the write first once the drain catches up in PP1, one stretch of 357
cycles on the final rule. (The message of commit 5727c0b counts 29 pause positions; there were 30.) A draft with
one more clause (a write first once the drain in PP1 had read every written word while the step waited) gave the
same results in every case and probe and left its line uncovered, and was dropped before the commit.

Bench and tests
---------------

``prior_restart_256`` is back in run 10 in place of ``prior_restart_200``, which stays in ``tests/cases``.
``prior_late_half_end`` (pause after 1,000 words, one stretch of 288 cycles) and the new ``prior_late_early`` (one
stretch of 357 cycles) join run 6. The new ``prior_late_mid`` (pause after 1,400 words) stalls in two stretches, 9
and 34 cycles, where the bench allows one, and stays out of the runs (``make bench-case``, pending list). The other
late-store cases: ``prior_late_start`` no stall (181 cycles in 2.3), ``prior_late_pause`` one stretch of 313 cycles
(88 in 2.3; the stall is the rest of the half that the drain caught up in, and the pause now falls earlier in a
half). These stretch figures, and ``prior_restart_256`` passing, were taken again with ``make bench-case`` at
commit d4d28bf, whose RTL and bench are those of 5727c0b; ``make bench-case CASE=prior_late_mid`` fails there. In the
recorded run the bench (12 runs, 16 of 16 items), coverage (98.7% of lines and branches) and mutants (30 of 30, 20 of
20) pass on both levels, as do gate-level simulation and equivalence.

Routing
-------

Detailed routing ends with no violation and DRC is clean on both layouts, but the routing stage's global route, after
the clock tree and before repair, overflowed more than in 2.3: base 519 tracks in 366 gcells (2.3: 81), narrowed 80
in 55 (2.3: 28); the narrowed placement check read 8. The base revision's congestion report (243 entries, 343 tracks
by its own count) has three places: 158 entries at the south mouth of the north row's gap between PP0 and AL2, where
the config unit's gain-table registers of band 0 and their clock gates were placed; 68 at the east end of AL1 and DLB
on the prior-data path, as in 2.3; 17 at RLB's west edge; the ring pins stand over the gap between PP0 and AL2.

Two placement changes were tried and not kept:

- Each gap between row macros held to its density for 60 um past its ends into the band, as the channels along the
  macros are (commit 515fd5f, ``make signoff RECORD=1``, stopped after the base level's electrical check failed):
  the routing stage's overflow fell to 9 tracks in the base revision and 53 in the narrowed one, and the base
  setup slack after routing rose from +0.631 to +0.687 ns, but the base revision's prior pin registers were placed
  east of DLB instead of at the west pins. Port ``prior_data[18]`` then reached its register through a chain of
  repair buffers whose hop of about 390 um along DLB's rowless south channel left a ``buf_2`` driving 343 fF (limit
  198.7 at ss) and a 2.8 ns slew at the next buffer (limit 1.5): electrical failed 8 of 19 items at ss and tt.
  Commit 25ed4b9 reverts it.
- Only the gap under the ring pins held so (scratch build, not committed): base 13 tracks at the routing stage and no
  electrical miss after the routing repair, narrowed 16 at the placement check and 28 at the routing stage, but the
  narrowed revision's routing repair stopped on a failed placement check (one overlap, after a buffer at an AL1
  output was moved 105 um from its row) and no GDS was written.

The recorded layouts are those of commit 5727c0b, whose flow files the revert restores. A rebuild of both layouts at
commit 2be4029 (``make gds`` and ``make narrow``, ``THREADS=8``) gave the recorded run's flow figures again: overflow
519, 8 and 80 tracks, setup at ss after routing +0.631 and +0.482 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 2.3
     - Base 2.4
     - Narrowed 2.3
     - Narrowed 2.4
   * - Setup slack func / shift, ss (ns)
     - +0.682 / +1.873
     - +0.641 / +1.655
     - +0.609 / +1.426
     - +0.680 / +1.835
   * - Hold slack, ff (ns)
     - +0.121
     - +0.142
     - +0.124
     - +0.124
   * - Clock insertion at the port registers, ss (ns)
     - 4.162
     - 4.224
     - 4.126
     - 4.395
   * - Port-register skew (ns)
     - 0.215
     - 0.229
     - 0.200
     - 0.266
   * - Routing-stage global route overflow (tracks)
     - 81
     - 519
     - 28
     - 80
   * - Cells synthesized; cell area with scan flops (um2)
     - 28,898; 400,943
     - 29,205; 401,586
     - same netlist
     - same netlist
   * - Cell area placed and routed (um2)
     - 482,057
     - 484,491
     - 478,989
     - 473,051
   * - Power at the workload (mW)
     - 84.6
     - 83.6
     - 83.0
     - 82.9
   * - IR drop VDD, own check (mV)
     - 35.0
     - 30.8
     - 30.0
     - 30.8
