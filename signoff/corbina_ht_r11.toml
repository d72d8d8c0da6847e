# Release 1.1: the functional ECO on release 1.0's final layout
include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/eco.def"
gds = "build/eco/flow/eco.gds"

# Release 1.0's final layout stays in place
[frozen]
start = "build/flow/7_eco.def"
keep = ["pins", "pin_order", "outline", "placement"]

# Size of the ECO
# The patch is 29 cells (two flops and 27 gates) and reuses 45 nets of the
# released layout. Repair may add a buffer or two on each input of the two new
# flops (data and scan) and a few on the new nets, so at most 11 more cells.
[[goal]]
figure = "cells_added"
max = 40

# No released cell may move, change size or go
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The new cells' 29 nets, the 45 reused ones they join, the 7 nets that the
# rewired inputs leave, the clock leaf, the shift enable and the chain's scan
# net, plus two nets for each repair cell
[[goal]]
figure = "nets_rerouted"
max = 106
