# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set flavors {L R}
set macros {fakeram_256x128 fakeram_256x64}

# LIBRARIES AT THE SLOW CORNER
# The first file sets the time unit (ps), so the macros' views (ns) come last.
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_*.lib]
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 has no scan twin, and the scan flops and clock gates come only from the
# swap after floorplan and from the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(NUM_CORES)

# REGISTERS
# Registers keep their names and stored polarity until the outline is frozen, so
# that the RTL check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .

read_rtl -top choiseul_pds $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/choiseul_pds.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
