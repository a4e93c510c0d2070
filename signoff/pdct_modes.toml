# Modes of the 850 MHz part
[[mode]]
name = "func"
sdc = ["constraints/pdct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdct_shift.sdc"]
