# Release 1.3: the first metal revision of the 900 MHz grade, on the spare layout
include = ["signoff/corbina_ht_900.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_900.toml"]
design = "build/metal/design.json"

[files]
synth = "build/metal/flow/1_synth.v"
def = "build/metal/flow/metal.def"
gds = "build/metal/flow/metal.gds"

# The base layers and every mask from V4 up stay as the spare layout has them
[frozen]
start = "build/spares/flow/spares.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "V5", "V6", "V7", "V8", "V9", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Size of the revision
# The change uses five spares and reroutes eleven nets: the five new nets,
# the two nets that feed the shared term, the two released data nets that
# now feed inverters, and the tie nets of the two groups. The reroute copies
# every other net unchanged, so no allowance is added.
[[goal]]
figure = "nets_rerouted"
max = 11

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
