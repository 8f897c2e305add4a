# babahoyo-mce

babahoyo-mce is the multiscale temporal contrast engine of a fluoroscopy image processor. It takes corrected 14-bit
detector pixels in stripes 128 columns wide, splits each stripe into a three-level Laplacian pyramid, blends every
coefficient with the same coefficient of the previous frame under the control of a per-band motion detector, applies
a 16-segment piecewise-linear gain to each band and rebuilds the image, one pixel a cycle in and out over a whole
frame, the stripes of a frame running back to back. Prior coefficients come from an outside frame store over a
64-bit stream and filtered ones go back over another, and a daisy-chained register ring carries the configuration.
It is one flat block, `mce`, on sky130hd at 75 MHz, with about 29,000 standard cells and eight SRAM macros, in two
revisions: the base revision and a narrowed one that gives the neighbour to the north a strip of 4% of the height.
Both have the same RTL, netlist, latency and west, east and south pins.

![Placed base revision: AL0, PP0, AL2 in the north row, AL1, PP1, AL3 in the south row, DLB and RLB in the band](doc/images/mce_placed.png)

The picture is the placed base revision of commit e6a5490 (release 2.1), made by `make readme-picture`.

## Status

Release 2.1 is the state of this repository. Its layouts and the figures below come from commit e6a5490, built and
judged by `make signoff RECORD=1` (recorded in `runs/signoff.csv`, described in `runs/release_2_1.rst`): both
revisions from a clean flow folder to GDS, the sign-off command on both levels and the own checks on both layouts.
`make views` and `make check-views` ran on both layouts afterwards. Later commits change documents and records,
keep the base revision's scan order to the base placement alone (both placements rebuilt byte for byte) and bind
the RTL comparison's recorder by name (12 of 12 runs identical again). Release 2.0 stays buildable from commit 39bd68e, release 1.3 (ECO 1 in metal on release 1.2) from 9859ffa,
with its ECO levels, and releases 1.2, 1.1 and 1.0 from commits 9ed3688, 27df37d and c569ee9.

Release 2.1 changes no function: every port and register behaves as in 2.0, cycle for cycle (`make compare-rtl`
compares every port at every clock edge in all twelve bench runs against the 2.0 RTL). It takes the area of 2.0
back out of the netlist (`runs/area_recovery.rst`):

- Register groups that loaded under a condition of their own (read returns, filter stages that load on one phase of
  the step, buffer and FIFO entries) sit behind clock gates in place of enable pins, whose scan flops are 10 um2
  larger each; a few constant bits and copies left the RTL. The synthesized area with scan flops falls from 434,054
  to 401,410 um2, and the base revision starts at 38.21% (2.0: 41.32%) against the 40% at which its outline was
  sized; the narrowed one at 43.59%.
- The SRAM read captures and the prior port's pin register keep their enable pins, since the macros' clock pins
  join the tree at the nearest leaf of ungated registers.
- Placement holds the strip between RLB and the east ports to the gap density, and the channel mouths reach 60 um
  into the band.
- The outline, macro places, pins and spare clusters are those of 2.0 (`make compare-pins`: 0 differences between
  the two 2.1 revisions). Power at the workload falls from 96.2 to 83.7 mW. The clock trees are built again, with
  389 gates against 293: the base revision's port registers are clocked 0.31 ns later at ss than in 2.0, so a chip
  balanced to 2.0 must balance again (`doc/integration.rst`, section Clocks).
- The interface gives the exact latency, 14 P + 5 cycles for burst lines and 14 P + 4 for any longer line period P,
  and the integration notes the display path's offset.

Neither revision is signed off. The sign-off command ends SIGNOFF OPEN on both levels, 25 checks passed on the base
revision and 26 on the narrowed one (its `[frozen]` check against the base included), and in each only the `tool:`
rows below open. What stays open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, on both levels, under `tool:` rows: each supply is the
  block grid plus eight SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid
  walk starts from one node and does not read the feed points. `make check-power-sources` and `make check-ir`
  stand in.
- The narrowed revision's routing-stage global route keeps 19 tracks of overflow (goal 0; 2.0: 6; 6 at the
  placement check), which detailed routing clears.
- Clock insertion delay at ss is 4.27 ns in the base revision and 4.30 ns in the narrowed one (mean at the port
  registers), with 0.50 and 0.56 ns of spread over the registers without derates, against an aim of about 3.5 and
  0.3 ns (`runs/clock_top_level.rst`).
