# A functional change on the routed design. The patch from
# flow/functional_patch.py adds cells and rewires endpoints; the new cells are
# placed in free sites near the logic they join while every other cell stays
# locked, new registers take a nearby leaf clock and join a scan chain, and
# only the touched nets are routed again. With JUDGE set, the stage stops
# after the incremental global route and reports timing on its wires.
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# LIBRARIES BY CORNER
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
read_db $::env(DATABASE)
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Cells of the release, which no later step may move.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    lappend start_cells $inst
    dict set start_places $inst [$inst getLocation]
  }
}

proc lock_start_cells {status} {
  global start_cells
  foreach inst $start_cells {
    $inst setPlacementStatus $status
  }
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
global_route -start_incremental

# PATCH COMMANDS
set new_cells {}
set new_flops {}
set touched {}
set clock_groups {}

proc patch_cell {name master} {
  global block db new_cells
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend new_cells $cell
}

proc patch_net {name} {
  global block
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    error "cannot create net $name"
  }
}

proc patch_connect {name pin net_name} {
  global block touched
  set net [$block findNet $net_name]
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect $net
  dict set touched $net_name 1
}

proc patch_rewire {name pin net_name} {
  global block touched
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  dict set touched $net_name 1
}

proc patch_clock_group {id names} {
  global clock_groups
  dict set clock_groups $id $names
}

proc patch_flop {name group} {
  global new_flops
  lappend new_flops [list $name $group]
}

source $::env(PATCH)
puts "BURST patch: [llength $new_cells] cells, [llength $new_flops] of them registers, [dict size $touched] nets touched"

# PLACEMENT OF NEW CELLS
# Each new cell starts at the mean place of the cells on its nets, the new
# ones among them taken where the previous pass put them. Nets of more than
# 32 pins (resets, enables) would pull every cell to the die's centre, so they
# do not count.
proc signal_neighbours {cell limit} {
  set neighbours {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell} {
        lappend neighbours $inst
      }
    }
  }
  return $neighbours
}

