# babahoyo-mce

babahoyo-mce is the multiscale temporal contrast engine of a fluoroscopy image processor. It takes corrected 14-bit
detector pixels in stripes 128 columns wide, splits each stripe into a three-level Laplacian pyramid, blends every
coefficient with the same coefficient of the previous frame under the control of a per-band motion detector, applies
a 16-segment piecewise-linear gain to each band and rebuilds the image, one pixel a cycle in and out. Prior
coefficients come from an outside frame store over a 64-bit stream and filtered ones go back over another, and a
daisy-chained register ring carries the configuration. It is one flat block, `mce`, on sky130hd at 75 MHz, with about
27,000 standard cells and eight SRAM macros, and a narrowed revision for the neighbour to the north.

![Placed base revision: AL0, PP0, AL2 in the north row, AL1, PP1, AL3 in the south row, DLB and RLB in the band](doc/images/mce_placed.png)

The picture is the placed base revision after scan stitching, made by `make readme-picture`.

## Targets

Figures from the second whole sign-off run (commit 82a5290, RTL frozen at 0c75829), recorded in
`runs/signoff.csv` and described in `runs/signoff_second.rst`. The block is **not signed off**: the sign-off
command ends SIGNOFF OPEN, with grid, drop and LVS open under tool rows, because each supply is the block grid
plus eight SRAM rings joined only by the chip's met5 (see `signoff/pending`). The narrowed revision is not routed
yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.841 ns (func), +1.118 ns (shift), no TNS | Second whole sign-off |
| Hold, also at ff | no violation, 50 ps uncertainty | hold slack +0.086 ns at ff -40 C 1.95 V, +0.256 ns at ss | Second whole sign-off |
| Register ring clock | 20 MHz, asynchronous | met in both modes; crossings listed and judged (synchronizers, reset, qualified) | Second whole sign-off |
| Scan shift | 25 MHz, full scan, 16 core chains and one ring chain | shift mode met at every corner; 17 chains of 493 flops or fewer, all shift in simulation | Second whole sign-off |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | met; port-register skew 0.145 ns (limit 0.5) | Second whole sign-off |
| Slew, capacitance, fanout | the library's and the SDC's | 19 of 19 electrical items pass; clock-pin slew 141 ps at tt (limit 150) | Second whole sign-off |
| Outline | 1.6:1, 40% starting utilization | 2288.5 x 1432.6 um (1.597:1), 39.99% | Second whole sign-off |
| Pin edges, layers | W, E, N, S as specified; met1 to met4 | floorplan check passes; no wire above met4 | Second whole sign-off |
| Static IR drop | 3% per rail, SRAMs at 4 mW | not measured: the drop analysis stops on the split supplies (tool row) | Second whole sign-off |
| DRC, LVS | clean | DRC clean; LVS clean but for the nine supply pieces (tool row) | Second whole sign-off |
| Latency | fixed, at most 28 stripe lines | 14 lines; every output word of the latency run leaves 14 line periods plus a constant after its input | Second whole sign-off (bench) |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in, 1000 out within stripes; 695 across stripe boundaries at H = 32, since stripes do not overlap the flush | Second whole sign-off (bench) |
| Cells | about 36,000 (limit 72,000) | 27,049 synthesized, 456,341 um2 placed and routed | Second whole sign-off |
| Narrowed revision | at most 48%; pins kept | 46.6%; all 238 pins where the base has them; global route overflows 1510 tracks beside DLB, not routed | Routing closure |

## Checks

The test command is

    make ci

It runs the reference model's self-test, checks that the generated bench cases are what their generator writes, runs
the testbench, coverage and mutants through the sign-off command (`signoff run signoff/mce.toml --only
lock,design,bench,coverage,mutants`), runs the flow through placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, open supplies, and the floorplan and scan targets), shifts a pattern
through every scan chain, checks that no control output is unknown after reset, proves the placed netlist equal to
the RTL, and runs the early sign-off on the placed design. It closes with a line `N passed, N failed` and takes about
12 minutes. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds the base revision from a clean flow folder to GDS, runs the whole sign-off command and then
the project's own checks (floorplan and scan targets, scan shift, reset, supply feed points, clock figures). It takes
about 35 minutes and runs outside CI. The RTL is frozen at commit 0c75829 (plan, section RTL freeze).

Open items stand in `signoff/pending` with their figures.

## Needed tools

- The sign-off command `signoff`, which is the project's sign-off and judges every result.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the versions in
  use and the step each one runs.
- OpenROAD and ImageMagick (pictures), Verilator (the bench, through the sign-off command), Python 3 with NumPy (the reference
  model), and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, with
  OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its frame-store model |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the generator; `tests/models/` simulation models for the project's own runs |
| `constraints/` | SDC by mode |
| `flow/` | the layout scripts, by stage |
| `tools/` | everything that names the team's tools |
| `scripts/` | the floorplan check and the CI driver |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
