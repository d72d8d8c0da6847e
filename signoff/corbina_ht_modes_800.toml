# Corbina-HT modes at 800 MHz, for releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/corbina_ht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corbina_ht_shift.sdc"]
