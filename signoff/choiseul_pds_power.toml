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
  # 507 removed as dead logic: its outputs reached no register, macro, output port or live cell
  "_050812_",
  "_050909_",
  "_055118_",
  "_055119_",
  "_055120_",
  "_055121_",
  "_055122_",
  "_058949_",
  "_058950_",
  "_058953_",
  "_058954_",
  "_058957_",
  "_058958_",
  "_058960_",
  "_058962_",
  "_058965_",
  "_058966_",
  "_058969_",
  "_058970_",
  "_058973_",
  "_058974_",
  "_058977_",
  "_058978_",
  "_058981_",
  "_058982_",
  "_058985_",
  "_058986_",
  "_058988_",
  "_058991_",
  "_058992_",
  "_058994_",
  "_058997_",
  "_058998_",
  "_058999_",
  "_059002_",
  "_059003_",
  "_059004_",
  "_059007_",
  "_059008_",
  "_059014_",
  "_059015_",
  "_059016_",
  "_059021_",
  "_059027_",
  "_059028_",
  "_059030_",
  "_059031_",
  "_059033_",
  "_059034_",
  "_059036_",
  "_059040_",
  "_059041_",
  "_059042_",
  "_059044_",
  "_059045_",
  "_059046_",
  "_059047_",
  "_059049_",
  "_059050_",
  "_059051_",
  "_059054_",
  "_059055_",
  "_059057_",
  "_059061_",
  "_059062_",
  "_059290_",
  "_059292_",
  "_059294_",
  "_059296_",
  "_059298_",
  "_059300_",
  "_059302_",
  "_059304_",
  "_059306_",
  "_059308_",
  "_059310_",
  "_059312_",
  "_059314_",
  "_059316_",
  "_059320_",
  "_059321_",
  "_059322_",
  "_059324_",
  "_059325_",
  "_059326_",
  "_059327_",
  "_059328_",
  "_059329_",
  "_059330_",
  "_059331_",
  "_059332_",
  "_059335_",
  "_059336_",
  "_059337_",
  "_059338_",
  "_059339_",
  "_059340_",
  "_059341_",
  "_059342_",
  "_059344_",
  "_060084_",
  "_060086_",
  "_060087_",
  "_060089_",
  "_060090_",
  "_060092_",
  "_060093_",
  "_060095_",
  "_060096_",
  "_060098_",
  "_060099_",
  "_060101_",
  "_060102_",
  "_060104_",
  "_060105_",
  "_060107_",
  "_060108_",
  "_060110_",
  "_060111_",
  "_060113_",
  "_060114_",
  "_060116_",
  "_060117_",
  "_060119_",
  "_060120_",
  "_060122_",
  "_060123_",
  "_060125_",
  "_060126_",
  "_060131_",
  "_060132_",
  "_060133_",
  "_060134_",
  "_060135_",
  "_060136_",
  "_060138_",
  "_060139_",
  "_060141_",
  "_060142_",
  "_060143_",
  "_060144_",
  "_060146_",
  "_060147_",
  "_060148_",
  "_060149_",
  "_060150_",
  "_060151_",
  "_060152_",
  "_060153_",
  "_060154_",
  "_060155_",
  "_060156_",
  "_060157_",
  "_060158_",
  "_060159_",
  "_060162_",
  "_060163_",
  "_060164_",
  "_060165_",
  "_060166_",
  "_060167_",
  "_060168_",
  "_060169_",
  "_060170_",
  "_060171_",
  "_060172_",
  "_060173_",
  "_060174_",
  "_060175_",
  "_060176_",
  "_060198_",
  "_060199_",
  "_060200_",
  "_060201_",
  "_060203_",
  "_060204_",
  "_060205_",
  "_060207_",
  "_060208_",
  "_060209_",
  "_060210_",
  "_060212_",
  "_060213_",
  "_060214_",
  "_060215_",
  "_060217_",
  "_060218_",
  "_060219_",
  "_060220_",
  "_060221_",
  "_060224_",
  "_060225_",
  "_060226_",
  "_060228_",
  "_060231_",
  "_060232_",
  "_060234_",
  "_060235_",
  "_060237_",
  "_060238_",
  "_060240_",
  "_060241_",
  "_060244_",
  "_060245_",
  "_060247_",
  "_060248_",
  "_060252_",
  "_060253_",
  "_060254_",
  "_060255_",
  "_060258_",
  "_060259_",
  "_060260_",
  "_060264_",
  "_060266_",
  "_060267_",
  "_060268_",
  "_060269_",
  "_060274_",
  "_060276_",
  "_060277_",
  "_060278_",
  "_060285_",
  "_060287_",
  "_060288_",
  "_060294_",
  "_060295_",
  "_060298_",
  "_060299_",
  "_060311_",
  "_060312_",
  "_060313_",
  "_060314_",
  "_060315_",
  "_060316_",
  "_060317_",
  "_060318_",
  "_060319_",
  "_060320_",
  "_060321_",
  "_060322_",
  "_060323_",
  "_060324_",
  "_060327_",
  "_060329_",
  "_060330_",
  "_060332_",
  "_060333_",
  "_060334_",
  "_060335_",
  "_060336_",
  "_060337_",
  "_060338_",
  "_060339_",
  "_060340_",
  "_060341_",
  "_060342_",
  "_061082_",
  "_061083_",
  "_061084_",
  "_061086_",
  "_061087_",
  "_061088_",
  "_061089_",
  "_061095_",
  "_061101_",
  "_061102_",
  "_061108_",
  "_061109_",
  "_061110_",
  "_061114_",
  "_061115_",
  "_061116_",
  "_061122_",
  "_061123_",
  "_061124_",
  "_061125_",
  "_061130_",
  "_061135_",
  "_061136_",
  "_061137_",
  "_061139_",
  "_061140_",
  "_061151_",
  "_061152_",
  "_061158_",
  "_061159_",
  "_061160_",
  "_061164_",
  "_061165_",
  "_061166_",
  "_061175_",
  "_061185_",
  "_061186_",
  "_061188_",
  "_061194_",
  "_061195_",
  "_061196_",
  "_061197_",
  "_061203_",
  "_061204_",
  "_061205_",
  "_061206_",
  "_061214_",
  "_061225_",
  "_061226_",
  "_061227_",
  "_061233_",
  "_061234_",
  "_061235_",
  "_061239_",
  "_061240_",
  "_061241_",
  "_061242_",
  "_061250_",
  "_061251_",
  "_061252_",
  "_061263_",
  "_061265_",
  "_061272_",
  "_061273_",
  "_061278_",
  "_061279_",
  "_061284_",
  "_061285_",
  "_071880_",
  "_071881_",
  "_071882_",
  "_071883_",
  "_074580_",
  "_074581_",
  "_074582_",
  "_074812_",
  "_074822_",
  "_074824_",
  "_074870_",
  "_074871_",
  "_074872_",
  "_074879_",
  "_074886_",
  "_074893_",
  "_074894_",
  "_074907_",
  "_074918_",
  "_074942_",
  "_074943_",
  "_074954_",
  "_074969_",
  "_074980_",
  "_074981_",
  "_074992_",
  "_074995_",
  "_074999_",
  "_075000_",
  "_075001_",
  "_075049_",
  "_075056_",
  "_075071_",
  "_075073_",
  "_075079_",
  "_075080_",
  "_075081_",
  "_075085_",
  "_075087_",
  "_075088_",
  "_075089_",
  "_075090_",
  "_075091_",
  "_075095_",
  "_075100_",
  "_075101_",
  "_075109_",
  "_075111_",
  "_075114_",
  "_075115_",
  "_075116_",
  "_075117_",
  "_075118_",
  "_075132_",
  "_075136_",
  "_075139_",
  "_075142_",
  "_075161_",
  "_075162_",
  "_075163_",
  "_075164_",
  "_075165_",
  "_075260_",
  "_075261_",
  "_075271_",
  "_075272_",
  "_075279_",
  "_075280_",
  "_075281_",
  "_075283_",
  "_075363_",
  "_075365_",
  "_075372_",
  "_075479_",
  "_075480_",
  "_075483_",
  "_075484_",
  "_075485_",
  "_075486_",
  "_075487_",
  "_075488_",
  "_075489_",
  "_075490_",
  "_075491_",
  "_075492_",
  "_075493_",
  "_075788_",
  "_076162_",
  "_076166_",
  "_076175_",
  "_076182_",
  "_076183_",
  "_076184_",
  "_076185_",
  "_076186_",
  "_076187_",
  "_076188_",
  "_076189_",
  "_076190_",
  "_076191_",
  "_076578_",
  "_076580_",
  "_076581_",
  "_076582_",
  "_076583_",
  "_076584_",
  "_076585_",
  "_076586_",
  "_076587_",
  "_076588_",
  "_076589_",
  "_076590_",
  "_076591_",
  "_076592_",
  "_081462_",
  "_081464_",
  "_081465_",
  "_081466_",
  "_081467_",
  "_081468_",
  "_081469_",
  "_083928_",
  "_083970_",
  "rebuffer13372",
  "rebuffer13439",
  "rebuffer13479",
  "rebuffer13485",
  "rebuffer13487",
  "rebuffer13567",
  "rebuffer13576",
  "rebuffer13648",
  "rebuffer13650",
  "rebuffer13651",
  "rebuffer13652",
  "rebuffer14167",
  "rebuffer14198",
  "rebuffer14558",
  "rebuffer3084",
  "rebuffer5216",
  "rebuffer5234",
  "rebuffer5236",
  "rebuffer5237",
  "rebuffer5243",
  "rebuffer5937",
  "rebuffer6154",
  "rebuffer7069",
  "rebuffer7071",
  "rebuffer7963",
  "remap10168",
  "remap10169",
  "remap10170",
  "remap10171",
  "remap10174",
  "remap10175",
  "remap10182",
  "remap10183",
  "remap10188",
  "remap10189",
  "remap10197",
  "remap10198",
  "remap10199",
  "remap10200",
  "remap10205",
  "remap10206",
  "remap10207",
  "remap10208",
  "remap10220",
  "remap10221",
  "remap8412",
  "remap8413",
  "remap8435",
  "remap8479",
  "remap8484",
  "remap9927",
  "remap9928",
  "remap9951",
  "remap9952",
  "u_sched.u_ram_b.u_macro_34",
  "u_sched.u_ram_b.u_macro_35",
  "u_sched.u_ram_b.u_macro_36",
  "u_sched.u_ram_b.u_macro_37",
  "u_sched.u_ram_b.u_macro_38",
  # 11 leaf buffer of the burst ECO's registers, resized in place on its own origin to bring their clock slew back
  "clkbuf_leaf_80_clock_trunk_3_net",
  "clkbuf_leaf_82_clock_trunk_3_net",
  "clkbuf_leaf_87_clock_trunk_2_net",
  "clkbuf_leaf_88_clock_trunk_2_net",
  "clkbuf_leaf_91_clock_trunk_2_net",
  "clkbuf_leaf_92_clock_trunk_2_net",
  "clkbuf_leaf_93_clock_trunk_2_net",
  "clkbuf_leaf_94_clock_trunk_2_net",
  "clkbuf_leaf_95_clock_trunk_2_net",
  "clkbuf_leaf_96_clock_trunk_2_net",
  "clkbuf_leaf_97_clock_trunk_3_net",
]
# END exceptions

# ECO TARGETS
# From the stage judged at global route and the estimate on release 1.2's
# workload activity (runs/power_recovery.rst, section Plan and estimate).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
min = 507
max = 507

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

# Release 1.2's 122.120 mW less the estimate's zero-delay saving of
# 0.244 mW, scaled by 0.945 as the first routed run's sign-off figure was
# against its estimate, and 0.021 mW of margin.
[[goal]]
figure = "power_mw"
max = 121.910

# The macros' fixed 2.062 mW (typical views at 25 C) and the cells'
# estimate of 15.2 uW, rounded up.
[[goal]]
figure = "leakage_power_mw"
max = 2.079

# The setup that matters is kept: at least 45 ps at SS, where release 1.2
# has 52.4 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.045
