# Release 1.3: spare cells in the 900 MHz grade's final layout
# The spare layout still reads release 1.2's ID, so it is signed off as the
# base of the metal revision and is not handed off alone.
include = ["signoff/corbina_ht_900.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_900.toml"]
design = "build/g900/design.json"

[files]
synth = "build/g900/flow/1_synth.v"
def = "build/spares/flow/spares.def"
gds = "build/spares/flow/spares.gds"

# Release 1.2's grade stays as it is but for the spares
[frozen]
start = "build/g900/flow/7_eco.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "The spare cells and the tie cell of each group are the only cells that the placement ECO adds; their outputs are open and their inputs tied."

# Size of the placement ECO
# 50 groups of ten spares and one tie cell
[[goal]]
figure = "cells_added"
min = 550
max = 550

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
