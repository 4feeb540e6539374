# Setup and hold after placement at the slow corner, in functional mode, with
# wires estimated from the placement and ideal clocks.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
read_sdc [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/func.sdc"}]
source flow/wire_rc.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# Failing endpoints by the unit that captures them.
set paths [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach path $paths {
  set end [get_full_name [$path pin]]
  set start [get_full_name [$path startpoint]]
  regexp {^(u_[a-z_]+)} $end -> end_unit
  regexp {^(u_[a-z_]+)} $start -> start_unit
  if {![info exists end_unit]} { set end_unit $end }
  if {![info exists start_unit]} { set start_unit $start }
  dict lappend units "$start_unit -> $end_unit" [$path slack]
  unset end_unit start_unit
}
puts "failing endpoints by units (start -> end): count, worst ps"
dict for {pair slacks} $units {
  puts [format "  %-40s %6d %8.1f" $pair [llength $slacks] [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}
