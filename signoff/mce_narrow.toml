include = ["signoff/mce.limits.toml", "signoff/mce.common.toml", "signoff/mce_narrow.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/mce.v"
def = "build/flow/narrow/final/mce.def"
gds = "build/flow/narrow/final/mce.gds"

# The late change keeps the RTL, the synthesized netlist and the pins. Placement, the clock tree and the repairs are
# redone in the lower outline, and the north pins move down with the edge, so pin shapes, placement, clock tree and
# outline are not kept; the west, east and south pin shapes are compared by make compare-pins.
[frozen]
start = "build/flow/final/mce.def"
keep = ["logic", "ports", "pin_order"]
reason = "late change: macros move and the north edge comes down 4%, the logic, ports and pin order stay"

# The narrowed outline: the base die less 4% of its height at the north edge
[[goal]]
figure = "die_width_um"
min = 2288.5
max = 2288.5

[[goal]]
figure = "die_height_um"
max = 1375.26
