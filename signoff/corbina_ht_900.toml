# Release 1.2: the 900 MHz grade, release 1.1's RTL laid out anew
include = ["signoff/corbina_ht_900.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_900.toml"]
design = "build/g900/design.json"

[files]
synth = "build/g900/flow/1_synth.v"
def = "build/g900/flow/7_eco.def"
gds = "build/g900/flow/7_eco.gds"

# Release 1.1's outline and pins, so that the chip takes either grade
[frozen]
start = "build/eco/flow/eco.def"
keep = ["pins", "pin_order", "outline"]
