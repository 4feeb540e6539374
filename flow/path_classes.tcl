# Setup slack of every endpoint at the slow corner, in functional mode, with
# its startpoint, for the path classes of checks/path_classes.py. STAGE
# place times the placed design with ideal clocks on placement estimates,
# global_route the routing stage's database on global routes built again
# with the flow's settings, and routed a routed database on wires extracted
# from it. Writes ENDPOINTS (endpoint, startpoint, slack in ps).
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_*_SRAM_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SRAM_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
}
set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(DESIGN_SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] global_route.tcl]
  set_routing_layers -signal M2-M7 -clock M4-M7
  pin_access
  global_route
  estimate_parasitics -global_routing
} elseif {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  error "STAGE is place, global_route or routed, not $stage"
}

set out [open $::env(ENDPOINTS) w]
puts $out "endpoint\tstartpoint\tslack_ps"
set count 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  puts $out [format "%s\t%s\t%.3f" [sta::get_full_name [$end pin]] \
    [sta::get_full_name [sta::get_property $end startpoint]] [expr {[$end slack] * 1e12}]]
  incr count
}
close $out
puts "PATHS $stage: $count endpoints, worst [format %.1f [worst_slack -max]] ps, written to $::env(ENDPOINTS)"
