Release 2.2
===========

Release 2.2 is release 2.1 with ECO 2, a change in metal alone on the 2.1 layouts of both revisions, after which
every output pixel leaves 14 P + 5 cycles after its input pixel for every source (Interface of babahoyo-mce,
section Pixel streams). ``make signoff RECORD=1`` at commit 988e918, 43 minutes at ``THREADS=8`` from an
empty build folder, built 2.1 of both revisions to GDS, found each equal to its released digest, made ECO 2 on each,
ran the sign-off command on the four levels side by side and the own checks on the four layouts:

::

    SIGNOFF OPEN mce (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_narrow (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt,
    levels, faults, record
    SIGNOFF OPEN mce_eco2 (not signed off): 27 passed; open: macros, grid, ir, lvs; not applicable: levels, faults,
    record
    SIGNOFF OPEN mce_narrow_eco2 (not signed off): 27 passed; open: macros, grid, ir, lvs; not applicable: levels,
    faults, record
    layout_digest: equal                                                (2.1 rebuilt, both revisions)
    scan shift: all 17 chains passed                                    (all four layouts)
    reset: no control output unknown in 216 core and 58 ring cycles     (RTL and netlist, all four)
    IR rail VDD: worst 29.651 mV, 1.647% of 1.80 V (limit 3%) ...: pass (base 2.1 and 2.2)
    IR rail VDD: worst 31.023 mV, 1.724% of 1.80 V (limit 3%) ...: pass (narrowed 2.1 and 2.2)
    compare_pins: 0 differences over 240 pins in both (90 west, 90 east, 40 south, 18 north, 2 supply)
                                                                        (all four comparisons)

The open checks of every level are the four ``tool:`` rows that the sign-off command gave on the 2.1 layouts. The
layout picture is unchanged, since no cell moved.

The change
----------

The input unit judged the buffer's next head with the pixel entering it in the same cycle, so after a cycle in which
the port took nothing the buffer caught up and the pixel was stepped two cycles after acceptance (14 P + 4). The
patch in ``eco/one_latency`` leaves that pixel out, and every pixel is stepped three cycles after acceptance, as a
frame's first pixel always was. ``rtl/`` keeps the 2.1 RTL, and make applies the patch to a copy.

- Reference. The patched RTL, synthesized as the 2.1 netlist was, is the reference netlist. ``make
  eco2-equivalence`` proves it equal to the patched RTL (exit 0); the 2.1 netlist against the same RTL is not
  (exit 1). The sign-off command's ``equiv`` and ``rtl`` checks pass on both ECO levels.
- Released database. The digests in ``eco/released`` were written from the recorded run's databases of e6a5490,
  which were still at hand. In the recorded run the rebuilt 2.1 layouts of both revisions matched them in die,
  rows, every cell's master, place and orientation, and the GDS layers below li1 (``layout_digest: equal``). The
  check was seen to fail once on a layout with one cell moved by one site.
- Difference. 9,075 registers paired by output net (2 under another instance name), and 21,716 endpoints compared
  over 4,096 random patterns: 39 differ, all next states of ``u_stream_in`` registers (column, replay column, line
  time, stripe index and eight flags). Of the 1,451 gate inputs downstream of the 31 nets that only the old logic
  reads, one rewire carries all 39, proved by SAT over their endpoints:

  ::

      eco_difference: rewire _31770_/B (sky130_fd_sc_hd__nand3_1) from _02207_ to logic 1: 39 targets agree
      eco_difference: 1 rewires, 0 targets and 0 new-register pins left for the spares

- Spares. Logic 1 is taken from the tie-high output of the nearest spare cluster, ``spare_09_tie/HI`` (net
  ``spare_09_high``), 104.7 um from ``_31770_`` in the base revision and 122.2 um in the narrowed one. No spare gate
  or flop is used, and 39 of the 40 clusters are untouched (ECO 1 had used 19). The scan chains do not change.
- Routing. Two nets are routed again, 127.1 um of wire in the base revision and 150.3 um in the narrowed one, with
  0 router and 0 antenna violations. The database holds as many instances after as before (114,150 base, 100,601
  narrowed), and no cell is added, removed, moved or resized, which the ``[frozen]`` check of each ECO
  level confirms against the 2.1 final DEF.
- Timing through the changed pin ``_31770_/Y``, in the stage's own analysis with extracted parasitics: setup at ss
  +3.170 ns (base) and +2.479 ns (narrowed) in functional mode, +29.837 and +29.146 ns in shift mode; hold at ff
  +0.500 and +0.495 ns in both modes.

Bench of the patched RTL
------------------------

The bench of the patched RTL ran in the sign-off command's simulator on both ECO levels of the recorded run, 16 of 16
items passed on each, and in the four-state simulator (``make bench-four-state DESIGN=build/eco2/design.json``, 12
of 12 runs). In the latency run every output pixel is held to one figure, and the source changes kind from frame to
frame with no pause between frames (two stripes of H = 16 each):

.. list-table::
   :header-rows: 1

   * - Frame, source
     - P
     - Latency (cycles)
   * - 0, burst lines
     - 128
     - 1,797
   * - 1, a pause of 22 before each line
     - 150
     - 2,105
   * - 2, gaps inside each line
     - 143
     - 2,007
   * - 3, burst lines
     - 128
     - 1,797
   * - 4, a pause and gaps
     - 160
     - 2,245
   * - replay case, long gaps (two frames)
     - 602
     - 8,433

Every pixel of the five frames is at 14 P + 5 (``latency_spread_cycles`` 0, ``latency_beyond_cycles`` 5, the goals
of both ECO levels). With the 2.1 input unit in a scratch copy of the patched source, the same bench (commit
7a153f2, four-state simulator) fails the latency run at frame 1, P = 150, whose first output pixel leaves at 2,104
cycles (14 P + 4), and the stall run at frame 2; the other ten runs pass. The workload's three frames of three
stripes, burst lines, are at 1,797 cycles throughout.

The stall outcomes are checked in ``held_steps`` (16 frames, P = 128 or 150) and ``held_last_line`` (2 frames,
P = 150), each stall followed by a frame back on 14 P + 5:

::

    held step in frame 0: ... pix_in_ready low for k = 3 cycles ..., 1796 output words late        (burst, mid-frame)
    held step in frame 2: ... pix_in_ready low for k = 3 cycles ..., 1338 output words late        (P = 150, mid-frame)
    held step in frame 4: ... pix_in_ready low for k = 3 cycles ..., 1796 output words late        (burst, last line)
    held step in frame 5: ... flush step ... held k = 5 cycles, pause 0, 1627 output words late    (burst, flush)
    held step in frame 6: ... flush step ... held k = 5 cycles, pause 22, 91 output words late     (P = 150, flush)
    held step in frame 8: ... held k = 5 cycles in the pause after input word 34687, 2 output words late
    held step in frame 10: ... (frame 10, stripe 1, line 4, column 0) held k = 5 cycles, pause 22, 1536 output words late
    held step in frame 12: ... held k = 35 cycles, pause 22, 1627 output words late
    sink not ready in frame 14 for one cycle, ... with a write-back word offered: 0 output words late
    latency: frame 0, P 150: 3906 output words at 14 P + 5 = 2105 cycles ..., 97 later, 93 earlier (held_last_line)

The ring response time (byte 0 of a response at edge n + 9 after the request's byte 0) is checked on every access,
and the mutant that made the ring request a pulse (97, the one survivor of 2.1) now fails every run.

Figures
-------

The 2.1 columns are the rebuilt 2.1 levels of the same run, on the 2.1 RTL with the bench of this release; the
layouts are byte-identical to those of e6a5490.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 2.1
     - Base 2.2
     - Narrowed 2.1
     - Narrowed 2.2
   * - Setup slack, func, ss / tt / ff (ns)
     - +0.911 / +3.649 / +4.661
     - +0.911 / +3.649 / +4.661
     - +0.775 / +3.877 / +4.860
     - +0.775 / +3.877 / +4.860
   * - Setup slack, shift, ss / tt / ff (ns)
     - +1.958 / +7.848 / +10.094
     - +1.958 / +7.848 / +10.094
     - +1.941 / +7.871 / +10.104
     - +1.941 / +7.871 / +10.104
   * - Hold slack, func and shift, ss / tt / ff (ns)
     - +0.640 / +0.280 / +0.144
     - +0.640 / +0.280 / +0.144
     - +0.393 / +0.177 / +0.069
     - +0.393 / +0.177 / +0.069
   * - Through ``_31770_/Y``: setup func / shift at ss, hold at ff (ns)
     - n/a
     - +3.170 / +29.837, +0.500
     - n/a
     - +2.479 / +29.146, +0.495
   * - Port-register skew at ss (ns); clock-pin slew at tt (ps)
     - 0.381; 108.6
     - 0.381; 108.6
     - 0.267; 100.2
     - 0.267; 100.2
   * - Power, workload at tt; of it the clock network (mW)
     - 83.74; 12.78
     - 83.74; 12.78
     - 83.66; 13.04
     - 83.66; 13.04
   * - Static IR drop, own check, VDD / VSS (mV)
     - 29.65 (1.65%) / 7.16 (0.40%)
     - 29.65 (1.65%) / 7.16 (0.40%)
     - 31.02 (1.72%) / 7.15 (0.40%)
     - 31.02 (1.72%) / 7.15 (0.40%)
   * - Wire length (m)
     - 2.2702
     - 2.2703
     - 2.0749
     - 2.0750
   * - DRC markers; router violations; nets breaking an antenna rule
     - 0; 0; 0
     - 0; 0; 0
     - 0; 0; 0
     - 0; 0; 0
   * - ``[frozen]`` against the 2.1 final DEF: cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 2
     - n/a
     - 0, 0, 0, 0; 2
   * - Netlist that equivalence and the bench's gate-level runs judge against; its synthesized cells
     - 2.1 netlist; 29,062
     - reference netlist; 29,157
     - 2.1 netlist; 29,062
     - reference netlist; 29,157
   * - Coverage, lines / branches
     - 98.58% / 98.58%
     - 98.58% / 98.56%
     - the same RTL
     - the same RTL
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - the same RTL
     - the same RTL
   * - Latency (bench)
     - 14 P + 5 burst, 14 P + 4 any P above 128
     - 14 P + 5 for every source
     - as base
     - as base

In the record of release 2.1 (the 2.1 bench) coverage was 98.6% of lines and 98.4% of branches, and 19 of 20
control mutants were caught. The ECO levels judge the patched RTL, whose branch count differs by 8 (696 against
704). Slack outside the changed pin and power differ between 2.1 and 2.2 by less than 1 ps and 0.01 mW.

Other items of the release
--------------------------

- The frame-store model of the bench starts when the bench calls it, before the first case loads its prior script,
  in place of an initial block of its own whose order against the case loader at time 0 was free. Every bench run
  passes in both simulators (``make bench-four-state``: 12 of 12 on the 2.1 RTL and on the patched RTL), and
  ``bench_initial_order`` left the pending list (commit 92db6ee).
- The rows of the retired ECO 1 levels left ``runs/signoff.csv``; their figures stay in the records of releases 1.2
  and 1.3 (commit 0211c0b).
- Hand-off views of both ECO layouts were built from the recorded run's databases and read back (``make views``,
  ``make check-views``): passed on both, the timing models within 0.009 ns of the netlists at ss, 0.005 ns at tt and
  0.002 ns at ff. Against views of the 2.1 layouts of the same run, built the same way, the abstracts and pin lists
  are identical, and the timing tables differ by at most 1.3 ps at ss, 0.5 at tt and 0.4 at ff (base) and 0.5, 0.2
  and 0.1 ps (narrowed). The netlists differ in the one rewired pin and the net ``spare_09_high``.
- Interface of babahoyo-mce, sections Pixel streams and Register ring, and the integration notes, section Release
  2.2 at the ports, give the one latency, the stall outcomes, the ring's response time and what the chip sees
  change.
- After the recorded run the bench lost a per-frame copy of the flush pause that it can derive (commit
  7a153f2). The bench of the patched RTL was run again on it: 16 of 16 items in the sign-off command's simulator
  (``signoff run signoff/mce_eco2.toml --only bench``) and 12 of 12 runs in the four-state simulator.
- The choice of the stall outcome in the last input line stays open in ``signoff/pending``
  (``eco2_last_line_flush``): the interface and the bench follow the RTL, the plan and design review EC-2 do not.
- CI: ``.ci/run`` with an empty ``HOME`` on clean clones of commits 6d32064, 883e3ab and ce8eadb: 12 passed, 0 failed, in 11 minutes each,
  the bench of the patched RTL through the sign-off command (111 s) and the reference's equivalence (54 s)
  included.

What failed on the way
----------------------

- A design description given on make's command line made the ECO copy nest inside itself (``build/eco2/source``
  held a copy of the copy). The copy is now always made from the release's own description (commit 2e788d0).
- The first form of the stall check in the last input line of a paused frame (commit f1f9ad5) failed on the patched
  RTL. It expected the flush to be paced from the last pixel's step, as the stall table then said, so that the
  frame's last 14 output lines would leave 3 cycles late; the RTL starts the first flush line-time one period after
  the last line's first step, or after its last step if that is later, as it does for every flush line-time, and the
  pause of 22 cycles took up the stall. The output lines kept the frame's timing, and the 93 pixels accepted after
  the stall left at 14 P + 2. The stall table, design review EC-2 and the bench now state that outcome (commit
  988e918); the design is unchanged.
- Design review EC-1 expected every later pixel and the flush at 14 P + 6 after a one-cycle stall. The input buffer
  has no room for a held step, so the source waits instead, and only outputs made by later steps from inputs taken
  before the stall leave late.
- The hand-off views of both ECO layouts were first built by two make runs side by side in one build folder. They
  raced on the synthesis stamp and one stopped; built again one at a time, both passed.
- The write-back sink cannot hold a step for fewer than 3 cycles: held until the first held step shows at the port,
  it gave k = 3 at the least, and one cycle of write-back not ready at the peak demand held no step at all, since the
  write-back buffer took it up.

Not done
--------

- The sign-off command's grid, IR, LVS and macro-supply checks stay open on all four levels as ``tool:`` rows;
  ``make check-power-sources`` and ``make check-ir`` stand in.
- Design review EC-2's own case, a stall after the frame's last pixel has been accepted, is not run. Stalls of one or
  two cycles at the port were not produced (above).
- The spare gates and flops of the ECO stage were not used by this change. Their path (mapping onto clusters by
  remaining content and distance, a new flop on the nearest ungated leaf of ``clk`` and the synchronized core reset,
  stitched into the nearest chain) ran only on a trial patch in a scratch checkout, and was not signed off.
- The rewire search looks only at existing gate inputs downstream of the nets that the reference stops reading, and
  the differing endpoints are found by random simulation before the SAT proof, so a difference that the patterns
  miss is caught only by the equivalence check of the ECO netlist afterwards.
- The digest leaves out li1 and every layer above it, which an ECO may change.
- The narrowed revision's routing-stage overflow (19 tracks) and the clock insertion delay stay as in release 2.1
  (``narrowed_global_route``, ``clock_insertion``).
