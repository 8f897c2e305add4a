# babahoyo-mce

babahoyo-mce is the multiscale temporal contrast engine of a fluoroscopy image processor. It takes corrected 14-bit
detector pixels in stripes 128 columns wide, splits each stripe into a three-level Laplacian pyramid, blends every
coefficient with the same coefficient of the previous frame under the control of a per-band motion detector, applies
a 16-segment piecewise-linear gain to each band and rebuilds the image, one pixel a cycle in and out. Prior
coefficients come from an outside frame store over a 64-bit stream and filtered ones go back over another, and a
daisy-chained register ring carries the configuration. It is one flat block, `mce`, on sky130hd at 75 MHz, with about
27,000 standard cells and eight SRAM macros, in two revisions: the base revision and a narrowed one that gives the
neighbour to the north a strip of 4% of the height. Both have the same RTL, netlist, latency and west, east and
south pins.

![Placed base revision: AL0, PP0, AL2 in the north row, AL1, PP1, AL3 in the south row, DLB and RLB in the band](doc/images/mce_placed.png)

The picture is the placed base revision of commit 9ed3688 (release 1.2, with its spare cells), made by
`make readme-picture`.

## Status

Release 1.3 is the state of this repository at the commit that carries this README. The layouts and the figures
below come from commit 9ed3688, built and judged by `make signoff RECORD=1` (recorded in `runs/signoff.csv`,
described in `runs/release_1_2_1_3.rst`): release 1.2 of both revisions from a clean flow folder, ECO 1 on each
(release 1.3), the sign-off command on all four levels and the own checks on all four layouts. `make views` and
`make check-views` ran on both 1.3 layouts. Later commits change documents and records, drop committed compiled
Python files, let CI install `patch`, add one case to the bench patch of ECO 1 and point the patched copy's bench at
its own cases, and make the chain trace fail on spare flops put to use beyond the ECO's new registers; the function
checks of both ECO levels and the scan checks of all four layouts were run again and passed
(`runs/release_1_2_1_3.rst`). Releases 1.0 and 1.1 stay buildable
from commits c569ee9 and 27df37d. The RTL in `rtl/` is frozen at commit 0c75829; release 1.3 is that RTL with the
patch `eco/line_gap/10_rtl.patch`.

Releases 1.2 and 1.3 change from 1.1:

- Release 1.2 adds 40 spare clusters of 18 cells to both revisions (720 cells, 6,206 um2, 2.7% of the synthesized
  count), placed after global placement by a farthest-point rule over the rows outside the strips beside DLB, with
  the same names in both (`runs/spare_cells.rst`). Every logic cell outside those strips is within 150 um of a
  cluster in a straight line; the cells at the west end of the strips beside DLB are up to 760 um from one.
- Release 1.3 adds `STATUS` bit 4, `LINE_GAP`, which is set when the pixel source pauses inside a line
  (`doc/interface.rst`, section Line gaps), in metal alone: `make eco1` finds the logic difference between the 1.2
  netlist and the synthesized patched RTL between nets of both, maps it onto the spare masters, and connects unused
  spares of the routed 1.2 database with no cell added, removed, moved or resized (`runs/eco1.rst`). Nothing else
  changes at the ports or registers, and the base layers are those of 1.2.
- The new placement of 1.2 moved the clock trees: the mean clock arrival at the port registers at ss is 4.30 ns
  in the base revision (-0.15 ns from 1.1) and 4.22 ns in the narrowed one (+0.62 ns), so a chip balanced to 1.1
  must balance again (`doc/integration.rst`, section Clocks).

