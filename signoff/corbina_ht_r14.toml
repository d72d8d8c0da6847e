# Release 1.4: the 800 MHz grade laid out anew for power and area
# Release 1.1's function with memory clock gates, in release 1.1's outline,
# pins and grid, with spare cells.
include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/r14/design.json"

[files]
synth = "build/r14/flow/1_synth.v"
def = "build/r14/flow/spares.def"
gds = "build/r14/flow/spares.gds"

# Release 1.1's outline and pins stay, so the chip can place either layout
[frozen]
start = "build/eco/flow/eco.def"
keep = ["pins", "pin_order", "outline"]

# Power at TT on the workload, at least 15% below release 1.1's 60.67 mW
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
