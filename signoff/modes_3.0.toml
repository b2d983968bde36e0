# modes of the 1.55 GHz grade (release 3.0): the same constraints with release 3.0's period
[[mode]]
name = "func"
sdc = ["constraints/period_3.0.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
