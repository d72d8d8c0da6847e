# Release 1.6: the metal revision of release 1.4's layout
# The tile gate's test enable joined to the scan enable, and REVISION 1 in ID,
# on release 1.4's final layout with its spares.
include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/r14_metal/design.json"

[files]
synth = "build/r14_metal/flow/1_synth.v"
def = "build/r14_metal/flow/metal.def"
gds = "build/r14_metal/flow/metal.gds"

# The base layers and every mask from V4 up stay as release 1.4 has them
[frozen]
start = "build/r14/flow/spares.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "V5", "V6", "V7", "V8", "V9", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Size of the revision
# The change reroutes fourteen nets: the gate's old tie net and the scan
# enable net that it joins, and for the REVISION bit the five new nets, the
# four decode nets and the released data net that feed the spares, and the
# tie nets of the two groups. The reroute copies every other net unchanged,
# so no allowance is added.
[[goal]]
figure = "nets_rerouted"
max = 14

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

# Release 1.4's goals: power at TT on the workload at least 15% below release 1.1's 60.67 mW
[[goal]]
figure = "power_mw"
max = 51.6

# Logic power, gates and spares included, not above release 1.1's 12.5 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.5

# Setup at SS after 35 ps uncertainty and 5% OCV
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# Hold at every corner and mode, with the block's 15 ps reserve for the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.015
