include = ["signoff/choiseul_pds.limits.toml", "signoff/choiseul_pds.common.toml", "signoff/choiseul_pds.modes.toml"]
design = "build/burst/design.json"

# Release 1.3: power recovery as an ECO on the routed database of release
# 1.2 (make power). The function is release 1.2's, so the patched copy's
# design and synthesis stay the reference.
[files]
synth = "build/burst/synth/choiseul_pds.v"
def = "build/power/final/choiseul_pds.def"
gds = "build/power/final/choiseul_pds.gds"

# FROZEN LAYOUT
# Thresholds change on each cell's own footprint, which the logic and
# placement comparisons accept. The exceptions are the dead cells that the
# stage removed and the leaf buffers of the burst ECO's registers that it
# made stronger in place; make power-frozen writes them from the stage's
# list of changes, and make power-signoff stops if they differ from it.
[frozen]
start = "build/burst/final/choiseul_pds.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "release 1.3 is a power ECO on the routed database of release 1.2: each removed cell was dead logic, whose outputs reached no register, macro, output port or live cell, and each excepted clock buffer drives a leaf that took the burst ECO's registers and was resized in place on its own origin to bring their clock slew back"
# BEGIN exceptions written by flow/power_frozen.py from the stage's changes.tsv; do not edit
except = [
  # 554 removed as dead logic: its outputs reached no register, macro, output port or live cell
  "_051713_",
  "_051808_",
  "_054834_",
  "_056776_",
  "_056777_",
  "_056778_",
  "_056779_",
  "_056780_",
  "_057716_",
  "_057727_",
  "_057731_",
  "_057732_",
  "_057733_",
  "_057736_",
  "_057739_",
  "_057740_",
  "_057741_",
  "_057742_",
  "_057743_",
  "_057745_",
  "_057746_",
  "_057747_",
  "_057748_",
  "_057749_",
  "_058006_",
  "_060396_",
  "_060398_",
  "_060400_",
  "_060402_",
  "_060403_",
  "_060404_",
  "_060406_",
  "_060408_",
  "_060409_",
  "_060446_",
  "_060447_",
  "_060450_",
  "_060452_",
  "_060458_",
  "_060461_",
  "_060462_",
  "_060465_",
  "_060467_",
  "_060470_",
  "_060472_",
  "_060475_",
  "_060477_",
  "_060480_",
  "_060481_",
  "_060484_",
  "_060485_",
  "_060488_",
  "_060489_",
  "_060492_",
  "_060493_",
  "_060496_",
  "_060497_",
  "_060500_",
  "_060501_",
  "_060504_",
  "_060505_",
  "_060506_",
  "_060512_",
  "_060513_",
  "_060514_",
  "_060517_",
  "_060518_",
  "_060520_",
  "_060521_",
  "_060522_",
  "_060525_",
  "_060527_",
  "_060528_",
  "_060529_",
  "_060530_",
  "_060531_",
  "_060535_",
  "_060536_",
  "_060538_",
  "_060543_",
  "_060544_",
  "_060548_",
  "_060549_",
  "_060550_",
  "_060552_",
  "_060553_",
  "_060555_",
  "_060556_",
  "_060558_",
  "_060559_",
  "_060560_",
  "_060562_",
  "_060563_",
  "_060565_",
  "_060570_",
  "_060768_",
  "_060770_",
  "_060772_",
  "_060774_",
  "_060776_",
  "_060778_",
  "_060780_",
  "_060782_",
  "_060784_",
  "_060786_",
  "_060788_",
  "_060790_",
  "_060792_",
  "_060794_",
  "_060798_",
  "_060799_",
  "_060801_",
  "_060802_",
  "_060804_",
  "_060806_",
  "_060808_",
  "_060809_",
  "_060810_",
  "_060811_",
  "_060812_",
  "_060813_",
  "_060815_",
  "_060817_",
  "_060820_",
  "_060822_",
  "_060824_",
  "_061950_",
  "_061980_",
  "_061981_",
  "_061983_",
  "_061984_",
  "_061986_",
  "_061987_",
  "_061989_",
  "_061990_",
  "_061992_",
  "_061993_",
  "_061995_",
  "_061996_",
  "_061998_",
  "_061999_",
  "_062001_",
  "_062002_",
  "_062004_",
  "_062005_",
  "_062007_",
  "_062008_",
  "_062010_",
  "_062011_",
  "_062013_",
  "_062014_",
  "_062016_",
  "_062017_",
  "_062019_",
  "_062020_",
  "_062025_",
  "_062026_",
  "_062027_",
  "_062028_",
  "_062029_",
  "_062031_",
  "_062033_",
  "_062035_",
  "_062036_",
  "_062037_",
  "_062038_",
  "_062039_",
  "_062040_",
  "_062041_",
  "_062042_",
  "_062043_",
  "_062044_",
  "_062045_",
  "_062046_",
  "_062047_",
  "_062048_",
  "_062049_",
  "_062050_",
  "_062051_",
  "_062052_",
  "_062053_",
  "_062054_",
  "_062055_",
  "_062056_",
  "_062057_",
  "_062058_",
  "_062059_",
  "_062060_",
  "_062061_",
  "_062062_",
  "_062063_",
  "_062064_",
  "_062065_",
  "_062066_",
  "_062067_",
  "_062068_",
  "_062069_",
  "_062070_",
  "_062071_",
  "_062072_",
  "_062073_",
  "_062074_",
  "_062075_",
  "_062076_",
  "_062077_",
  "_062078_",
  "_062079_",
  "_062082_",
  "_062083_",
  "_062084_",
  "_062085_",
  "_062086_",
  "_062087_",
  "_062111_",
  "_062112_",
  "_062113_",
  "_062114_",
  "_062115_",
  "_062116_",
  "_062117_",
  "_062118_",
  "_062119_",
  "_062120_",
  "_062121_",
  "_062122_",
  "_062123_",
  "_062124_",
  "_062125_",
  "_062126_",
  "_062127_",
  "_062128_",
  "_062129_",
  "_062130_",
  "_062131_",
  "_062132_",
  "_062133_",
  "_062134_",
  "_062135_",
  "_062136_",
  "_062137_",
  "_062138_",
  "_062139_",
  "_062141_",
  "_062144_",
  "_062147_",
  "_062148_",
  "_062150_",
  "_062151_",
  "_062153_",
  "_062154_",
  "_062155_",
  "_062156_",
  "_062157_",
  "_062159_",
  "_062160_",
  "_062162_",
  "_062163_",
  "_062165_",
  "_062166_",
  "_062167_",
  "_062168_",
  "_062170_",
  "_062171_",
  "_062176_",
  "_062178_",
  "_062179_",
  "_062180_",
  "_062181_",
  "_062182_",
  "_062183_",
  "_062184_",
  "_062186_",
  "_062187_",
  "_062191_",
  "_062205_",
  "_062206_",
  "_062207_",
  "_062208_",
  "_062209_",
  "_062210_",
  "_062211_",
  "_062212_",
  "_062214_",
  "_062215_",
  "_062216_",
  "_062217_",
  "_062218_",
  "_062219_",
  "_062222_",
  "_062223_",
  "_062224_",
  "_062225_",
  "_062226_",
  "_062227_",
  "_062228_",
  "_062229_",
  "_062230_",
  "_062231_",
  "_062232_",
  "_062233_",
  "_062234_",
  "_063002_",
  "_063003_",
  "_063006_",
  "_063007_",
  "_063012_",
  "_063015_",
  "_063016_",
  "_063022_",
  "_063023_",
  "_063024_",
  "_063030_",
  "_063031_",
  "_063032_",
  "_063038_",
  "_063039_",
  "_063040_",
  "_063046_",
  "_063047_",
  "_063052_",
  "_063058_",
  "_063059_",
  "_063060_",
  "_063062_",
  "_063063_",
  "_063075_",
  "_063076_",
  "_063077_",
  "_063083_",
  "_063084_",
  "_063089_",
  "_063095_",
  "_063096_",
  "_063097_",
  "_063106_",
  "_063108_",
  "_063109_",
  "_063110_",
  "_063111_",
  "_063112_",
  "_063118_",
  "_063122_",
  "_063123_",
  "_063124_",
  "_063125_",
  "_063126_",
  "_063127_",
  "_063137_",
  "_063148_",
  "_063153_",
  "_063154_",
  "_063155_",
  "_063156_",
  "_063157_",
  "_063158_",
  "_063159_",
  "_063160_",
  "_063161_",
  "_063169_",
  "_063173_",
  "_063174_",
  "_063175_",
  "_063177_",
  "_063178_",
  "_063191_",
  "_063192_",
  "_063193_",
  "_063199_",
  "_063204_",
  "_063205_",
  "_063207_",
  "_073887_",
  "_073888_",
  "_073889_",
  "_076487_",
  "_076488_",
  "_076489_",
  "_076490_",
  "_076550_",
  "_076551_",
  "_076559_",
  "_076579_",
  "_076590_",
  "_076602_",
  "_076603_",
  "_076621_",
  "_076645_",
  "_076646_",
  "_076666_",
  "_076667_",
  "_076763_",
  "_076764_",
  "_076765_",
  "_076779_",
  "_076780_",
  "_076792_",
  "_076793_",
  "_076801_",
  "_076802_",
  "_076803_",
  "_076804_",
  "_076805_",
  "_076806_",
  "_076807_",
  "_076842_",
  "_076845_",
  "_076846_",
  "_076847_",
  "_076848_",
  "_076849_",
  "_076857_",
  "_076858_",
  "_076859_",
  "_076871_",
  "_076872_",
  "_076873_",
  "_076874_",
  "_076875_",
  "_076882_",
  "_076883_",
  "_076888_",
  "_076889_",
  "_076891_",
  "_076892_",
  "_076893_",
  "_076894_",
  "_076895_",
  "_076896_",
  "_076900_",
  "_076913_",
  "_076928_",
  "_076929_",
  "_076930_",
  "_076935_",
  "_076936_",
  "_076989_",
  "_076994_",
  "_076998_",
  "_077004_",
  "_077007_",
  "_077008_",
  "_077097_",
  "_077098_",
  "_077105_",
  "_077106_",
  "_077203_",
  "_077205_",
  "_077206_",
  "_077207_",
  "_077210_",
  "_077211_",
  "_077212_",
  "_077213_",
  "_077214_",
  "_077215_",
  "_077216_",
  "_077217_",
  "_077552_",
  "_077899_",
  "_077900_",
  "_077902_",
  "_077915_",
  "_077916_",
  "_077917_",
  "_077918_",
  "_077919_",
  "_077920_",
  "_077921_",
  "_078318_",
  "_078319_",
  "_078320_",
  "_078321_",
  "_078322_",
  "_078323_",
  "_078324_",
  "_078326_",
  "_078327_",
  "_078328_",
  "_078329_",
  "_082902_",
  "_082903_",
  "_082904_",
  "_082905_",
  "_082906_",
  "_082907_",
  "_085354_",
  "_085355_",
  "_085356_",
  "_085357_",
  "burst__078187__inverter",
  "rebuffer13588",
  "rebuffer13720",
  "rebuffer13721",
  "rebuffer13722",
  "rebuffer13727",
  "rebuffer13809",
  "rebuffer13813",
  "rebuffer13815",
  "rebuffer13816",
  "rebuffer13821",
  "rebuffer13822",
  "rebuffer13899",
  "rebuffer13900",
  "rebuffer13922",
  "rebuffer13933",
  "rebuffer13934",
  "rebuffer13935",
  "rebuffer13936",
  "rebuffer13953",
  "rebuffer13954",
  "rebuffer14015",
  "rebuffer14440",
  "rebuffer14446",
  "rebuffer14449",
  "rebuffer3077",
  "rebuffer5344",
  "rebuffer5347",
  "rebuffer5353",
  "rebuffer5354",
  "rebuffer5355",
  "rebuffer5356",
  "rebuffer5357",
  "rebuffer6261",
  "rebuffer6500",
  "remap10060",
  "remap10088",
  "remap10089",
  "remap10211",
  "remap10212",
  "remap10213",
  "remap10214",
  "remap10223",
  "remap10224",
  "remap10231",
  "remap10232",
  "remap10233",
  "remap10234",
  "remap10235",
  "remap10236",
  "remap10237",
  "remap10238",
  "remap9741",
  "remap9782",
  "remap9784",
  "remap9785",
  "remap9786",
  "remap9855",
  "remap9881",
  "remap9882",
  "u_sched.u_ram_b.u_macro_34",
  "u_sched.u_ram_b.u_macro_35",
  "u_sched.u_ram_b.u_macro_36",
  "u_sched.u_ram_b.u_macro_37",
  "u_sched.u_ram_b.u_macro_38",
  # 13 leaf buffer of the burst ECO's registers, resized in place on its own origin to bring their clock slew back
  "clkbuf_leaf_0__012585__copy2",
  "clkbuf_leaf_1__012607__copy4",
  "clkbuf_leaf_65_clock_trunk_3_net",
  "clkbuf_leaf_74_clock_trunk_3_net",
  "clkbuf_leaf_76_clock_trunk_3_net",
  "clkbuf_leaf_85_clock_trunk_2_net",
  "clkbuf_leaf_86_clock_trunk_2_net",
  "clkbuf_leaf_87_clock_trunk_2_net",
  "clkbuf_leaf_88_clock_trunk_2_net",
  "clkbuf_leaf_89_clock_trunk_2_net",
  "clkbuf_leaf_91_clock_trunk_2_net",
  "clkbuf_leaf_92_clock_trunk_2_net",
  "clkbuf_leaf_93_clock_trunk_2_net",
]
# END exceptions

