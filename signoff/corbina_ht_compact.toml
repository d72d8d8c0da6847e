# Release 1.8: the 800 MHz grade in a compact outline
# Release 1.6's RTL with GRADE 0 and REVISION 2 and release 1.7's levers, in
# an outline at most 300 um wide with its own floorplan, grid, bumps and pins,
# and releases 1.9's and 1.10's reset changes by ECOs on that layout.
include = ["signoff/corbina_ht_compact.limits.toml", "signoff/corbina_ht_compact_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800_r110.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/flow/powerup/1_synth.v"
def = "build/compact/flow/powerup/powerup.def"
gds = "build/compact/flow/powerup/powerup.gds"

# Release 1.1's pin order on each edge, at the compact outline's own positions
[frozen]
start = "build/eco/flow/eco.def"
keep = ["pin_order"]
reason = "The compact slice places every pin on release 1.1's edge and in release 1.1's order along it, so the chip routes it like the 800 MHz block."

# Outline fixed at 299.70 x 213.84 um (64,087.8 um2), inside the release's
# bound of 64,300 um2 (300 x 214.3 um, a 300 x 250 um slot on the bump grid)
[[goal]]
figure = "die_area_um2"
min = 64080
max = 64096

# Power at TT on the workload, not above the 800 MHz hand-off's 42.95 mW
[[goal]]
figure = "power_mw"
max = 42.95

# Logic power, gates and spares included, not above the 800 MHz hand-off's 11.88 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.88

# Setup at SS after 35 ps uncertainty and 5% OCV
[[goal]]
figure = "setup_slack_ns"
min = 0.025

# Hold at every corner and mode, with the block's 15 ps reserve for the chip
[[goal]]
figure = "hold_slack_ns"
min = 0.015
