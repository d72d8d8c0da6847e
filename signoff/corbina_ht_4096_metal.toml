# Release 1.6: the metal revision of the 4,096-column derivative
# The tile gate's test enable joined to the scan enable, and REVISION 1 in ID,
# on the derivative's final layout with its spares.
include = ["signoff/corbina_ht_4096.limits.toml", "signoff/corbina_ht_4096_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/d4096_metal/design.json"

[files]
synth = "build/d4096_metal/flow/1_synth.v"
def = "build/d4096_metal/flow/metal.def"
gds = "build/d4096_metal/flow/metal.gds"

# The base layers and every mask from V4 up stay as the derivative has them
[frozen]
start = "build/d4096/flow/spares.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "V5", "V6", "V7", "V8", "V9", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Size of the revision
# The change reroutes nine nets: the gate's old tie net and the scan enable
# net that it joins, and for the REVISION bit the three new nets, the two
# decode nets and the released data net that feed the spares, and the tie net
# of their group. The reroute copies every other net unchanged, so no
# allowance is added.
[[goal]]
figure = "nets_rerouted"
max = 9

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

# Hold at every corner and mode, with the block's 15 ps reserve for the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.015
