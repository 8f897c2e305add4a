# babahoyo-mce

babahoyo-mce is the multiscale temporal contrast engine of a fluoroscopy image processor. It takes corrected 14-bit
detector pixels in stripes 128 columns wide, splits each stripe into a three-level Laplacian pyramid, blends every
coefficient with the same coefficient of the previous frame under the control of a per-band motion detector, applies
a 16-segment piecewise-linear gain to each band and rebuilds the image, one pixel a cycle in and out. Prior
coefficients come from an outside frame store over a 64-bit stream and filtered ones go back over another, and a
daisy-chained register ring carries the configuration. It is one flat block, `mce`, on sky130hd at 75 MHz, with about
26,600 standard cells and eight SRAM macros, and a narrowed revision for the neighbour to the north.

![Placed base revision: AL0, PP0, AL2 in the north row, AL1, PP1, AL3 in the south row, DLB and RLB in the band](doc/images/mce_placed.png)

The picture is the placed base revision, made by `make readme-picture`.

## Targets

Status at commit f02aec1 and later (see the runs table in `runs/index.rst`). The block is **not signed off**: no
whole sign-off run has been made yet, because the layout stops at global routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock | 75 MHz at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns setup uncertainty | setup WNS +0.445 ns placed, +0.250 ns at global route, TNS 0 (ideal clocks, estimated parasitics) | Base placement |
| Hold at ff, 50 ps uncertainty | no violation | not yet measured (no clock tree) | none |
| Register ring clock | 20 MHz, asynchronous | ring paths over 25 ns of slack at placement; crossings bounded by one core period | Base placement |
| Scan shift | 25 MHz, 16 core chains and one ring chain | flops swapped to scan flops (7,854); chains not yet stitched | none |
| Port budgets | pixels 5.3 ns, prior and write-back 6.7 ns, ring 20 ns | in the SDC of both modes; held by the early sign-off run | CI |
| Outline | 1.6:1, 40% starting utilization | 2276.5 x 1432.6 um (1.589:1), 40.00% | Trial synthesis |
| Pin edges, layers | W, E, N, S as specified; met1 to met4 | floorplan check passes; routing not yet done | Base placement |
| Static IR drop | 3% per rail, SRAMs at 4 mW | not yet measured | none |
| Latency | fixed, at most 28 stripe lines | 14 lines; every output word of the latency run leaves exactly 14 line periods plus a constant after its input | Prefetch fix |
| Throughput | 1000 pixels per kilocycle in and out | 1000 in, 1000 out within stripes; 695 across stripe boundaries at H = 32, because stripes do not overlap the flush | Prefetch fix |
| Cells | about 36,000 (limit 72,000) | 26,617 cells, 393,706 um2 with scan flops | Trial synthesis |
| Narrowed revision | at most 48%; pins kept | 46.70%; all 238 pins where the base has them; global route overflows 6285 tracks | Narrowed global route |

## Checks

The test command is

    make ci

It runs the reference model's self-test, checks that the generated bench cases are what their generator writes, runs
the testbench through the sign-off command (`signoff run signoff/mce.toml --only lock,design,bench`), runs the flow
through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, open
supplies, and the floorplan and scan targets), proves the placed netlist equal to the RTL, and runs the early sign-off
on the placed design. It closes with a line `N passed, N failed`. `.ci/run` installs what is missing and calls it.

Open items stand in `signoff/pending` with their figures.

## Needed tools

- The sign-off command `signoff`, which is the project's sign-off and judges every result.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the versions in
  use and the step each one runs.
- OpenROAD (pictures), Verilator (the bench, through the sign-off command), Python 3 with NumPy (the reference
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
