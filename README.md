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

The picture is the placed base revision of commit 75741bf, made by `make readme-picture`.

## Status

Release 1.1 is the state of this repository at the commit that carries this README. The layouts and the figures
below come from commit 75741bf, built and judged by `make signoff RECORD=1` (recorded in `runs/signoff.csv`,
described in `runs/release_1_1.rst`); the own checks ran inside that target, and `make sram-slew`, `make views` and
`make check-views` ran on the same layouts. Later commits change only documents and records. Release 1.0 stays
buildable from commit c569ee9. The RTL is frozen at commit 0c75829 and is the same in both releases.

Release 1.1 changes from 1.0:

- The clock tree is built without clkbuf_4. The mean clock arrival at the port registers at ss falls by 0.30 ns in
  the base revision and 0.66 ns in the narrowed one, so a chip balanced to 1.0 must balance again (latency per
  corner in `doc/integration.rst`, section Clocks), and the clock network takes 13.9 and 13.1 mW instead of 14.1 and
  13.4 mW. Four designed top levels of the clock were tried and none was adopted (`runs/clock_top_level.rst`).
- Every SRAM input that logic drives has a buffer beside it, and the SRAM views hold data, chip select and write
  enable to 0.5 ns like address and mask: the worst SRAM input slew at ss is now 0.26 ns, where 1.0 had 0.98 ns on
  a tied port-1 address and 0.87 ns on a write enable (`runs/sram_inputs.rst`). Placement and the scan chains
  changed with it, and both revisions are released again.
- The bench checks that output data holds while its valid is low, which catches one of the six mutants that
  survived in 1.0; the other five are listed as misses (`runs/mutant_survivors.rst`).
- `make clocks` gives the mean insertion and the spread without derates, each corner extracted with the kit's
  rules, and `make sram-slew` covers every SRAM input pin as sign-off's electrical check does.

Neither revision is signed off. The sign-off command ends SIGNOFF OPEN for both: the base revision with 25 checks
passed, the narrowed one with 26 (its `[frozen]` check against the base included), and in each only the `tool:`
rows below open. What stays open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, in both revisions, under `tool:` rows: each supply is the
  block grid plus eight SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid
  walk starts from one node and does not read the feed points. `make check-power-sources` and `make check-ir`
  stand in. The command's version 1.6d, run again for this release, gives the same result.
- The narrowed placement keeps 2 tracks of global-routing overflow (goal 0), which detailed routing clears.
- Clock insertion delay at ss is 4.45 ns in the base revision and 3.60 ns in the narrowed one (mean at the port
  registers), with 0.42 and 0.50 ns of spread over the registers without derates, against an aim of about 3.5 and
  0.3 ns (`runs/clock_top_level.rst`).
- Throughput across stripe boundaries is 695 pixels per kilocycle at H = 32 (workload run) and, computed from the
  14 flush line-times rather than run, about 986 at H = 1024, since stripes do not overlap the flush (`doc/design_review.rst`, SR-3).
- The latency is fixed for sources that send each stripe line as one burst; with gaps inside a line, flushed
  pixels leave up to P - 128 cycles early, P being the line period in cycles (`doc/design_review.rst`, SP-4).
- Five mutants survive with no test that sees them at the ports (`runs/mutant_survivors.rst`).

## Targets

Figures of release 1.1 (commit 75741bf).

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.621 ns (func), +2.021 ns (shift), no TNS | +0.383 ns (func), +0.887 ns (shift), no TNS |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.123 ns at ff, +0.235 ns at tt, +0.527 ns at ss | +0.147 ns at ff, +0.278 ns at tt, +0.634 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged | met; crossings judged |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.218 ns (limit 0.5) | met; 0.270 ns |
| Clock insertion (aim) | about 3.5 ns at ss, 0.3 ns spread before derate | 4.450 ns mean at the port registers; 0.421 ns spread | 3.597 ns; 0.502 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 110.1 ps at tt (limit 150) | 19 of 19; 118.4 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.1% | 2288.5 x 1375.3 um; 43.5%, below the 47% since the core margins went to the band (doc/design_review.rst, FR-1) |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 27.0 mV (1.50%), VSS 6.1 mV (0.34%) (estimate) | VDD 28.3 mV (1.57%), VSS 5.8 mV (0.32%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines (bench) for sources that send each line as one burst; flushed pixels up to P - 128 cycles early with gaps inside a line | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in, 1000 out within stripes; 695 across stripe boundaries at H = 32 | same netlist |
| Cells | about 36,000 (limit 72,000) | 27,049 synthesized; 457,422 um2 placed and routed | 452,207 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.2% lines, 98.3% branches; mutants 93.3% and 85% (control) | same netlist |
| SRAM input slew at ss | at most 0.5 ns in the flow (the views end at 0.04 ns) | sign-off: 0.253 ns worst (DLB `addr1[0]`); `make sram-slew`: address 0.253, data 0.231, chip select 0.187, write enable 0.114 ns | sign-off: 0.263 ns (DLB `addr1[5]`); 0.263, 0.131, 0.139, 0.112 ns |
| Power | (workload) | 93.8 mW, of which the clock network 13.9 mW | 92.6 mW; clock network 13.1 mW |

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
run. CI closes with a line `N passed, N failed` (10 checks) and took 11 minutes on a clean clone of commit f6ed582.
`.ci/run` installs what is missing and calls it.

`make signoff` rebuilds both revisions from a clean flow folder to GDS, regenerates their supply feed points, runs
the whole sign-off command on each (`signoff/mce.toml`, `signoff/mce_narrow.toml`) and then the project's own checks
on each: floorplan and scan targets, scan shift through every chain, four-state reset, supply feed points, static IR
drop (`make check-ir`), clock figures (`make clocks`) and the pin comparison between the revisions
(`make compare-pins`). It took 44 minutes at commit 75741bf and runs outside CI. `make sram-slew` reports the worst
slew at each SRAM input pin name, as sign-off extracts and times it. `make views` and `make check-views` (each with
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
