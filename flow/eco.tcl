# Last repairs on the routed design, on extracted wires at both corners. A
# design whose every endpoint meets setup and the hold target is written out
# as it is. Otherwise each round repairs the endpoints that miss and nothing
# else: the fillers come out, the repair runs between an incremental global
# route's start and end, only new and resized cells are legalized, the changed
# nets are routed in detail and the rows are filled again.
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set rules $platform/rcx_patterns.rules
set spef $report_dir/routed.spef
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set hold_target 10.0
set round_limit 2

# LIBRARIES BY CORNER
# The same files as the flow reads, so that no cell takes its delays from
# another release of its library. SLVT is used only for clock buffers.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {RVT LVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_dont_use {*_ASAP7_75t_SL}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# DESIGN AND CONSTRAINTS
# scan_en stays free, as in the rest of layout.
read_db $::env(DATABASE)
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/func.sdc"}]
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]

# The extraction reaches the timer only through a SPEF file, read once for
# each corner. Without that the timer sees no wire at all, which had read as
# 58 ps of hold to repair on a routed design that met hold.
proc extract_for_timing {} {
  global rules spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {label} {
  set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label {*}$figures]
  return $figures
}

proc failing_ends {delay limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

# Logic cells by name with their masters, fillers and taps left out.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    dict set masters [$inst getName] [$master getName]
  }
  return $masters
}

extract_for_timing
timing_figures "routed design"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/routed_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/routed_hold.txt

# REPAIR ROUNDS
# The router's own options keep the repair to the failing endpoints (see
# ECO_TOOL_ARGS in the tool settings).
set tool_args [expr {[info exists ::env(ECO_TOOL_ARGS)] ? $::env(ECO_TOOL_ARGS) : {}}]
set round 0
while {$round < $round_limit} {
  set setup_ends [failing_ends max 0.0]
  set hold_ends [failing_ends min $hold_target]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts [format "ECO round %d: %d endpoints miss setup, %d miss the hold target of %.0f ps, %d nets break a limit" \
    [incr round] [llength $setup_ends] [llength $hold_ends] $hold_target $limits]
  if {![llength $setup_ends] && ![llength $hold_ends] && !$limits} {
    puts "ECO round $round: nothing to repair"
    break
  }

  remove_fillers
  set before [cell_masters]
  global_route -start_incremental
  if {[llength $setup_ends]} {
    repair_timing -setup -setup_margin 0 {*}$tool_args
  }
  if {[llength $hold_ends]} {
    repair_timing -hold -hold_margin $hold_target {*}$tool_args
  }
  # A hold buffer far from its load can break a slew limit, which shows only
  # once the round's wires are extracted, so the next round mends it.
  if {$limits} {
    repair_design
  }

  # Cells that the round left alone are locked while the new and resized
  # ones are legalized, so that the placer does not move their neighbours.
  set after [cell_masters]
  set added 0
  set resized 0
  set locked {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    } else {
      set inst [[ord::get_db_block] findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_route_drc_$round.rpt -verbose 0
  filler_placement $fill_cells
  global_connect
  puts "ECO round $round: $added cells added, $resized resized, $removed removed"

  extract_for_timing
  timing_figures "after round $round"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
puts "ECO electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/eco_hold.txt
write_db $::env(OUTPUT)
