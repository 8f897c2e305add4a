include = ["signoff/mce.limits.toml", "signoff/mce.common.toml", "signoff/mce.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/mce.v"
def = "build/flow/final/mce.def"
gds = "build/flow/final/mce.gds"
