include = ["signoff/choiseul_pds_1ghz.limits.toml", "signoff/choiseul_pds.common.toml"]
design = "build/window/design.json"

# Release 3.0: the 1 GHz block with the session's command window in every
# Data-In PDU (make window). The model, RTL and bench are the burst length
# copy with the patches of window/, and the design file is that copy's with
# its clock at 1.000 ns.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/window/synth/choiseul_pds.v"
def = "build/window/spare/final/choiseul_pds.def"
gds = "build/window/spare/final/choiseul_pds.gds"

# DROP-IN FOR RELEASE 2.0 AT THE PINS
# A new implementation with a 17th macro, so only the ports, the pins'
# shapes, layers and order, and the outline are held to release 2.0's final
# layout.
[frozen]
start = "build/fast/vt/final/choiseul_pds.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 keeps release 2.0's ports, pin shapes and order, and outline for the port integrator; the layout behind the pins is implemented again with the command window memory"

# GOALS
# Setup at SS keeps at least 10 ps of the closed slack, after the last stage
# that raises thresholds for leakage, as in release 2.0.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The first synthesis of release 3.0 at 1.000 ns has 50,132 cells, buffers
# and ties aside, against release 2.0's 46,866: intake's two beats, commit
# stage and held row (+1,004), the framer's digest over bytes 28 to 35
# (+872), 64 more bits in each of the 8 request queue entries (+649), the
# segmenter's copies of E (+425) and the retransmit store's (+188). The goal
# keeps later syntheses within 2% of that figure.
[[goal]]
figure = "logic_cells"
max = 51135
