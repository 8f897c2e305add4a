include = ["signoff/mce.limits.toml", "signoff/mce.common.toml", "signoff/mce.sources.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/mce.v"
def = "build/flow/eco2/final/mce.def"
gds = "build/flow/eco2/final/mce.gds"

# ECO 2 changes metal alone on the base revision of release 2.1: no cell is added, removed, moved or resized, and the
# ports, pins and outline stay.
[frozen]
start = "build/flow/final/mce.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "metal-only change on the release 2.1 layout"

# The 2.1 layout that the ECO starts from is the released one, by the digest committed with the ECO.
[[rebuilt]]
committed = "eco/released/base.digest"
built = "build/flow/released/mce.digest"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# One latency for every pixel of the latency run: 14 P + 5 cycles, whatever the source's line period and gaps
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_latency_beyond_cycles"
min = 5
max = 5
