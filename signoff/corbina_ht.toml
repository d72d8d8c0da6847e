include = ["signoff/corbina_ht.limits.toml", "signoff/corbina_ht_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"
