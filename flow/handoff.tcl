# One view of the final layout for the integrator: VIEW is abstract, spef,
# liberty (the timing model of CORNER) or sdc (the constraints as the final
# layout reads them).
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $out_dir/choiseul_pds.lef
  exit
}

# The kit has one set of extraction rules, so one SPEF serves both corners.
if {$view eq "spef"} {
  read_db $::env(DATABASE)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

# LIBRARIES OF ONE CORNER
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${tag}_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The parasitics come before the constraints, whose port delays follow the
# mean clock arrival of the built tree.
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$view eq "liberty"} {
  # The model holds the tree's own latency, not the latency of the clocks'
  # sources outside the block.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name choiseul_pds_$corner $out_dir/choiseul_pds_$corner.lib
} else {
  write_sdc -no_timestamp $out_dir/choiseul_pds_[file rootname [file tail $::env(SDC)]].sdc
}
