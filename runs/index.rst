Runs
====

One row for each run that decided something. Slack is setup at ss, 1.60 V, 100 C with estimated parasitics and
ideal clocks unless the row says otherwise. Overflow is in tracks over the adjusted capacity of the global router.
Area is the standard-cell area with scan flops, without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - First netlist
     - Trial synthesis and floorplan
     - working tree before 454b6b5
     - global route, both revisions
     - +0.297 base, -1.515 narrowed
     - 0 base, -5.15 narrowed
     - not run
     - 2623 base, 5676 narrowed
     - not run
     - 387,688
   * - Trial synthesis
     - Trial synthesis and floorplan
     - f02aec1
     - synthesis, floorplan
     - (synthesis)
     - (synthesis)
     - not run
     - not run
     - not run
     - 393,706
   * - Base placement
     - Placement and global routing of the base revision
     - f02aec1
     - global route
     - +0.445 placed, +0.250 routed
     - 0
     - not run
     - 1026 (686 gcells)
     - not run
     - 393,706
   * - Narrowed global route
     - Global routing of the narrowed revision
     - f02aec1
     - global route
     - +0.138
     - 0
     - not run
     - 6285 (2266 gcells)
     - not run
     - 393,706
   * - First bench through sign-off
     - First bench run
     - f0ddc59
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Prefetch fix
     - Prefetch throughput and timing
     - 0c75829
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Routed base revision
     - Routing closure of the base revision
     - 199aeb2
     - final, GDS
     - +0.402 slow, +4.688 fast (extracted)
     - 0
     - +0.358 slow, +0.112 fast
     - 17 at global route
     - 0 router faults
     - 446,062
   * - Narrowed, adopted settings
     - Routing closure of the base revision
     - 199aeb2
     - global route
     - -0.155
     - not read
     - not run
     - 1510 (797 gcells)
     - not run
     - same netlist
   * - First whole sign-off
     - First whole sign-off run
     - 199aeb2
     - sign-off
     - +0.582 func ss
     - 0
     - +0.121 ff
     - n/a
     - 2 (npc.2)
     - 446,062
   * - Second whole sign-off, recorded
     - Second whole sign-off run
     - 82a5290
     - sign-off
     - +0.841 func ss, +1.118 shift ss
     - 0
     - +0.086 ff
     - 32 after the tree, router clean
     - 0
     - 456,341
   * - Scan chains
     - Scan chains
     - 728cc30
     - placement, scan checks
     - +0.094 placed
     - 0
     - not run
     - not run
     - not run
     - 400,330
   * - Narrowed arrangement trials
     - Macro arrangements for the narrowed revision
     - scratch copy of 82a5290
     - global route
     - -1.701 best overflow, +0.211 best slack
     - not read
     - not run
     - 265 best, 839 with slack met
     - not run
     - 400,330
   * - Stitching fix
     - Scan stitching against the placer's repeaters
     - 57c3e19
     - placement, 24 seed draws
     - +0.094 at the committed seed, -0.82 to +0.41 over seeds
     - 0 at the committed seed
     - not run
     - not run
     - not run
     - 400,330
   * - Narrowed floorplan, first round
     - Floorplan for the narrowed outline
     - 510d99c
     - global route, 37 trials
     - -0.224 (column) to -1.70
     - not read
     - not run
     - 79 (column), 1045 (outward), 1654 (row); 16 best (c29)
     - not run
     - 400,330
   * - Placement seeds
     - Placement seeds
     - trial c29 of 510d99c
     - placement, 6 seeds, then cts and route for 4
     - -0.506 to +0.113 placed; +0.385 to +0.440 routed
     - -1.147 worst placed
     - not run
     - not read
     - 0 (routed seeds)
     - 400,330
   * - Clock tree trials
     - Clock tree insertion delay and skew
     - trial c29 of 510d99c
     - cts, 15 trials; route and final for 4
     - +0.345 to +0.577 routed
     - 0
     - +0.044 to +0.103 at ff
     - not read
     - 0
     - 400,330
   * - Sign-off on the new floorplan, runs 1 to 3
     - Sign-off on the new floorplan
     - trial c38, 63471fd, 8bfa429
     - whole sign-off, both revisions from run 2
     - met in every mode and corner (slack check passed)
     - 0
     - met
     - narrowed 0 at placement (run 2)
     - 0; 1 npc.2 in the narrowed revision (run 3)
     - 400,330
   * - Narrowed floorplan, second round
     - Floorplan for the narrowed outline
     - 63471fd
     - global route, 29 trials
     - +0.244 (s1)
     - not read
     - not run
     - 0 narrowed, 10 base (s1)
     - not run
     - 400,330
   * - Sign-off on the new floorplan, runs 4 to 6
     - Sign-off on the new floorplan
     - e0b71e3, 7e17087, 5c1791e
     - whole sign-off, both revisions
     - met (slack check passed)
     - 0
     - met
     - narrowed 3 to 5 at placement
     - run 5: 1 and 2 npc.2; runs 4 and 6 stopped before DRC ended
     - 400,330
   * - First recorded sign-off
     - Sign-off on the new floorplan
     - 7fc3a39
     - whole sign-off, both revisions
     - +0.628 base, +0.529 narrowed (signed off, ss)
     - 0
     - +0.127 base, +0.091 narrowed (worst corner)
     - narrowed 5 at placement, 11 at routing; base 30 at routing
     - 0 base, 18 narrowed
     - 400,330 (457,446 and 454,933 routed)
   * - Tool rows again, signoff 1.6d
     - Sign-off on the new floorplan
     - a2abdf2 (layouts of 7fc3a39)
     - grid, IR, LVS and macros checks, both revisions
     - not judged
     - not judged
     - not judged
     - as above
     - not run
     - as above
   * - Narrowed rerouting, cell contacts
     - Sign-off on the new floorplan
     - f21c0ff
     - routing; sign-off DRC, routing, antennas, slack, clocks and electrical checks, narrowed revision
     - +0.531 (signed off, ss)
     - 0
     - +0.083 (worst corner); port-register skew 0.501 ns, over 0.5
     - 11 at routing
     - 0 (ct.1_b gone)
     - as above
   * - Narrowed repair round, late clock buffers
     - Sign-off on the new floorplan
     - 9c536aa
     - repair round and sign-off timing checks, narrowed revision
     - +0.531 (signed off, ss)
     - 0
     - +0.131 (worst corner); port-register skew 0.347 ns
     - as above
     - not run
     - as above
   * - Second recorded sign-off
     - Sign-off on the new floorplan
     - 9c536aa
     - whole sign-off, both revisions
     - +0.628 base, +0.531 narrowed (signed off, ss)
     - 0
     - +0.127 base, +0.131 narrowed (worst corner)
     - narrowed 5 at placement, 11 at routing; base 30 at routing
     - 0 base, 0 narrowed
     - 400,330 (457,414 and 455,031 routed)
   * - Mutant survivors
     - Mutant survivors
     - 068b221
     - mutants, bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - SRAM input slew
     - SRAM input slew
     - 8b63af1
     - final, both revisions; sign-off slack, electrical, clocks and antenna checks, both; DRC and frozen, narrowed
     - +0.531 base, +0.587 narrowed (signed off, ss)
     - 0
     - +0.119 base, +0.151 narrowed (worst corner); SRAM input slew at most 0.269 ns at ss
     - narrowed 2 at placement, 6 at routing; base 28 at routing
     - 0 narrowed; base not run
     - 400,330 (457,284 and 450,797 routed)
   * - Clock top level, structures 1 to 4 at the clock tree stage
     - Designed top level of the clk tree
     - working tree after 26bf218
     - clock tree, both revisions (placement parasitics)
     - n/a; clk 3.97 to 5.31 ns mean at ss, spread 0.26 to 3.36 ns
     - n/a
     - n/a
     - n/a
     - not run
     - 400,330
   * - Clock top level, structure 3 routed
     - Designed top level of the clk tree
     - working tree after 26bf218
     - repair round, both revisions; sign-off slack and electrical checks, base
     - +0.048 (signed off, ss)
     - 0
     - removal -0.085 at ss, hold -0.059 at ff (failed)
     - 78 base, 51 narrowed at routing
     - not run
     - 400,330
   * - Clock tree without clkbuf_4
     - Designed top level of the clk tree
     - 49a8459
     - repair round, both revisions; sign-off slack, electrical and clocks checks
     - +0.445 base, +0.387 narrowed (signed off, ss)
     - 0
     - +0.130 base, +0.123 narrowed (worst corner)
     - 45 base, 13 narrowed at routing
     - not run
     - 400,330
   * - Clock top level, structure 4 routed
     - Designed top level of the clk tree
     - working tree after 49a8459
     - repair round, both revisions; sign-off slack, electrical and clocks checks, base
     - +0.355 (signed off, ss)
     - 0
     - +0.036 (worst corner); port-register skew 0.587 ns, over 0.5 (failed)
     - 73 base, 112 narrowed at routing
     - not run
     - 400,330
   * - Release 1.1 recorded sign-off
     - Release 1.1 sign-off
     - 75741bf
     - whole sign-off, both revisions
     - +0.621 base, +0.383 narrowed (signed off, ss)
     - 0
     - +0.123 base, +0.147 narrowed (worst corner)
     - narrowed 2 at placement, 3 at routing; base 32 at routing
     - 0 base, 0 narrowed
     - 400,330 (457,422 and 452,207 routed)
   * - Release 1.0 rebuilt from its commit
     - Release 1.1 sign-off, section Release 1.0 rebuilt
     - c569ee9
     - GDS, both revisions; sign-off power and clocks checks
     - n/a
     - n/a
     - n/a
     - not read
     - not run
     - 400,330
   * - Spare cells, both revisions
     - Spare cells
     - 88c78df
     - GDS, both revisions; flow figures; sign-off runs of both revisions (not recorded)
     - +0.500 base, +0.274 narrowed (flow, ss); +0.594 and +0.366 (signed off, ss)
     - 0
     - +0.137 base, +0.147 narrowed (flow, ff)
     - narrowed 0 at placement, 9 at routing; base 13 at placement, 43 at routing
     - 0 base, 0 narrowed
     - 400,330 and 6,206 of spares (467,058 and 462,010 routed)
   * - ECO 1 trials on the 1.2 layouts
     - ECO 1, section Trial mapping
     - working tree from 88c78df to 9bc979e
     - ECO stage, both revisions; sign-off logic, electrical and slack checks
     - -0.627 narrowed with spread gates, then +0.183 (flow, ss); -5.1 and -1.9 with far repeaters
     - 0
     - +0.137 base, +0.149 narrowed (flow, ff)
     - n/a
     - 0 router violations; one antenna diode in the first base trial (failed ``[frozen]``)
     - 0 cells added
   * - Releases 1.2 and 1.3 recorded sign-off
     - Releases 1.2 and 1.3 sign-off
     - 9ed3688
     - whole sign-off, four levels
     - +0.594 base, +0.366 narrowed; ECO +0.408 and +0.366 (signed off, ss)
     - 0
     - +0.124 base, +0.134 narrowed; ECO +0.124 and +0.135 (worst corner)
     - narrowed 0 at placement, 9 at routing; base 13 and 43
     - 0 on all four
     - 400,330 synthesized (467,058 and 462,010 routed)
   * - ECO 1 bench after the record, hand mutants, chain trace
     - ECO 1, section Results; Releases 1.2 and 1.3 sign-off, section Bench of ECO 1 after the record
     - a38a0c4 and c592420
     - sign-off bench, coverage, mutants and gate-level checks of both ECO levels; own scan checks of all four
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - Release 2.0 trial synthesis and first layouts
     - Release 2.0, sections Trial synthesis and What failed on the way
     - working tree from 907a952 to 39bd68e
     - synthesis; GDS of both revisions; sign-off runs of both (not recorded)
     - -3.06 (synthesis, fan-out wires); -0.56 base placed; +0.474 base, +0.615 narrowed (flow, ss, first layout)
     - 0 after routing
     - +0.150 base, +0.152 narrowed (flow, ff)
     - narrowed 55 at placement, 126 at routing; base 89 at routing
     - 0 base, 0 narrowed
     - 434,379
   * - Release 2.0 congestion of the narrowed revision
     - Release 2.0, section Congestion of the narrowed revision
     - working tree before 39bd68e
     - clock tree and the routing stage's global route, narrowed revision, eight placements
     - +0.402 to +0.577 (flow, ss, after the tree)
     - 0
     - not judged
     - 126, 79, 81, 40, 49, 39, 5, 6
     - not run
     - 434,054 to 434,379
   * - Release 2.0 recorded sign-off
     - Release 2.0
     - 39bd68e
     - whole sign-off, both revisions
     - +0.347 base, +0.353 narrowed (signed off, ss)
     - 0
     - +0.141 base, +0.126 narrowed (ff)
     - narrowed 3 at placement, 6 at routing; base 30 at routing
     - 0 base, 0 narrowed
     - 434,054 synthesized (503,842 and 501,265 routed)
   * - Release 2.1 area of the 2.0 netlist
     - Area recovery, section Where the area is
     - 39bd68e (netlist), a29c6b6 (record)
     - synthesis; a scratch synthesis with the register policy free; synthesis of 9859ffa
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 434,054 (1.x 400,330)
   * - Release 2.1 placements of the new netlist
     - Area recovery, section Placement
     - 2c2f44e to e6a5490, and scratch checkouts with one change each
     - placement check of both revisions; routing stage of the narrowed one; eight placements
     - -0.044 to -1.525 narrowed placed; +0.364 base placed (ss, no repair)
     - n/a
     - not judged
     - base 2,397, 2,216, 39, 9 at placement; narrowed 158, 66, 188, 450, 9, 19, 1, 7 at routing
     - not run
     - 398,027 to 401,410
   * - Release 2.1 first whole sign-off (not recorded)
     - Release 2.1, section What failed on the way
     - d0ad3af
     - whole sign-off, both revisions
     - +0.819 narrowed (signed off, ss)
     - 0
     - +0.138 narrowed (ff)
     - not judged
     - 0 base, 0 narrowed; clocks failed on a lockup latch's clock-pin slew
     - 398,027 synthesized
   * - Release 2.1 recorded sign-off
     - Release 2.1
     - e6a5490
     - whole sign-off, both revisions
     - +0.911 base, +0.775 narrowed (signed off, ss)
     - 0
     - +0.144 base, +0.069 narrowed (ff)
     - narrowed 6 at placement, 19 at routing; base 22 at routing
     - 0 base, 0 narrowed
     - 401,410 synthesized (475,268 and 478,137 routed)
   * - Release 2.1 RTL comparison and unit equivalence
     - Area recovery, section Function unchanged
     - 2c2f44e, e6a5490 and 05b9b56 (comparison); e6a5490 (unit equivalence, scratch)
     - all twelve bench runs on the 2.0 and 2.1 RTL, every port at every edge; equivalence of six changed units
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ECO 2 first whole sign-off of four levels (not recorded)
     - Release 2.2
     - 7527138
     - whole sign-off, 2.1 and ECO 2 of both revisions; own checks on the four layouts
     - +0.911 base, +0.775 narrowed on every level (signed off, ss); +3.170 and +2.479 through the ECO's gate
     - 0
     - +0.144 base, +0.069 narrowed (ff)
     - as 2.1; 2 nets rerouted by the ECO in each revision
     - 0 on every level
     - 401,410 synthesized (2.1 netlist)
   * - Release 2.2 bench of the patched RTL
     - Release 2.2, sections Bench of the patched RTL and What failed on the way
     - 65d1b94, f1f9ad5, 988e918
     - every bench run in both simulators; the paused last-line stall check failed at f1f9ad5 and passes at 988e918
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.2 recorded sign-off
     - Release 2.2
     - 988e918
     - whole sign-off, 2.1 and ECO 2 of both revisions, from an empty build folder
     - +0.911 base, +0.775 narrowed on every level (signed off, ss)
     - 0
     - +0.144 base, +0.069 narrowed (ff)
     - as 2.1 (narrowed 19 at routing); 2 nets rerouted by the ECO in each revision
     - 0 on every level
     - 401,410 synthesized (2.1 netlist, which the ECO keeps)
   * - Release 2.3 recorded sign-off
     - Release 2.3
     - 57713c2
     - whole sign-off of both revisions, from an empty build folder
     - +0.682 base, +0.609 narrowed (signed off, ss)
     - 0
     - +0.121 base, +0.124 narrowed (ff)
     - 81 base, 28 narrowed at routing
     - 0
     - 400,943
   * - First layout of the repaired RTL
     - Release 2.3
     - b04bab2
     - whole sign-off of the base revision (stopped after the layout checks)
     - +0.560 base (flow, ss)
     - 0
     - +0.147 (flow, ff)
     - 19 base at routing
     - 0; electrical failed on AL1 dout0[3] (48.21 fF of 27.56)
     - 401,123
   * - First whole sign-off of release 2.3
     - Release 2.3
     - d134889
     - whole sign-off of both revisions
     - +0.682 base, +0.609 narrowed
     - 0
     - +0.121 base, +0.124 narrowed (ff)
     - 81 base, 28 narrowed at routing
     - 0; bench failed on prior_restart_256, and coverage, mutants and gate-level simulation with it
     - 400,943
   * - Prefetch drafts for the frame-start latency
     - Release 2.4, section The change
     - scratch bench builds of the working tree before 5727c0b
     - bench cases and 30 pause positions on seven drafts; the final rule passes every case in the runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 2.4 recorded sign-off
     - Release 2.4
     - 5727c0b
     - whole sign-off of both revisions, from an empty build folder
     - +0.641 base, +0.680 narrowed (signed off, ss)
     - 0
     - +0.142 base, +0.124 narrowed (ff)
     - 519 base, 80 narrowed at routing
     - 0
     - 401,586
   * - Gap mouths held to the gap density
     - Release 2.4, section Routing
     - 515fd5f
     - whole sign-off of both revisions, stopped after the base level's electrical check
     - not taken (base +0.687 after routing, flow)
     - 0
     - not taken
     - 9 base, 53 narrowed at routing
     - 0; electrical failed on port prior_data[18] (343 fF of 198.7, 2.8 ns slew of 1.5)
     - 401,586
   * - Gap under the ring pins held to the gap density
     - Release 2.4, section Routing
     - scratch build of a6ca691 with the change
     - base to GDS; narrowed stopped in the routing repair (placement check)
     - +0.842 base at the final stage (flow)
     - 0
     - not taken
     - 13 base, 28 narrowed at routing
     - not taken
     - 401,586
