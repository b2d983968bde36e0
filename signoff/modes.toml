# modes of the 1.45 GHz grade (releases 1.0 to 2.0): the period file goes ahead of the
# functional constraints, which take the core clock's period and its bounds from it
[[mode]]
name = "func"
sdc = ["constraints/period.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
