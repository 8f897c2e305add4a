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
