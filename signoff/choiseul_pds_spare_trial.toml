include = ["signoff/choiseul_pds_1ghz.limits.toml", "signoff/choiseul_pds.common.toml"]
design = "build/fast/design.json"

# Trial metal-only change on release 2.1 (make spare-trial): a spare NAND2
# and a spare flop of the segmenter's island join the D path of
# u_segmenter.standby_bound[3]. It is no release. The function differs from
# release 2.1's, so equiv and rtl fail by design, and make spare-trial-signoff
# runs the layout and timing checks only.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/fast/synth/choiseul_pds.v"
def = "build/spare/trial/final/choiseul_pds.def"
gds = "build/spare/trial/final/choiseul_pds.gds"

# METAL-ONLY CHANGE ON RELEASE 2.1
[frozen]
start = "build/spare/final/choiseul_pds.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change reuses spare cells of release 2.1 where they stand: every cell and fill keeps its master and place, and only connections and the wires of the touched nets differ"

# GOALS
# Setup at SS keeps the 10 ps floor of release 2.0.
[[goal]]
figure = "setup_slack_ns"
min = 0.010
