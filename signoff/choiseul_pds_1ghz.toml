include = ["signoff/choiseul_pds_1ghz.limits.toml", "signoff/choiseul_pds.common.toml"]
design = "build/fast/design.json"

# Release 2.0: the 1 GHz speed grade (make fast). The function is release
# 1.2's: the synthesis reads the patched copy of eco/burst.mk, and the design
# file is that copy's with its clock at 1.000 ns, so the locked bench and its
# workload run at 1 GHz and power and drop are priced on 1 GHz activity.

# MODES
# Functional mode at 1 GHz. Scan shift runs at 10 ns in every release, so it
# keeps release 1.x's constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is the threshold stage's final one (make fast).
[files]
synth = "build/fast/synth/choiseul_pds.v"
def = "build/fast/vt/final/choiseul_pds.def"
gds = "build/fast/vt/final/choiseul_pds.gds"

# DROP-IN FOR RELEASE 1.3
# Everything behind the pins is implemented again, so only the ports, the
# pins' shapes, layers and order, and the outline are held to release 1.3's
# final layout.
[frozen]
start = "build/power/final/choiseul_pds.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in for release 1.3 at the port integrator: the same ports, pin shapes and order, and outline, with the layout behind the pins implemented again for 1 GHz"

# GOALS
# Synthesis may grow for the faster clock, but by no more than 10% over
# release 1.2's synthesis of the same function at 900 MHz (46,137 cells,
# buffers and ties aside, by the size check of release 1.2's configuration);
# the locked size bar allows three times that.
[[goal]]
figure = "logic_cells"
max = 50750

# Setup at SS keeps at least 10 ps of the closed slack, after the last stage
# that raises thresholds for leakage as well.
[[goal]]
figure = "setup_slack_ns"
min = 0.010
