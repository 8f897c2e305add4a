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

The picture is the placed base revision of commit e6a5490 (release 2.1), made by `make readme-picture`. Release 2.2
changes no cell, so it shows 2.2 as well.

## Status

Release 2.2 is the state of this repository: release 2.1 with ECO 2, a change in metal alone on the 2.1 layouts of
both revisions (`runs/release_2_2.rst`). Its layouts and the figures below come from commit 988e918, built and judged
by `make signoff RECORD=1` (recorded in `runs/signoff.csv`): both revisions of 2.1 from an empty build folder to GDS,
each found equal to the committed digest of its released layout, ECO 2 made on each, the sign-off command on the
four levels side by side and the own checks on the four layouts. `make views` and `make check-views` ran on both ECO
layouts afterwards. `rtl/` and `tb/` hold release 2.1's RTL and its bench, and `make gds` and `make narrow` still
build the 2.1 layouts byte for byte; ECO 2 is a set of patches in `eco/one_latency` that make applies to a copy.
Release 2.1 as released stays buildable from commit e6a5490, 2.0 from 39bd68e, release 1.3 (ECO 1 in metal on
release 1.2) from 9859ffa, and releases 1.2, 1.1 and 1.0 from 9ed3688, 27df37d and c569ee9.

What changed from 2.1:

- Latency. Every pixel is stepped three cycles after the port accepted it, so every output pixel leaves 14 P + 5
  cycles after its input pixel for every source, where 2.1 gave 14 P + 4 for any line period P above 128. A display
  path takes one offset for every frame (`doc/integration.rst`).
- ECO 2. The change in the input unit comes down to one rewire: input B of one NAND gate moves from a net to the
  tie-high output of the nearest spare cluster (105 um away in the base revision, 122 um in the narrowed one). Two
  nets are routed again, and no cell is added, removed, moved or resized. Equivalence proves the ECO netlist equal to
  the reference netlist and the reference equal to the patched RTL. The masks from li1 to met2 (base) and li1 to
  met4 (narrowed) change; the layers below li1 are those of 2.1.
- Stalls. A step that the output, the write-back or the prior stream holds back holds the source for as many cycles,
  for every kind of line, and the interface gives the outcome of a stall inside a frame, in the pause before a line,
  in the last input line and in the flush.
- Bench. The frame-store model starts when the bench calls it, so every run passes in both simulators; every ring
  response is timed against the interface's fixed response time, which catches 2.1's one surviving mutant; the bench
  of the patched RTL holds every pixel to 14 P + 5 over frames that change kind and checks the stall outcomes.

Neither revision is signed off. The sign-off command ends SIGNOFF OPEN on all four levels, and in each only the
`tool:` rows below are open. What stays open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, on all four levels, under `tool:` rows: each supply is the
  block grid plus eight SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid
  walk starts from one node and does not read the feed points. `make check-power-sources` and `make check-ir`
  stand in.
- The narrowed revision's routing-stage global route keeps 19 tracks of overflow (goal 0), which detailed routing
  clears.
- Clock insertion delay at ss is 4.27 ns in the base revision and 4.30 ns in the narrowed one (mean at the port
  registers), with 0.50 and 0.56 ns of spread over the registers without derates, against an aim of about 3.5 and
  0.3 ns (`runs/clock_top_level.rst`).
- A stall in a frame's last input line delays the flush only by what the pause before each line does not take up.
  The interface and the bench state that, as the RTL gives it; the plan and design review EC-2 have the flush
  delayed by the whole stall. The choice stays open (`eco2_last_line_flush`).

## Targets

Figures of release 2.2, the ECO levels of the recorded run at commit 988e918. Where they differ from release 2.1's, by
less than 1 ps of slack, the table gives 2.2's.

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.911 ns (func), +1.958 ns (shift), no TNS; +3.170 ns through the ECO's gate | +0.775 ns (func), +1.941 ns (shift), no TNS; +2.479 ns through the ECO's gate |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.144 ns at ff, +0.280 ns at tt, +0.640 ns at ss | +0.069 ns at ff, +0.177 ns at tt, +0.393 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged | met; crossings judged |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.381 ns (limit 0.5) | met; 0.267 ns |
| Clock insertion (aim) | about 3.5 ns at ss, 0.3 ns spread before derate | 4.266 ns mean at the port registers; 0.502 ns spread | 4.300 ns; 0.557 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 108.6 ps at tt (limit 150) | 19 of 19; 100.2 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.2% (38.9% with the spares) | 2288.5 x 1375.3 um; 43.6% (44.3% with the spares) |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 29.7 mV (1.65%), VSS 7.2 mV (0.40%) (estimate) | VDD 31.0 mV (1.72%), VSS 7.2 mV (0.40%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines: every pixel at 14 P + 5 cycles for every source, over frames of several stripes that change kind back to back (bench: 1,797 at P = 128, 2,105 at 150, 2,007 at 143 with gaps, 2,245 at 160, 8,433 at 602; spread 0) | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in and 1000 out within stripes and over a frame (goal of the limits met) | same netlist |
| Cells | about 36,000 (limit 72,000) | 29,062 synthesized (2.1's netlist, which the ECO keeps), 401,410 um2 with scan flops; 475,268 um2 placed and routed, spares included | 478,137 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.6% lines and branches of the patched RTL; mutants 100% and 100% (control) | same RTL |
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
run. It also builds the ECO 2 copy and runs the bench on the patched RTL through the sign-off command, and proves the
ECO's reference netlist equal to the patched RTL. The floorplan check reports a miss that `signoff/pending` lists
under its key without failing, and fails when a listed key's check passes. CI closes with a line `N passed, N
failed` (12 checks) and took 11 minutes on a clean clone of commit ce8eadb. `.ci/run` installs what is missing
and calls it.

`make signoff` rebuilds both revisions of release 2.1 from a clean flow folder to GDS, checks each against the digest
of its released layout (`make released-check`), makes ECO 2 on each (`make eco2`, `make eco2 VARIANT=narrow`),
regenerates the supply feed points, runs the whole sign-off command on the four levels side by side
(`signoff/mce.toml`, `signoff/mce_narrow.toml`, `signoff/mce_eco2.toml`, `signoff/mce_narrow_eco2.toml`) and then the
project's own checks on the four layouts: floorplan and scan targets, scan shift through every chain, four-state
reset, supply feed points, static IR drop (`make check-ir`), clock figures (`make clocks`) and the pin comparisons
(`make compare-pins`) between the revisions and between each ECO layout and its 2.1 layout. It took 43 minutes at
commit 988e918 with `THREADS=8` and runs outside CI. `make eco2-equivalence` proves the ECO's reference netlist equal
to the patched RTL, and `make bench-four-state` (with `DESIGN=build/eco2/design.json` for the patched RTL) runs every
bench run in the four-state simulator. `make spares` reports the spare clusters of a layout, and `make sram-slew` the
slew at the SRAM inputs. `make views` and `make check-views` (with `VARIANT=narrow` for the narrowed revision, and
`LAYOUT=` an ECO layout's stage folder) build the hand-off views and read them back (doc/integration.rst). `make
compare-rtl` runs every bench run on the RTL of a reference commit (`COMPARE_REF`, 39bd68e by default) and on the
working tree's, and compares every port at every clock edge; it needs the git history. `scripts/area_report` gives a
synthesized netlist's area by unit and cell class, against another netlist.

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
| `eco/` | the patches of ECO 2 (RTL, case generator, bench) and the digests of the released 2.1 layouts |
| `signoff/` | the sign-off configurations of both revisions and of their ECO levels, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
