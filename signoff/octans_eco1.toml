include = ["signoff/octans_eco1.limits.toml", "signoff/octans_common.toml"]
design = "build/eco1/source/design.json"

# Layout folder of the ECO, which starts from the routed base of release 1.3
[vars]
layout = "build/eco1/flow"

[files]
synth = "build/eco1/synth/octans.v"
def = "$layout/final.def"
gds = "$layout/octans.gds"

# Metal and via layers alone may change
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "ECO 1 is made in the metal and via layers of the routed base of release 1.3, whose base layers are already made"

# No cell of the base is added, moved, resized or removed, and the rerouted nets are counted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
