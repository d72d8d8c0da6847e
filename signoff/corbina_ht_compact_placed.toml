# Corbina-HT compact slice, release 1.8's layout before the reset change
# The landing checks take the compact floorplan through global placement from
# release 1.6's RTL, which has no reset gates, and check it early against this
# configuration. The hand-off level corbina_ht_compact is the same layout
# after the reset ECO, with the reset gates' exception in its modes.

include = ["signoff/corbina_ht_compact.limits.toml", "signoff/corbina_ht_compact_bumps.toml", "signoff/corbina_ht_block.toml", "signoff/corbina_ht_modes_800.toml"]
design = "build/compact/design.json"

[files]
synth = "build/compact/flow/1_synth.v"
def = "build/compact/flow/spares.def"
gds = "build/compact/flow/spares.gds"
