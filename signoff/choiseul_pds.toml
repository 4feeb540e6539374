include = "signoff/choiseul_pds.limits.toml"
design = "design.json"

[files]
synth = "build/synth/choiseul_pds.v"
def = "build/final/choiseul_pds.def"
gds = "build/final/choiseul_pds.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "resets are asynchronous pins taken into each clock domain by two-flop synchronizers"
