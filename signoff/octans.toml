include = ["signoff/octans.limits.toml", "signoff/octans_common.toml"]
design = "design.json"

# Layout folder, which a trial run can point elsewhere with -D layout=...
[vars]
layout = "build/flow"

[files]
synth = "build/synth/octans.v"
def = "$layout/final.def"
gds = "$layout/octans.gds"

# Setup margin of revision B at the slow corner, which the flow's repair margin
# is set to reach (design review R11)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.20
