# Tuncurry-LZXD modes of releases 1.0 and 1.1, at the 1.0 GHz core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
