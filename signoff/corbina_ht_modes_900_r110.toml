# Corbina-HT modes of the 900 MHz grade, for the layout of release 1.10 with the reset gates

[[mode]]
name = "func"
sdc = ["constraints/corbina_ht_900_func.sdc", "constraints/corbina_ht_reset_gates.sdc", "constraints/corbina_ht_axil_reset_gate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corbina_ht_900_shift.sdc", "constraints/corbina_ht_reset_gates.sdc"]
