# Last repairs on the routed design, on extracted wires at both corners. A
# design that meets setup and hold is written out as it is. Otherwise one
# round repairs it: the fillers come out, the repair runs between an
# incremental global route's start and end, the changed nets are routed in
# detail and the rows are filled again.
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set rules $platform/rcx_patterns.rules
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set hold_margin 5

# LIBRARIES BY CORNER
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${tag}_nldm_2*.lib*]] {
    read_liberty -corner $corner $library
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# DESIGN AND CONSTRAINTS
# The parasitics come first, since the port delays follow the mean clock
# arrival of the built tree. scan_en stays free, as in the rest of layout.
read_db $::env(DATABASE)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]

proc timing_figures {label} {
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label {*}$figures]
  return $figures
}

lassign [timing_figures "routed design"] setup setup_tns hold hold_tns
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/routed_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/routed_hold.txt

if {$setup >= 0 && $hold >= 0} {
  puts "ECO none: setup and hold are met"
  write_db $::env(OUTPUT)
  exit
}

# REPAIR ROUND
remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
# A hold buffer can land far from its load, so slews are repaired after it.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 0
filler_placement $fill_cells
global_connect

extract_parasitics -ext_model_file $rules
timing_figures "after the repair round"
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt
puts "ECO electrical: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/eco_hold.txt
write_db $::env(OUTPUT)
