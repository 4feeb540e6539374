include = ["signoff/choiseul_pds_1ghz.limits.toml", "signoff/choiseul_pds.common.toml"]
design = "build/fast/design.json"

# Release 2.1: release 2.0's layout with islands of tied-off spare cells in
# its free sites (make spare), for later changes in the metal layers. The
# function, design file and constraints are release 2.0's.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fast/synth/choiseul_pds.v"
def = "build/spare/final/choiseul_pds.def"
gds = "build/spare/final/choiseul_pds.gds"

# DROP-IN FOR RELEASE 2.0
# Every cell of release 2.0 keeps its place, the tree and the logic stay, and
# only the spares and the fill that made room for them differ.
[frozen]
start = "build/fast/vt/final/choiseul_pds.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 2.1 adds unused spare cells, tied low with open outputs, in sites that held fill; they are no logic of the design and no clock sink, and the fill under them was removed"

# GOALS
# No release 2.0 cell moves or goes (fill is not counted), and only the
# spares' tie nets are routed: 123 nets, two or three an island by the
# island table.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 123

# Setup at SS within 2 ps of release 2.0's +45.0 ps (run signoff-1ghz-ece8ed1).
[[goal]]
figure = "setup_slack_ns"
min = 0.0430
