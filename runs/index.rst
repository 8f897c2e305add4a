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