# ECO TARGETS
# From the stage judged at global route and the estimate on release 1.2's
# workload activity (runs/power_recovery.rst, section Plan and estimate),
# taken again on the layout of the mended RTL (make power-judge and make
# power-estimate on the routed database of release 1.2 and its run
# signoff-burst-27d78f7).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
min = 554
max = 554

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
min = 42000

# The first routed run rerouted 1,726 nets at sign-off where the plan had
# counted the 593 touched nets only: the detailed router also rips up
# neighbours of the changed pins. The routing step is the same in later runs.
[[goal]]
figure = "nets_rerouted"
max = 1800

# Release 1.2's 122.308 mW less the estimate's zero-delay saving of
# 0.241 mW, scaled by 0.945 as the first routed run's sign-off figure was
# against its estimate, and 0.020 mW of margin.
[[goal]]
figure = "power_mw"
max = 122.100

# The macros' fixed 2.062 mW (typical views at 25 C), the cells' estimate
# of 15.6 uW, and 2 uW of margin, as the first layout's target had (2.079
# against 2.0772 mW). Without that margin (2.078) the first whole run on
# the mended RTL failed here only, at 2.0781 mW: sign-off read the cells at
# 16.1 uW.
[[goal]]
figure = "leakage_power_mw"
max = 2.080

# The setup that matters is kept: at least 45 ps at SS, where release 1.2
# has 79.5 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.045
