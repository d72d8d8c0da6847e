# Release 1.7: the 900 MHz grade laid out anew for power
# Release 1.6's RTL with GRADE 1 and REVISION 2, its memory clock gates and
# release 1.4's levers, in release 1.1's outline, pins and grid, with spare cells,
# and releases 1.9's and 1.10's reset changes by ECOs on that layout.
include = ["signoff/corbina_ht_900.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_900_r110.toml"]
design = "build/r17/design.json"

[files]
synth = "build/r17/flow/powerup/1_synth.v"
def = "build/r17/flow/powerup/powerup.def"
gds = "build/r17/flow/powerup/powerup.gds"

# Release 1.1's outline and pins stay, so the chip can place either grade's layout
[frozen]
start = "build/eco/flow/eco.def"
keep = ["pins", "pin_order", "outline"]

# Power at TT on the workload, a quarter below the metal revision's 68.23 mW
[[goal]]
figure = "power_mw"
max = 51.0

# Logic power, gates and spares included, not above the metal revision's
# 14.25 mW (68.23 less 53.98 mW of macros, run metal-power-01), rounded down
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.2

# Hold at every corner and mode, with the block's 15 ps reserve for the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.015

# Setup at SS after 35 ps uncertainty and 5% OCV
[[goal]]
figure = "setup_slack_ns"
min = 0.025
