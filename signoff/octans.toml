include = ["signoff/octans.limits.toml", "signoff/octans_common.toml"]
design = "design.json"

# Layout folder, which a trial run can point elsewhere with -D layout=...
[vars]
layout = "build/flow"

[files]
synth = "build/synth/octans.v"
def = "$layout/final.def"
gds = "$layout/octans.gds"
