# Release 1.5: the 4,096-column derivative of release 1.4
# Release 1.4's RTL at 4,096 columns with six error-line macros, in an
# outline, floorplan, grid and pin placement of its own.
include = ["signoff/corbina_ht_4096.limits.toml", "signoff/corbina_ht_4096_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/d4096/design.json"

[files]
synth = "build/d4096/flow/1_synth.v"
def = "build/d4096/flow/spares.def"
gds = "build/d4096/flow/spares.gds"

# Release 1.1's pin order on each edge, at the derivative's own positions
[frozen]
start = "build/eco/flow/eco.def"
keep = ["pin_order"]
reason = "The derivative places every pin on release 1.1's edge and in release 1.1's order along it, so the chip routes both layouts alike."

# Hold at every corner and mode, with the block's 15 ps reserve for the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.015
