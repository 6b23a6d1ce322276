# Platform and modes of releases 1.0.4 and 1.1, both at 1.0 GHz

# the seven-metal set-up built from the kit by flow/tech.tcl
[platform]
lef = ["build/flow/tech/tech.lef", "build/flow/tech/cells_LVT.lef", "build/flow/tech/cells_RVT.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
