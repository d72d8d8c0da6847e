# Corbina-HT modes of the 900 MHz grade, for release 1.2 and the layouts of release 1.3

[[mode]]
name = "func"
sdc = ["constraints/corbina_ht_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corbina_ht_900_shift.sdc"]
