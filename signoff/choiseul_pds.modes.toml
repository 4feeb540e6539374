# MODES OF RELEASE 1.x
# The 900 MHz functional constraints and the scan shift constraints. Release
# 2.0 names its own functional constraints in its configuration.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