# A cell whose nets all have more than 32 pins takes them all in a last pass.
set estimate {}
foreach cell $new_cells {
  dict set estimate $cell {}
}
foreach {passes limit} {8 32 2 100000} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach cell $new_cells {
      if {$limit > 32 && [dict get $estimate $cell] ne {}} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach inst [signal_neighbours $cell $limit] {
        if {[dict exists $estimate $inst]} {
          set place [dict get $estimate $inst]
          if {$place eq {}} continue
          lassign $place x y
        } else {
          lassign [$inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set estimate $cell [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
}
foreach cell $new_cells {
  set place [dict get $estimate $cell]
  if {$place eq {}} {
    error "new cell [$cell getName] has no placed neighbour"
  }
  $cell setLocation {*}$place
  $cell setPlacementStatus PLACED
}

# CLOCKS AND SCAN OF NEW REGISTERS
# A new register takes the leaf net, on its own clock or clock gate, whose
# buffer is nearest, the place before the nearest register of that leaf in
# its scan chain, and the nearest scan enable net. A leaf takes at most 30
# loads in all and a scan enable net 32, which keeps the fanout limit and
# room for the tree's slew, because nothing repairs clock nets and the
# enable tree is not repaired here.
set is_new_flop {}
foreach entry $new_flops {
  dict set is_new_flop [$block findInst [lindex $entry 0]] 1
}
set leaf_load_limit 30
set leaf_reach 15000
proc loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# Scan enable nets by the place of their driver.
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new_flop $inst]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [dict exists $enable_nets $net] || [$net getFirstOutput] eq "NULL"} continue
  dict set enable_nets $net [[[$net getFirstOutput] getInst] getLocation]
}

foreach entry $new_flops {
  lassign $entry name group
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set leaves {}
  foreach peer_name [dict get $clock_groups $group] {
    set peer [$block findInst $peer_name]
    dict lappend leaves [[$peer findITerm CLK] getNet] $peer
  }
  set best {}
  set best_distance {}
  dict for {net peers} $leaves {
    if {[loads $net] >= $leaf_load_limit || [$net getFirstOutput] eq "NULL"} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf on the clock of $name has room for it"
  }
  set clock_net $best

  # A register far from its leaf buffer moves towards it, to 15 um, so that
  # the leaf's wire and slew stay as the tree left them.
  if {$best_distance > $leaf_reach} {
    lassign [[[$clock_net getFirstOutput] getInst] getLocation] dx dy
    set scale [expr {double($leaf_reach) / $best_distance}]
    set x [expr {int($dx + ($x - $dx) * $scale)}]
    set y [expr {int($dy + ($y - $dy) * $scale)}]
    $flop setLocation $x $y
    dict set estimate $flop [list $x $y]
  }

  # The nearest register on that leaf takes the new one before it in its
  # chain. The scan enable comes from the nearest scan enable net with room.
  set peer {}
  set peer_distance {}
  foreach candidate [dict get $leaves $clock_net] {
    lassign [$candidate getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$peer eq {} || $distance < $peer_distance} {
      set peer $candidate
      set peer_distance $distance
    }
  }
  set enable_net {}
  set enable_distance {}
  dict for {net place} $enable_nets {
    if {[loads $net] >= 32} continue
    lassign $place ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$enable_net eq {} || $distance < $enable_distance} {
      set enable_net $net
      set enable_distance $distance
    }
  }
  if {$enable_net eq {}} {
    error "no scan enable net has room for $name"
  }
  set chain_net [[$peer findITerm SI] getNet]
  set output_net [[$flop findITerm QN] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $chain_net
  [$peer findITerm SI] disconnect
  [$peer findITerm SI] connect $output_net
  foreach net [list $clock_net $enable_net $chain_net $output_net] {
    dict set touched [$net getName] 1
  }
  puts [format "BURST register %s: leaf %s %.1f um away, moved to %.1f um, scan before %s" $name [$clock_net getName] \
    [expr {$best_distance / 1000.0}] [expr {min($best_distance, $leaf_reach) / 1000.0}] [$peer getName]]
}

# Cells of the release stay where they are while the new ones are legalized.
set is_new {}
foreach cell $new_cells {
  dict set is_new $cell 1
}
# Two sites of padding on each side leave the router room among the new
# cells, which otherwise fill the free sites near their logic. On the mended
# RTL's layout the segmenter's channel between task slots 0 and 1 held 44%
# of cells before the patch and 89% after it with one site, and detailed
# routing left 1,252 violations there after three calls; with two sites the
# cells spread along the channel and the first call ended clean.
set_placement_padding -instances $new_cells -left 2 -right 2
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
global_connect
set moved 0
foreach cell $new_cells {
  lassign [dict get $estimate $cell] x y
  lassign [$cell getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "BURST placement: %d new cells legalized, largest move %.1f um" [llength $new_cells] [expr {$moved / 1000.0}]]

# ROUTING OF TOUCHED NETS
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "BURST nets rerouted: [dict size $touched]"

estimate_parasitics -global_routing
puts [format "BURST global route: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/global_route_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/global_route_hold.txt
if {[info exists ::env(JUDGE)] && $::env(JUDGE)} {
  write_db $report_dir/global_route.odb
  exit
}

# REPAIR
# Limits, setup and hold on the touched paths. Every cell of the release is
# held by dont_touch, so the repair sizes only new cells and buffers nets, and
# no cell of the release is resized or moved. Only new cells are legalized.
# The router's options for this repair are FUNCTIONAL_ECO_TOOL_ARGS in the
# tool settings.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    dict set masters [$inst getName] [$master getName]
  }
  return $masters
}

set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [[$inst getMaster] isBlock]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set hold_target 10.0
# Setup is repaired at global route to 60 ps, which the global routes take
# from the new paths for their wire estimate against extraction.
set setup_target 60.0

set tool_args [expr {[info exists ::env(FUNCTIONAL_ECO_TOOL_ARGS)] ? $::env(FUNCTIONAL_ECO_TOOL_ARGS) : {}}]

# The repair legalizes the cells it sizes, and the release's cells stay
# locked throughout, so that it moves none of them.
proc repair_round {label setup_margin} {
  global hold_target tool_args
  set before [cell_masters]
  lock_start_cells LOCKED
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin {*}$tool_args
  repair_timing -hold -hold_margin $hold_target {*}$tool_args
  detailed_placement
  lock_start_cells PLACED
  set after [cell_masters]
  set added [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]]
  set resized [llength [lmap name [dict keys $after] {
    expr {[dict exists $before $name] && [dict get $before $name] ne [dict get $after $name] ? $name : [continue]}
  }]]
  global_connect
  global_route -end_incremental
  puts "BURST repair $label: $added cells added, $resized new cells resized"
}

proc timing_figures {label} {
  puts [format "BURST %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d slew, %d capacitance, %d fanout" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

repair_round "at global route" $setup_target
estimate_parasitics -global_routing
timing_figures "after repair at global route"

# DETAILED ROUTE AND FILL
# A further call of the router goes on from the wires that the last one left,
# where it stopped with violations.
proc route_in_detail {report} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -verbose 0
    set violations [llength [regexp -all -inline {violation type} [read [set file [open $report]]]]]
    close $file
    puts "BURST detailed route, call $call: $violations violations"
    if {!$violations} return
  }
  error "detailed routing left $violations violations"
}

route_in_detail $report_dir/route_drc.rpt
filler_placement $fill_cells
global_connect

# REPAIR ON EXTRACTED WIRES
# As the release's own last repair: rounds on the endpoints that still miss,
# each routed in detail, while the release's cells stay untouched.
set rules $platform/rcx_patterns.rules
set spef $report_dir/routed.spef
proc extract_for_timing {} {
  global rules spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_for_timing
timing_figures "routed"
for {set round 1} {$round <= 2} {incr round} {
  set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_target
    || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {!$misses} break
  remove_fillers
  repair_round "round $round on extracted wires" 0
  route_in_detail $report_dir/route_drc_$round.rpt
  filler_placement $fill_cells
  global_connect
  extract_for_timing
  timing_figures "after round $round"
}
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

foreach inst $kept {
  $inst setDoNotTouch 0
}
set moved 0
dict for {inst place} $start_places {
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}
if {$moved} {
  error "$moved cells of the release moved"
}
set log [open $report_dir/touched_nets.txt w]
puts $log [join [lsort [dict keys $touched]] \n]
close $log
write_db $::env(OUTPUT)
