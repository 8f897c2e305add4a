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

The picture is the placed base revision of commit 7fc3a39, made by `make readme-picture`; drawn again from commit
9c536aa, whose placement is the same, it has the same pixels.

## Status

Release 1.0 is the state of this repository at the commit that carries this README. The layouts and the figures
below come from commit 9c536aa, built and judged by `make signoff RECORD=1` (recorded in `runs/signoff.csv`,
described in `runs/signoff_third.rst`, section Second recorded run); the own checks ran inside that target, and
`make sram-slew`, `make views` and `make check-views` ran on the same layouts. Later commits change only documents,
records and the CI script. The RTL is frozen at commit 0c75829.

Neither revision is signed off. The sign-off command ends SIGNOFF OPEN for both: the base revision with 25 checks
passed, the narrowed one with 26 (its `[frozen]` check against the base included), and in each only the `tool:`
rows below open. What stays open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, in both revisions, under `tool:` rows: each supply is the
  block grid plus eight SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid
  walk starts from one node and does not read the feed points. `make check-power-sources` and `make check-ir`
  stand in. The command's version 1.6d gives the same result.
- The narrowed placement keeps 5 tracks of global-routing overflow (goal 0), which detailed routing clears.
- Clock insertion delay is 4.75 ns at ss in the base revision (mean; 4.09 to 4.96 ns over the registers), against
  an aim of about 3 ns (runs/clock_tree.rst).
- Throughput across stripe boundaries is 695 pixels per kilocycle at H = 32, since stripes do not overlap the
  flush (doc/design_review.rst, SR-3).

## Targets

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.628 ns (func), +1.737 ns (shift), no TNS | +0.531 ns (func), +1.810 ns (shift), no TNS |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.127 ns at ff, +0.239 ns at tt, +0.526 ns at ss | +0.131 ns at ff, +0.159 ns at tt, +0.468 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged | met; crossings judged |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.187 ns (limit 0.5) | met; 0.347 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 112.7 ps at tt (limit 150) | 19 of 19; 109.2 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.1% | 2288.5 x 1375.3 um; 43.5%, below the 47% since the core margins went to the band (doc/design_review.rst, FR-1) |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 30.4 mV (1.69%), VSS 7.2 mV (0.40%) (estimate) | VDD 27.8 mV (1.54%), VSS 6.8 mV (0.38%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines (bench) | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in, 1000 out within stripes; 695 across stripe boundaries at H = 32 | same netlist |
| Cells | about 36,000 (limit 72,000) | 27,049 synthesized; 457,414 um2 placed and routed | 455,031 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.2% lines, 98.3% branches; mutants 90% and 85% (control) | same netlist |
| SRAM input slew at ss | at most 0.5 ns in the flow (the views end at 0.04 ns) | address 0.383 ns, data 0.248 ns, mask 0.001 ns; select and write enable 0.689 and 0.730 ns | 0.358, 0.139, 0.001 ns; 0.750 and 0.868 ns |
| Power | (workload) | 94.1 mW | 93.1 mW |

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
run. CI closes with a line `N passed, N failed` (10 checks) and took 10 minutes on a clean clone of commit 222dc53.
`.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both revisions from a clean flow folder to GDS, regenerates their supply feed points, runs
the whole sign-off command on each (`signoff/mce.toml`, `signoff/mce_narrow.toml`) and then the project's own checks
on each: floorplan and scan targets, scan shift through every chain, four-state reset, supply feed points, static IR
drop (`make check-ir`), clock figures (`make clocks`) and the pin comparison between the revisions
(`make compare-pins`). It took 35 minutes at commit 9c536aa and runs outside CI. `make sram-slew` reports the worst
slew at the SRAM inputs. `make views` and `make check-views` (each with
`VARIANT=narrow` for the narrowed revision) build the hand-off views and read them back (doc/integration.rst).

Open items stand in `signoff/pending` with their figures.

## Needed tools

- The sign-off command `signoff`, which is the project's sign-off and judges every result.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the versions in
  use and the step each one runs.
- OpenROAD (pictures and the read-back of the views), KLayout with Python (the GDS), ImageMagick (pictures),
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
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
