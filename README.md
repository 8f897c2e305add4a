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

The picture is the placed base revision of release 2.4 (commit 5727c0b), made by `make readme-picture`.

## Status

Release 2.4 is the state of this repository: a new layout of both revisions from a new synthesis, with one change in
the prefetch from release 2.3. A frame's prior words now start at word 256 of PP0, so the frame's first ping-pong half
holds 256 words, and the drain reads ahead of the fill's writes in PP1 when it reaches PP1 with at most 128 words
left to write there. A frame start therefore hides about 256 cycles of store latency, as peak demand does (bench case
`prior_restart_256`, which failed on release 2.3; Release 2.4, in the runs). Release 2.3's repairs stand: flush and
filler line-times paced by the port's line period; `pix_in_ready` counting only accepted pixels, so it stays high in a
pause while steps are held and three pixels or fewer wait; line periods and gaps that leave out only cycles in which
a pixel waits; a line period above 65,535 cycles setting `LINE_PATTERN`; the ring reset reaching the core through a
plain synchronizer; and a 4 ns bound on each ring handshake leg (leg slack +2.01 to +2.53 ns at ss in both revisions,
`make clocks`). The layouts and figures below come from `make signoff RECORD=1` at commit 5727c0b (30 minutes at
`THREADS=8` from an empty build folder): SIGNOFF OPEN on both levels, with only the `tool:` rows open, and every own
check passed. ECO 2's scripts, patches and configurations stay in the tree and run at commit fb41a73. Releases 2.3,
2.2, 2.1 and 2.0 stay buildable from 57713c2, fb41a73, e6a5490 and 39bd68e.

Neither revision is signed off. What stays open is listed in `signoff/pending` with its figure:

- Grid, IR drop, LVS opens and the macros' supply reach, under `tool:` rows: each supply is the block grid plus eight
  SRAM rings, which only the chip's met5 joins (plan, section Power), and the command's grid walk starts from one
  node and does not read the feed points. `make check-power-sources` and `make check-ir` stand in.
- A store pause that lets the drain catch the fill can stall in two stretches where the bench allows one
  (`prior_late_mid`; `make bench-case CASE=prior_late_mid` fails).
- A frame start after a stripe that is not the frame's last lets up to four new pixels into the old flush
  (`cut_frame_replay`, from release 2.0, not mended).
- The routing stage's global route keeps 80 tracks of overflow in the narrowed revision and 519 in the base one
  (goal 0; 28 and 81 in release 2.3), which detailed routing clears; two placement changes against it were tried and
  not kept (Release 2.4, in the runs). Clock insertion at ss is 4.22 ns (base) and 4.40 ns (narrowed) against
  an aim of about 3.5 ns.

`make views` and `make check-views` ran on both layouts of the recorded run at 5727c0b and passed.

## Targets

Figures of release 2.4, the recorded run at commit 5727c0b.

| Target | Specification | Base revision | Narrowed revision |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.641 ns (func), +1.655 ns (shift), no TNS | +0.680 ns (func), +1.835 ns (shift), no TNS |
| Hold, also at ff | no violation, 50 ps uncertainty | +0.142 ns at ff, +0.274 ns at tt, +0.627 ns at ss | +0.124 ns at ff, +0.234 ns at tt, +0.523 ns at ss |
| Register ring clock | 20 MHz, asynchronous | met; crossings judged; handshake legs +2.01 ns of their 4 ns bound | met; +2.27 ns |
| Scan shift | 25 MHz, full scan | shift met at every corner; 17 chains shift in simulation | the same chains, flop for flop; all shift |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.229 ns (limit 0.5) | met; 0.266 ns |
| Clock insertion (aim) | about 3.5 ns at ss, 0.3 ns spread before derate | 4.224 ns mean at the port registers; 0.489 ns spread | 4.395 ns; 0.507 ns |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 items; clock-pin slew 104.8 ps at tt (limit 150) | 19 of 19; 111.7 ps |
| Outline | 1.6:1, 40% starting utilization; narrowed about 47%, at most 48% | 2288.5 x 1432.6 um (1.597:1), die area 3,278,414 um2 (limit 3,280,000); 38.2% | 2288.5 x 1375.3 um; 43.6% |
| Pins | W, E, N, S as specified; W, E, S kept and N in order in the narrowed revision | floorplan check passes | `make compare-pins`: 0 differences over 240 pins |
| Layers | met1 to met4; met5 is the chip's | no wire or pin above met4 | the same |
| Static IR drop | 3% per rail, SRAMs at 4 mW | own check: VDD 30.8 mV (1.71%), VSS 6.9 mV (0.38%) (estimate) | VDD 30.8 mV (1.71%), VSS 7.0 mV (0.39%) (estimate) |
| DRC, LVS, antennas | clean | DRC 0; antennas clean; LVS clean but for the supply pieces (tool row) | DRC 0; antennas clean; LVS as base |
| Latency | fixed, at most 28 stripe lines | 14 lines: every pixel at 14 P + 5 cycles for P up to 65,535, over frames that change kind (spread 0), with a store that answers within about 256 cycles | same netlist |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in and 1000 out within stripes and over a frame | same netlist |
| Cells | about 36,000 (limit 72,000) | 29,205 synthesized, 401,586 um2 with scan flops; 484,491 um2 placed and routed | 473,051 um2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.7% lines and branches; mutants 30 of 30 and 20 of 20 (control) | same RTL |
| Power | (workload) | 83.6 mW, of which the clock network 12.5 mW | 82.9 mW; clock network 12.1 mW |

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
run. The floorplan check reports a miss that `signoff/pending` lists
under its key without failing, and fails when a listed key's check passes. CI closes with a line `N passed, N
failed` (10 checks); it passed 10 of 10 in 7 minutes on a clean clone of commit 44fe63b of release 2.4. `.ci/run` installs what is missing
and calls it.

`make signoff` rebuilds both revisions from a clean flow folder to GDS, regenerates the supply feed points, runs the
whole sign-off command on both levels side by side (`signoff/mce.toml`, `signoff/mce_narrow.toml`) and then the
project's own checks on both layouts: floorplan and scan targets, scan shift through every chain, four-state reset,
the reset crossing check (`make reset-crossing`: each reset asserted in the other clock's low phase during a ring
access), supply feed points, static IR drop (`make check-ir`), clock figures and ring handshake legs (`make clocks`)
and the pin comparison (`make compare-pins`). It took 30 minutes at commit 5727c0b with `THREADS=8` and runs outside
CI. `make bench-case CASE=NAME` runs one bench case that stays out of the sign-off runs (the listed miss
`prior_late_mid`, and `prior_restart_200`), and `make bench-four-state` runs every bench run in the four-state simulator. `make spares` reports the spare clusters of a layout, and `make sram-slew` the
slew at the SRAM inputs. `make views` and `make check-views` (with `VARIANT=narrow` for the narrowed revision, and
`LAYOUT=` an ECO layout's stage folder) build the hand-off views and read them back (Integration of babahoyo-mce, section Views). `make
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
