run,record,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow tracks,DRC markers,cell area um2,note
cts-stock,clock_tree.rst,cts,,,,,,,"stock tree: clk 380.3 to 404.6 ps, clk_ctl 655 ps"
cts-trunk-taps,clock_tree.rst,cts,,,,,,,"trunk taps built as separate trees: skew 283.1 ps"
cts-trunk-balanced,clock_tree.rst,cts,,,,,,,"trunk kept, one balanced tree: clk 329.6 to 365.4 ps"
cts-gates,clock_tree.rst,cts,,,,,,,"divider off during the build, large gates ICGx4, root BUFx12f: clk 301.9 to 337.4 ps"
cts-sram-gated,clock_tree.rst,cts,+27.8,0.0,-245.1,,,,"SRAMs hung on leaf parents, some gated: skew 104.6 ps"
cts-divider-scan,clock_tree.rst,cts,+27.1,0.0,-246.7,,,,"divider's scan load unbuffered"
cts-final-structure,clock_tree.rst,cts,+37.3,0.0,+9.9,,,,"divider scan load on its own buffer"
grt-reserve-25,global_route.rst,global route,+22.5,0.0,+10.4,0 (34 edges in reserve),,,
grt-reserve-20,global_route.rst,global route,+22.4,0.0,+10.1,0 (6 edges in reserve),,,
route-double-width,trunk_rule.rst,detailed route,,,,0,8,,"8374 um of ruled wire written as taper"
main-abutting-macros,stacked_macros.rst,detailed route,+26.5,0.0,+10.0,0 (9 in reserve),8,8363.6,"ECO stops: extraction refuses 2 shorts"
gap-signoff-1,signoff.rst,sign-off,+46.3,0.0,-27.9,0 (16 in reserve),0,8280.6,"hold misses in shift mode only; IR 12.5 %"
gap-bypass-trunk,clock_tree.rst,final,+47.3,0.0,+8.1,0 (9 in reserve),0,,"test bypass on a trunk net: clk insertion 353.7 ps"
gap-signoff-2,signoff.rst,sign-off,+34.7,0.0,+4.7,0 (6 in reserve),0,8381.8,"dense grid: IR passes; V6 spacing in the macro grid's vias fails DRC"
release-e1efed6,signoff.rst,sign-off,+72.5,0.0,+4.8,0,0,8448.2,"SIGNOFF PASS; IR 1.04 %"
handoff-6c916ff,handoff.rst,hand-off,,,,,,,"abstract layers open: 504 west and east pins on M4, pin script M6; model minus flat at data ports -47.3 ps SS, -25.0 ps FF; reset pins +284.3 ps SS, +170.4 ps FF and axi_clk without an arc in the model (open)"
nw-previous,northwest_floorplan.rst,eco,+61.1,0.0,+9.3,0 (5 in reserve),0,,"previous floorplan rebuilt: global route +40.6/+10.0 ps, 745269 um; u_rtx_store.u_ram1 read from behind (106 against 28)"
nw-first-stack-east,northwest_floorplan.rst,global route,+19.7,0.0,+10.0,0 (10 in reserve),,,"first descriptor stack turned east only: 750462 um; task slot 1 read from behind (89 against 40)"
nw-channel-36,northwest_floorplan.rst,global route,+47.1,0.0,+10.0,0 (11 in reserve),,,"36 um between the descriptor stacks, 28 um TCP channel: 731054 um; task slot 1 read from behind (100 against 29)"
nw-facing-stacks,northwest_floorplan.rst,sign-off,+64.6,0.0,+5.4,0 (5 in reserve),0,,"as above with the task pairs exchanged: global route +47.1/+10.0 ps, 725794 um; floorplan check passes; sign-off slack, electrical, drc, routing and ir pass"
eco-nowire,eco.rst,eco,+45.0,0.0,+5.6,0 (5 in reserve),0,,"routed design of 8091dfc with wires read; the old stage read no wires (hold -57.6 ps) and resized 5,320 cells"
eco-few-cells,eco.rst,eco,+45.1,0.0,+10.1,,,,"same routed design, round kept to failing ends: 8 buffers added, 3 cells resized"
cts-slvt-trial,clock_tree.rst,cts,,,,,,,"buffers above the leaves made SLVT on the release's tree: clk max 351.0 to 312.5 ps (estimate)"
slvt-views-at-floorplan,clock_tree.rst,final,,,,,,8304.4,"placement swapped 1,266 logic cells to SLVT; clk 252.3 to 294.0 ps, skew 41.7 ps"
slvt-signoff-1,clock_tree.rst,sign-off,+74.7,0.0,+9.0,0 (5 in reserve),0,8286.6,"slack passes; electrical fails: rtx_data[22] has no port buffer"
eco-targeted,eco.rst,sign-off,+63.0,0.0,+8.4,0 (7 in reserve),0,8254.2,"slack and electrical pass; clk 259.9 to 289.7 ps, 187 SLVT cells, ECO 27 buffers added"
abort-task-pairs,northwest_floorplan.rst,sign-off,+41.1,0.0,+8.6,2 in reserve,0,8503.1,"abort RTL on the paired task slots: SIGNOFF PASS, not recorded; floorplan check fails at task slot 3 (120 against 8)"
signoff-b2cd740,signoff.rst,sign-off,+66.6,0.0,+9.6,0,0,8479.3,"SIGNOFF PASS with the die-area goal; abort RTL, facing descriptor stacks, new task row, SLVT tree, targeted ECO; IR 0.83 %"
handoff-b2cd740,handoff.rst,hand-off,,,,,,,"abstract and model checks pass at SS and FF; model minus flat -42.2 to +2.9 ps (SS), -22.1 to +1.6 ps (FF)"
release-1.0,release.rst,sign-off,+66.6,0.0,+9.6,0,0,8479.3,"clean checkout of bda818e: make signoff and signoff run --release, both SIGNOFF PASS; record within 2 %"
handoff-modes,handoff.rst,hand-off,,,,,,,"views named by mode; shift models at SS and FF carry axi_clk as an arc; every model check passes; shift model minus flat -37.7 to +2.9 ps (SS), -20.8 to +1.6 ps (FF); axi_clk within 0.3 ps"
pins-e1efed6-bda818e,pin_displacement.rst,placement,,,,,,,"pins of the freeze layout rebuilt through placement against the 1.0 LEF: 869 of 1055 moved within their groups, up to 21.6 um (tasks), no edge or layer changed"
pins-fixed,pin_table.rst,eco,+53.5,0.0,+10.1,0,,,"pins fixed from the 1.0 table: global route +42.0/+10.0 ps, 760216 um; placed HPWL 573319 um against 563173"
fanout-synthesis,fanout.rst,eco,+41.8,0.0,+10.1,1 in reserve,,,"fanout limit 32 from synthesis on: 46525 cells, global route +22.4 ps"
fanout-layout,fanout.rst,sign-off,+72.4,0.0,+9.2,2 in reserve,,,"limit left to layout: 45624 cells, global route +57.3 ps, 758276 um; slack, electrical and sdc pass, no pin over 32"
wire-platform,wire_estimate.rst,eco,+58.5,0.0,+8.8,0,0,8479.3,"layout of the release with the platform's wire values: routed on extracted wires before the ECO; 3,764 hold buffers; placement estimate 1.5 times the extracted R on nets of 80 to 160 um"
wire-fitted,wire_estimate.rst,sign-off,+75.2,0.0,+9.5,0 (3 in reserve),0,8468.4,"wire values fitted to wire-platform's extraction: slack and electrical pass; routed +68.0 and +8.5 ps before the ECO; 3,651 hold buffers"
signoff-35fc76e,signoff.rst,sign-off,+84.4,0.0,+9.7,0 (1 in reserve),0,8522.0,"release 1.1 layout from a clean clone: SIGNOFF PASS; fixed pins, fanout 32, fitted wire values, exact abort start; IR 0.83 %"
handoff-35fc76e,handoff.rst,hand-off,,,,,,,"views of both modes from a clean clone; abstract holds the pin table; model minus flat -46.5 to +1.4 ps (SS), -23.0 to +0.9 ps (FF)"
release-1.1,release.rst,sign-off,+84.4,0.0,+9.7,0,0,8522.0,"clean checkout of cc1d13c: make signoff and signoff run --release, both SIGNOFF PASS; record 21 of 21 within 2 %"
burst-toy,eco_burst.rst,route,+39.9,0.0,+10.2,,0,,"functional ECO of a one-line framer change: 146 cells, proved equal to its synthesis; the repair moved 127 release cells until they were locked"
burst-1,eco_burst.rst,sign-off,+79.3,0.0,+9.7,,0,,"patch by fair random values, 795 cells: SIGNOFF FAIL, 210 registers differ from the patched synthesis, bench fails on the netlist, clock slew 91.0 ps"
burst-2,eco_burst.rst,route,,,,,2718,,"whole cones of the 210 registers copied (2,289 cells and 1,026 from repair): detailed route left 2,718 violations, abandoned"
burst-3,eco_burst.rst,route,-7.9,-28.6,+10.0,,0,,"word patterns, 1,682 cells: equivalence, RTL and gate-level bench pass; setup missed with the repair aimed at 20 ps; clock slew 64.3 ps"
burst-4,eco_burst.rst,route,,,,,1352,,"new registers moved to within 15 um of their leaf buffer: detailed route left 1,352 violations in the segmenter's corner"
signoff-burst-c6c5d60,eco_burst.rst,sign-off,+52.4,0.0,+9.7,0,0,8790.5,"release 1.2 layout, the burst ECO on release 1.1: SIGNOFF PASS with the frozen check; 2,543 cells added, none moved or removed, 4,038 nets rerouted"
release-1.2,release.rst,sign-off,+52.4,0.0,+9.7,0,0,8790.5,"clean checkout of bbfb41a: make signoff (both releases, 89 min) and signoff run --release of each configuration, all SIGNOFF PASS; ECO netlist and DEF identical to signoff-burst-c6c5d60; record 21 of 21 for each"
power-1,power_recovery.rst,sign-off,+24.6,0.0,+10.2,0,0,8730.1,"guard 31.9 ps from the worst paths' offset: SIGNOFF FAIL on goals (nets_rerouted 1,726 against 700) and under the 45 ps floor at tx_ready to u_framer.ev_segment; the first GDS had lost its RVT cells"
power-2,power_recovery.rst,sign-off,+38.4,0.0,+10.3,0,0,,"port paths kept: still under the 45 ps floor at u_tcp_state.mid_half_flight[14]; endpoint offsets 6.0 to 40 ps, median 17.8 ps"
signoff-power-e66861f,power_recovery.rst,sign-off,+50.3,0.0,+10.3,0,0,8730.1,"release 1.3 layout, the power ECO on release 1.2: SIGNOFF PASS with --record; 507 cells removed, 44,086 resized, none added or moved, 1,726 nets rerouted; 121.890 mW"
release-1.3,release.rst,sign-off,+50.3,0.0,+10.3,0,0,8730.1,"clean clones: make signoff (all three releases, 143 min) passed every configuration and check; signoff run --release of releases 1.1, 1.2 and 1.3 on the first clone; power ECO DEF and netlist identical in both clones"
fast-from-1.1,speed_grade.rst,route,-42.1,,,,,,"release 1.1's routed layout timed at 1 GHz: 202 endpoints under 0, worst tx_ready into u_framer.tx_data; the starting point of release 2.0"
fast-1,speed_grade.rst,sign-off,+37.9,0.0,+9.4,0,0,8681.7,"first 1 GHz flow at 72ba385: synthesis 47,014 cells, placement +40.0 ps, global route +24.3 ps, routed +36.9 ps in the ECO stage; whole sign-off of the routed database passed every check but record (a renamed copy of the configuration); endpoint offsets -6.2 to +32.7 ps"
fast-vt-1,speed_grade.rst,threshold,,,,,,,"threshold stage at a1fe1e8 stopped: u_dma_req.g_entry[1].entry_word[17]/SI at 9.8 ps in shift mode at FF against a 10 ps bar"
fast-vt-2,speed_grade.rst,threshold,,,,,,,"capture leaf's registers stepped back (3013759): the same endpoint at 9.4 ps, since SRAM threshold flops load the leaf less"
signoff-1ghz-9d754d1,speed_grade.rst,sign-off,+37.4,0.0,+10.0,0,0,8681.7,"release 2.0 layout, 1 GHz: SIGNOFF PASS with --record and frozen ports, pins, pin order and outline against release 1.3; 41,263 cells to a higher threshold (launching leaf stepped back for hold); 135.804 mW; cell leakage at SS 279.4 to 184.4 uW"
release-2.0,release.rst,sign-off,+37.4,0.0,+10.0,0,0,8681.7,"clean clone: signoff run --release of the 2.0 configuration SIGNOFF PASS at 971ad93; make signoff at 6b03984 passed releases 1.1 and 1.2 and was stopped in release 1.3's whole run; release 1.3's --release SIGNOFF PASS at 971ad93"
spare-table-1,spare_cells.rst,table,,,,,,,"no M2 shape over the footprint, 10 um macro keep-out: 3,776 um2 of free fill; task intake island had no site; 2,436 registers and 648 critical ones out of reach"
spare-table-3,spare_cells.rst,table,,,,,,,"M2 by track, 2 um pin band, reach widened with the ungated leaf distance: 65 islands, 1,516 cells, 148 spare flops, 204.8 um2; island check PASS"
signoff-spare-3ccad56,spare_cells.rst,sign-off,+37.3,0.0,+10.0,0,0,8886.5,"release 2.1 whole run with --record: SIGNOFF FAIL on the goal nets_rerouted (142 against 133 tie nets: 9 release 2.0 nets reshaped by the router); every check passed; figures not recorded"
spare-fix-1,spare_cells.rst,route,,,,,,,"release 2.0 nets held special while the tie nets route, and a free track over every spare input: 12 router violations, withdrawn"
spare-trial,spare_cells.rst,sign-off,+36.96,,+10.0,,0,,"trial metal-only edit (NAND2 and flop into u_segmenter.standby_bound[3]): 5 nets rerouted, base layers unchanged, clock slew 34.7 ps at SS"
spare-table-4,spare_cells.rst,table,,,,,,,"table 3 with no spare within 3 um of the 9 places where its tie wires reshaped release 2.0 nets (flow/spare_avoid.csv): 65 islands, 1,516 cells, 148 spare flops, 204.8 um2; 133 tie nets routed with 0 violations and 0 of 62,061 release nets changed; island check PASS"
signoff-spare-f3fab94,spare_cells.rst,sign-off,+37.0,0.0,+10.0,0,0,8886.5,"release 2.1 whole run with --record on table 4's layout: SIGNOFF PASS, 29 passed, nets rerouted 133, cells moved 0, removed 0; power 135.807 mW (estimate)"
release-2.1,release.rst,sign-off,+37.0,0.0,+10.0,0,0,8886.5,"clean clone: signoff run --release of the 2.1 configuration SIGNOFF PASS at fed3a51 (30 passed, record 21 of 21); an earlier --release at 8b02b51 failed only its record check before the row was committed; make signoff with 2.1's steps not run"
trial-edit-table-4,spare_cells.rst,sign-off,+37.0,0.0,+10.0,,0,,"trial metal-only edit on release 2.1's table 4 layout: frozen (5 nets rerouted, base layers unchanged), slack, electrical, clocks, routing and DRC pass"
window-synth,command_window.rst,synthesis,+1,,,,,26901.4,"release 3.0 at 1.000 ns: 50,132 logic cells against release 2.0's 46,866 (+7.0%), 12,045 registers; estimate of the synthesis"
window-place,command_window.rst,placement,+29.9,0.0,,,,,"17 macros, session stack 16.72 um east, u_ram_window beside task slot 1: task read multiplexer +92.0 ps, session macros +74.6 ps; utilization 59.25%; early sign-off, floorplan and placement checks pass"
window-margin-0,command_window.rst,eco,+15.5,0.0,+10.1,0,0,,"release 2.0's settings: global route +10.9 ps; session macro writes and tx_ready into the framer worst"
window-margin-30-all,command_window.rst,eco,+58.4,0.0,+10.1,0 (1 in reserve),0,,"30 ps repair margin on every stage: placement falls to -18.5 ps on the header digest"
window-margin-30,command_window.rst,eco,+42.2,0.0,+10.1,0 (1 in reserve),0,9400.8,"30 ps margin after the tree and at global route (kept): global route +47.4 ps; sign-off slack +53.5 ps at SS on this routed database"
window-vt,command_window.rst,final,+49.2,0.0,+10.6,0,0,9400.8,"threshold stage with a 44.4 ps guard: sign-off slack +49.2 ps at SS; hold buffers 3.31%, SLVT 0.40%, utilization 60.48%"
signoff-window-dd67ea5,command_window.rst,sign-off,+49.2,0.0,+10.6,0,0,9400.8,"release 3.0 whole run with --record in a clean clone: SIGNOFF PASS, 29 passed, frozen pins and outline against release 2.0, goals 7 of 7; drop 1.02 %, power 144.65 mW (estimates)"
mended-synth,command_window.rst,synthesis,+14,,,,,26971.0,"mended RTL (ac0fcac) at 1.000 ns: 50,782 logic cells (+650, the park records), 12,113 registers; estimate of the synthesis"
mended-place,command_window.rst,placement,+22.0,,,,,,"mended RTL, same floorplan and settings: worst u_tcp_state.back_window; task read multiplexer +119.9 ps, session macros +72.4 ps"
mended-route,command_window.rst,eco,+34.9,0.0,+9.1,1,0,,"global route +35.0 ps with 1 track of overflow, cleared by detailed routing; sign-off slack +46.0 ps at SS on this routed database"
mended-vt-bar,command_window.rst,threshold,+33.8,0.0,+10.1,0,0,,"threshold stage, guard 40.1 ps: stopped on the global end check (33.8 ps under 37.1 ps; a kept port path started at 34.5 ps)"
mended-vt,command_window.rst,final,+33.8,0.0,+10.1,0,0,,"threshold stage with the end check made endpoint by endpoint: 43,167 RVT and 2,241 LVT cells to SRAM, 1,762 LVT to RVT"
mended-islands-59,command_window.rst,final,,,,,,,"first island table (59 islands) after five stage runs growing the avoided places: 0 release nets changed; island check misses 36 segmenter registers"
signoff-window-58681aa,command_window.rst,sign-off,+40.5,0.0,+10.3,0,0,9678.1,"whole run with --record on the 59-island layout: SIGNOFF PASS, 29 passed; superseded by the 60-island table"
mended-islands-60,command_window.rst,final,,,,,,,"mended generator: 61 islands met the island check but reshaped one release net; with its place avoided, 60 islands, 0 nets changed, two registers missed"
signoff-window-d05cc55,command_window.rst,sign-off,+40.5,0.0,+10.3,0,0,9681.1,"release 3.0 on the mended RTL with 60 islands, whole run with --record: SIGNOFF PASS, 29 passed, goals 7 of 7; drop 1.02 %, power 144.79 mW (estimates)"
drop-synth,command_window.rst,synthesis,+5,,,,,26963.3,"RTL of c545193 (a pick of a disabled session dropped) at 1.000 ns: 50,794 logic cells (+12), 12,113 registers; estimate of the synthesis"
drop-place,command_window.rst,placement,+28.2,,,,,,"same floorplan and settings: worst u_rtx_store.park_follow; session macros +48.4 ps, TCP state read +39.3 ps"
drop-route,command_window.rst,eco,+62.1,0.0,+10.1,8,0,,"global route +62.9 ps with 8 tracks over the adjusted capacity, cleared by detailed routing; sign-off slack +56.9 ps, hold +9.2 ps on this routed database"
drop-vt,command_window.rst,final,+57.8,0.0,+10.2,0,0,,"threshold stage, guard 57.8 ps: 41,994 RVT and 2,256 LVT cells to SRAM, 1,923 LVT to RVT"
drop-islands-56,command_window.rst,final,,,,,,,"island table of the new layout (56 islands) after three stage runs growing the avoided places (11, 3, 0 release nets changed); island check passes"
signoff-window-5a534f2,command_window.rst,sign-off,+57.1,0.0,+9.9,0,0,9642.7,"release 3.0 on the RTL of c545193 with 56 islands, whole run with --record: SIGNOFF PASS, 29 passed, goals 7 of 7; drop 1.02 %, power 144.66 mW (estimates)"
release-3.0,release.rst,sign-off,+57.1,0.0,+9.9,0,0,9642.7,"clean clone with the locked limits beside it: make window rebuilt the final DEF and netlist byte for byte; signoff run --release of the 3.0 configuration SIGNOFF PASS at c5b302b (30 passed, record 23 of 23, 2,199 s)"
make-signoff-07c923a,release.rst,sign-off,,,,,,,"one make signoff call in a clean clone at 07c923a: releases 1.1 to 3.0 rebuilt and every configuration SIGNOFF PASS with its proofs, own checks, views, power reports and glitch runs, status 0 in 2 h 25 min at SIGNOFF_JOBS 2"
mend-1.1,mend.rst,final,+56.4,0.0,+10.1,0,0,8579.7,"release 1.1 from synthesis on the mended RTL (d5b0330): 46,644 cells, global route +36.6 ps with no overflow, ECO stage 4 hold buffers"
mend-burst-pad1,mend.rst,route,+72.8,0.0,+10.0,,1252,,"burst length ECO on the new 1.1 layout with one site of padding: 1,429, 1,372 and 1,252 violations in the segmenter's channel between task slots 0 and 1; stopped"
mend-burst-pad2,mend.rst,final,+71.6,0.0,+10.1,0,0,8852.7,"two sites of padding (5ec0b3c): 1,186 repair cells, first router call clean; three sites also clean with 1,481"
mend-power,mend.rst,final,+42.2,0.0,+9.3,0,0,8788.2,"power ECO on the new 1.2 layout: 554 dead cells removed, 13 leaves resized, 43,927 cells to higher thresholds; guard 42.0 ps"
signoff-27d78f7,mend.rst,sign-off,+63.0,0.0,+9.6,0,0,8579.7,"release 1.1 on the mended RTL, whole run with --record: SIGNOFF PASS, 28 passed; drop 0.83 %, power 121.853 mW (estimates)"
signoff-burst-27d78f7,mend.rst,sign-off,+79.5,0.0,+9.6,0,0,8852.7,"release 1.2 on the mended RTL, whole run with --record: SIGNOFF PASS, 29 passed; 2,586 cells added, 4,033 nets rerouted; power 122.308 mW (estimate)"
signoff-power-e09057d,mend.rst,sign-off,+48.3,0.0,+9.1,0,0,8788.2,"release 1.3 on the mended RTL: SIGNOFF FAIL on goals only, leakage_power_mw 2.0781 against 2.078 mW; target set again with the first layout's margin (df2fcc7)"
mend-fast,mend.rst,eco,+39.4,0.0,+10.1,0,0,,"release 2.0 from synthesis on the mended RTL: 47,679 cells, global route +23.9 ps with no overflow, ECO stage 14 hold buffers; sign-off slack +44.9 ps on this routed database, offsets from -14.8 ps"
mend-fast-vt-52.7,mend.rst,final,+39.1,0.0,+10.1,,,,"threshold stage with the guard of 52.7 ps: stopped on its end check, settings macro path 49.2 ps against 49.7 ps, TCP state path 42.4 ps against 43.3 ps"
mend-fast-vt-loads,mend.rst,final,+39.1,0.0,+10.1,,,,"swapped loads on failing paths' nets put back: four endpoints under their bar, the TCP state path at 41.2 ps; withdrawn"
mend-fast-vt-margin,mend.rst,final,+39.1,0.0,+10.1,,,,"second clean-up after the limits and a 3 ps allowance: settings macro path still 49.2 ps; withdrawn"
mend-fast-vt,mend.rst,final,+39.1,0.0,+10.1,0,0,8741.9,"drivers of the failing paths' side inputs put back (ece8ed1): 96 cells; 38,264 RVT and 1,325 LVT cells to SRAM, 993 LVT to RVT"
signoff-1ghz-ece8ed1,mend.rst,sign-off,+45.0,0.0,+10.1,0,0,8741.9,"release 2.0 on the mended RTL, whole run with --record: SIGNOFF PASS, 29 passed, goals 7 of 7; drop 1.19 %, power 136.035 mW (estimates)"
mend-islands-60,mend.rst,final,,,,,,,"release 2.1's island table on the new 2.0 layout after four stage runs growing the avoided places (12, 4, 3, 0 release nets changed): 60 islands, 1,401 cells; island check misses one segmenter register by 0.2 um"
mend-window,mend.rst,final,,,,,,,"make window on the rebased patches and the changed threshold stage: final DEF and netlist identical to make window at 612ef4a"
signoff-power-df2fcc7,mend.rst,sign-off,+48.3,0.0,+9.1,0,0,8788.2,"release 1.3 on the mended RTL, whole run with --record: SIGNOFF PASS, 29 passed, goals 14 of 14; power 122.083 mW, leakage 2.0781 mW (estimates)"
signoff-spare-a9d1c4f-killed,mend.rst,sign-off,,,,,,,"first whole run of release 2.1 on the mended RTL, killed by the kernel for want of memory after its DRC check with two release runs beside it"
signoff-spare-a9d1c4f,mend.rst,sign-off,+45.9,0.0,+10.1,0,0,8931.4,"release 2.1 on the mended RTL, whole run with --record: SIGNOFF PASS, 29 passed, goals 9 of 9; 123 nets rerouted; drop 1.19 %, power 136.038 mW (estimates)"
release-mend-1.1,release.rst,sign-off,+63.0,0.0,+9.6,0,0,8579.7,"clean clone: make final rebuilt release 1.1's final DEF byte for byte; signoff run --release SIGNOFF PASS at 6953485 (29 passed, record 21 of 21)"
release-mend-1.2,release.rst,sign-off,+79.5,0.0,+9.6,0,0,8852.7,"clean clone: make burst rebuilt release 1.2's final DEF byte for byte; signoff run --release SIGNOFF PASS at 6953485 (30 passed, record 21 of 21)"
release-mend-1.3,release.rst,sign-off,+48.3,0.0,+9.1,0,0,8788.2,"clean clone: make power rebuilt release 1.3's final DEF byte for byte; signoff run --release SIGNOFF PASS at 6953485 (30 passed, record 21 of 21)"
release-mend-2.0,release.rst,sign-off,+45.0,0.0,+10.1,0,0,8741.9,"clean clone: make fast rebuilt release 2.0's final DEF byte for byte; signoff run --release SIGNOFF PASS at cd3de12 (30 passed, record 21 of 21)"
release-mend-2.1,release.rst,sign-off,+45.9,0.0,+10.1,0,0,8931.4,"clean clone: make spare rebuilt release 2.1's final DEF byte for byte; signoff run --release SIGNOFF PASS at cd3de12 (30 passed, record 21 of 21)"