- One mutant of the draw survives with no test that can see it at the ports (`runs/mutant_survivors.rst`); the
  bench is locked for 2.1.
- The locked bench has an ordering fault at time 0 under which the four-state simulator stalls two of its runs; the
  sign-off command's simulator runs them in the other order.

## Targets

Figures of release 2.1 (commit e6a5490).

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.911 ns (func), +1.958 ns (shift), no TNS | +0.775 ns (func), +1.941 ns (shift), no TNS |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.144 ns at ff, +0.280 ns at tt, +0.640 ns at ss | +0.069 ns at ff, +0.177 ns at tt, +0.393 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged | met; crossings judged |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.381 ns (limit 0.5) | met; 0.267 ns |
| Clock insertion (aim) | about 3.5 ns at ss, 0.3 ns spread before derate | 4.266 ns mean at the port registers; 0.502 ns spread | 4.300 ns; 0.558 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 108.6 ps at tt (limit 150) | 19 of 19; 100.2 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.2% (38.9% with the spares) | 2288.5 x 1375.3 um; 43.6% (44.3% with the spares) |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 29.7 mV (1.65%), VSS 7.2 mV (0.40%) (estimate) | VDD 31.0 mV (1.72%), VSS 7.2 mV (0.40%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines: every pixel has one latency over frames of several stripes sent back to back, burst lines and a gap pattern alike (bench, 14 P + 4 or 5 cycles) | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in and 1000 out within stripes and over a frame (goal of the limits met) | same netlist |
| Cells | about 36,000 (limit 72,000) | 29,062 synthesized, 401,410 um2 with scan flops; 475,268 um2 placed and routed, spares included | 478,137 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.6% lines, 98.4% branches; mutants 100% and 95% (control) | same RTL |
| Power | (workload) | 83.7 mW, of which the clock network 12.8 mW | 83.7 mW; clock network 13.0 mW |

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
the RTL, and runs the early sign-off on the placed design. The narrowed revision's placement is built in CI too,
since the base revision takes its scan chains from it, and gets the same placement checks and its own early sign-off
run. The floorplan check reports a miss that `signoff/pending` lists under its key without failing, and fails when a
listed key's check passes. CI closes with a line `N passed, N failed` (10 checks) and took 4 minutes on a clean clone
of commit 2933a7e. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both revisions from a clean flow folder to GDS, regenerates the supply feed points, runs the
whole sign-off command on both levels side by side (`signoff/mce.toml`, `signoff/mce_narrow.toml`) and then the
project's own checks on both layouts: floorplan and scan targets, scan shift through every chain, four-state reset,
supply feed points, static IR drop (`make check-ir`), clock figures (`make clocks`) and the pin comparison between
the revisions (`make compare-pins`). It took 12 minutes at commit e6a5490 with `THREADS=8` and runs outside CI.
`make spares` reports the spare clusters of a layout, and `make sram-slew` the slew at the SRAM inputs. `make views`
and `make check-views` (with `VARIANT=narrow` for the narrowed revision) build the hand-off views and read them back
(doc/integration.rst). `make compare-rtl` runs every bench run on the RTL of a reference commit (`COMPARE_REF`,
39bd68e by default) and on the working tree's, and compares every port at every clock edge; it needs the git history.
`scripts/area_report` gives a synthesized netlist's area by unit and cell class, against another netlist.

Open items stand in `signoff/pending` with their figures.

## Needed tools

- The sign-off command `signoff`, which is the project's sign-off and judges every result.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the versions in
  use and the step each one runs.
- OpenROAD (pictures and the read-back of the views), KLayout with Python (the GDS), ImageMagick (pictures),
  Verilator (the bench, through the sign-off command, and the RTL comparison), Python 3 with NumPy (the reference
  model), and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, with
  OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the integration notes, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, its frame-store model, its port monitors and the SRAM access recorder |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the generator; `tests/models/` simulation models for the project's own runs; `tests/compare/` the port recorder of the RTL comparison |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts, by stage, and the scripts of the views and the IR check |
| `tools/` | everything that names the team's tools |
| `scripts/` | the floorplan check, pin comparison, pin list, scan chain trace, feed points, congestion map, area report, RTL comparison, CI driver |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
