include = ["signoff/choiseul_pds.limits.toml", "signoff/choiseul_pds.common.toml", "signoff/choiseul_pds.modes.toml"]
design = "build/burst/design.json"

# Release 1.2: the burst length change of eco/burst, applied as a functional
# ECO on the routed database of release 1.1 (make burst).
[files]
synth = "build/burst/synth/choiseul_pds.v"
def = "build/burst/final/choiseul_pds.def"
gds = "build/burst/final/choiseul_pds.gds"

# FROZEN LAYOUT
# The ECO adds cells in free sites and moves none of the release's. Its new
# registers are the only new clock sinks: the limit and count of the
# sequence on the standby and running paths, the sequence-end bit of the
# segment queue and of each record register, the DMA request entries' copy
# of it, and the scheduler's settings bits [43:39]. make burst-patch lists
# them in build/burst/patch/summary.json.
[frozen]
start = "build/final/choiseul_pds.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_segmenter.gen_bound*", "u_segmenter.standby_bound*", "u_segmenter.run_limit*", "u_segmenter.standby_limit*",
  "u_segmenter.first[29]$_SDFFE_PP0P_", "u_segmenter.second[29]$_SDFFE_PP0P_",
  "u_segmenter.standby_first[29]$_SDFFE_PP0P_", "u_segmenter.standby_second[29]$_SDFFE_PP0P_",
  "u_segmenter.record_seq_end$_SDFF_PP0_", "u_rtx_store.record_seq_end$_SDFF_PP0_", "u_framer.record_seq_end$_SDFF_PP0_",
  "u_dma_req.g_entry[*].entry_word[175]$_SDFF_PP0_",
  "u_sched.turn_settings[39]$_SDFF_PP0_", "u_sched.turn_settings[40]$_SDFF_PP0_", "u_sched.turn_settings[41]$_SDFF_PP0_",
  "u_sched.turn_settings[42]$_SDFF_PP0_", "u_sched.turn_settings[43]$_SDFF_PP0_",
]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1; the registers excepted are the change's new clock sinks, clocked from leaf nets of the release's tree"

# ECO TARGETS
# From the patch and a trial of the stage before the recorded run: 1,682
# cells and 2,677 touched nets from the patch, about 1,030 cells that the
# repair adds to meet the limits and timing, and the nets that those split.
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4500