Neither revision is signed off. The sign-off command ends SIGNOFF OPEN on all four levels: 25 checks passed on the
1.2 base revision, 26 on each of the others (the narrowed revision's `[frozen]` check against the base, and each ECO
level's `[frozen]` check against its 1.2 layout, included), and in each only the `tool:` rows below open. What stays
open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, on every level, under `tool:` rows: each supply is the
  block grid plus eight SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid
  walk starts from one node and does not read the feed points. `make check-power-sources` and `make check-ir`
  stand in.
- The narrowed revision's routing-stage global route keeps 9 tracks of overflow (goal 0; 0 at the placement check),
  which detailed routing clears.
- Clock insertion delay at ss is 4.30 ns in the base revision and 4.22 ns in the narrowed one (mean at the port
  registers), with 0.42 and 0.51 ns of spread over the registers without derates, against an aim of about 3.5 and
  0.3 ns (`runs/clock_top_level.rst`).
- Throughput across stripe boundaries is 695 pixels per kilocycle at H = 32 (workload run) and, computed from the
  14 flush line-times rather than run, about 986 at H = 1024, since stripes do not overlap the flush (`doc/design_review.rst`, SR-3).
- The latency is fixed for sources that send each stripe line as one burst; with gaps inside a line, flushed
  pixels leave up to P - 128 cycles early, P being the line period in cycles (`doc/design_review.rst`, SP-4).
  Release 1.3's `LINE_GAP` tells software when that happens.
- Five mutants survive with no test that sees them at the ports (`runs/mutant_survivors.rst`).
- The two flops of ECO 1 are on no scan chain, a loss of 2 of 7,980 flops to scan coverage.

## Targets

Figures of release 1.3 (commit 9ed3688); those of 1.2 are in `runs/release_1_2_1_3.rst`.

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.408 ns (func and shift), no TNS | +0.366 ns (func), +0.577 ns (shift), no TNS |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.124 ns at ff, +0.231 ns at tt, +0.514 ns at ss | +0.135 ns at ff, +0.249 ns at tt, +0.561 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged | met; crossings judged |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.186 ns (limit 0.5) | met; 0.278 ns |
| Clock insertion (aim) | about 3.5 ns at ss, 0.3 ns spread before derate | 4.309 ns mean at the port registers; 0.417 ns spread | 4.223 ns; 0.513 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 110.3 ps at tt (limit 150) | 19 of 19; 110.9 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.1% (about 38.7% with the spares) | 2288.5 x 1375.3 um; 43.5% (about 44.1%), below the 47% since the core margins went to the band (doc/design_review.rst, FR-1) |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 30.1 mV (1.68%), VSS 5.6 mV (0.31%) (estimate) | VDD 29.0 mV (1.61%), VSS 5.9 mV (0.33%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines (bench) for sources that send each line as one burst; flushed pixels up to P - 128 cycles early with gaps inside a line | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in, 1000 out within stripes; 695 across stripe boundaries at H = 32 | same netlist |
| Cells | about 36,000 (limit 72,000) | 27,049 synthesized (27,013 for the patched RTL); 467,058 um2 placed and routed, spares included | 462,010 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.2% lines, 98.3% branches; mutants 93.3% and 85% (control) | same RTL |
| Metal-only change | no cell added, removed, moved or resized (ECO goals) | 0 / 0 / 0 / 0; base layers, placement, ports, pins and outline unchanged; 257 nets rerouted | 0 / 0 / 0 / 0; 375 nets rerouted |
| Power | (workload) | 94.2 mW, of which the clock network 14.1 mW | 93.1 mW; clock network 13.4 mW |

Slack and slew are from the sign-off command with extracted parasitics; SRAM-side paths rest on the SRAMs'
typical-only timing views with a 10% derate and are estimates. The IR figures are the project's own
(`make check-ir`) and leave out the chip's met5.

## Checks

The test command is

    make ci

It runs the reference model's self-test, checks that the generated bench cases are what their generator writes, runs
the testbench, coverage and mutants through the sign-off command (`signoff run signoff/mce.toml --only
lock,design,bench,coverage,mutants`), runs the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, open supplies, and the floorplan and scan targets), shifts a pattern
through every scan chain, checks that no control output is unknown after reset, proves the placed netlist equal to
the RTL, and runs the early sign-off on the placed design. For ECO 1 it builds the patched copy, runs its model's
self-test, its bench through the sign-off command (`signoff run signoff/mce_eco1.toml --only lock,design,bench`) and
the four-state reset of its RTL. The narrowed revision's placement is built in CI too, since the base revision takes
its scan chains from it, and gets the same placement checks and its own early sign-off run. CI closes with a line
`N passed, N failed` (14 checks) and took 13 minutes on a clean clone of commit 678e414. `.ci/run` installs what is
missing and calls it.

`make signoff` rebuilds both revisions of release 1.2 from a clean flow folder to GDS, applies ECO 1 to each
(`make eco1`, `make eco1 VARIANT=narrow`), regenerates the supply feed points, runs the whole sign-off command on the
four levels side by side (`signoff/mce.toml`, `signoff/mce_narrow.toml`, `signoff/mce_eco1.toml`,
`signoff/mce_narrow_eco1.toml`) and then the project's own checks: floorplan and scan targets, scan shift through
every chain, four-state reset, supply feed points, static IR drop (`make check-ir`), clock figures (`make clocks`),
on each 1.2 layout and each ECO layout, and the pin comparison between the revisions of each release
(`make compare-pins`). It took 60 minutes at commit 9ed3688 with `THREADS=8` and runs outside CI. `make spares`
reports the spare clusters of a layout. `make views` and `make check-views` (with `VARIANT=narrow` for the narrowed
revision, and `LAYOUT=build/flow/eco1` or `LAYOUT=build/flow/narrow/eco1` for release 1.3) build the hand-off views
and read them back (doc/integration.rst).

Open items stand in `signoff/pending` with their figures.

## Needed tools

- The sign-off command `signoff`, which is the project's sign-off and judges every result.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the versions in
  use and the step each one runs.
- OpenROAD (pictures and the read-back of the views), Yosys (the netlists and proofs of the ECO difference),
  KLayout with Python (the GDS), ImageMagick (pictures),
  Verilator (the bench, through the sign-off command), Python 3 with NumPy (the reference model), and the sky130A kit
  with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, with OpenROAD-flow-scripts' sky130hd platform
  under `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its frame-store model |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the generator; `tests/models/` simulation models for the project's own runs |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts, by stage, and the scripts of the views and the IR check |
| `tools/` | everything that names the team's tools |
| `scripts/` | the floorplan check, pin comparison, pin list, scan chain trace, feed points, congestion map, CI driver |
| `eco/` | ECO 1 as patches of the RTL, the model and case generator, and the bench, applied to a copy by make |
| `signoff/` | the sign-off configurations of both revisions and of ECO 1 on each, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
