# Release 1.6: the metal revision of release 1.4's layout
# The tile gate's test enable joined to the scan enable, and REVISION 1 in ID,
# on release 1.4's final layout with its spares. Release 1.9's reset change
# and release 1.10's power-up change follow as ECOs on the revision's layout.
include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800_r110.toml"]
design = "build/r14_metal/design.json"

[files]
synth = "build/r14_metal/flow/powerup/1_synth.v"
def = "build/r14_metal/flow/powerup/powerup.def"
gds = "build/r14_metal/flow/powerup/powerup.gds"

# Every cell of the metal revision keeps its place, with the clock tree, pins
# and outline. The masks that the metal revision held are checked on its own
# layout (make r14-metal-checks).
[frozen]
start = "build/r14_metal/flow/metal.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "The reset and power-up ECOs place their new cells in the fill's room and move, resize or remove no cell of the revision, its clock tree, pins or outline."

# Size of the reset and power-up ECOs
# The reset ECO's cone script adds the seven output gates and the window
# request's cone into the memory window's state (its state, response and the
# five access strobes), and repair adds the buffers counted in its summary.
# The power-up ECO adds one gate to each of the five AXI4-Lite outputs. No
# cell of the revision moves, changes size or goes.
[[goal]]
figure = "cells_added"
max = 37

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
