# Corbina-HT modes at 800 MHz, for the layouts of release 1.10 with the reset gates

[[mode]]
name = "func"
sdc = ["constraints/corbina_ht_func.sdc", "constraints/corbina_ht_reset_gates.sdc", "constraints/corbina_ht_axil_reset_gate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corbina_ht_shift.sdc", "constraints/corbina_ht_reset_gates.sdc"]
