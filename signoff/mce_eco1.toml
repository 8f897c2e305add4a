include = ["signoff/mce.limits.toml", "signoff/mce.common.toml", "signoff/mce.sources.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/mce.v"
def = "build/flow/eco1/final/mce.def"
gds = "build/flow/eco1/final/mce.gds"

# ECO 1 changes metal alone on the spare cells of release 1.2: no cell is added, removed, moved or resized, and the
# ports, pins and outline stay.
[frozen]
start = "build/flow/final/mce.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "metal-only change on the spare cells of release 1.2"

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
