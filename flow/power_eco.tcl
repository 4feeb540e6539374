# Power recovery on the routed database of release 1.2. Dead logic goes,
# the leaves that took the burst ECO's registers get stronger buffers in
# place, the touched nets are routed again, and every other cell then takes
# the highest threshold that keeps its paths above the setup guard at the
# slow corner and its hold at every corner. Nothing of the release moves.
# With JUDGE set, the stage stops after the incremental global route and
# assigns thresholds on its wires, without detailed routing. It then does
# not hold the guard, since global route wires read under it from the start.
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set judge [expr {[info exists ::env(JUDGE)] && $::env(JUDGE)}]
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SRAM FILLER_ASAP7_75t_SRAM}

# LIBRARIES BY CORNER
# The typical corner joins the slow and fast ones, because hold must stay
# met at all three with no new buffer.
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# DESIGN AND CONSTRAINTS
read_db $::env(DATABASE)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SRAM_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
}
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/scan_enable.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc is_physical {inst} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Cells of the release, which no later step may move.
set start_places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_physical $inst]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

proc timing_figures {label} {
  foreach corner {slow typical fast} {
    lappend setup [format %.1f [worst_slack -corner $corner -max]]
    lappend hold [format %.1f [worst_slack -corner $corner -min]]
  }
  puts "POWER $label: setup [join $setup /] ps, hold [join $hold /] ps (slow/typical/fast),\
    [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout"
}

# CLOCK NETWORK
# Every cell between a clock port and a clock pin of a register, clock gate
# or macro, found by walking back from those pins. A register met on the way
# sources a generated clock (the control clock's divider). These cells keep
# their threshold, since a slower divider or gate would move clk_ctl and the
# gated clocks against the core.
set clock_cells {}
set clock_sources {}
set pending {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "CLK" && ([is_register $inst] || [string match ICG* $master]))
        || ([[$inst getMaster] isBlock] && $pin eq "clk")} {
      lappend pending $iterm
    }
  }
}
while {[llength $pending]} {
  set iterm [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $clock_cells $inst] || [dict exists $clock_sources $inst]} continue
  if {[is_register $inst]} {
    dict set clock_sources $inst 1
    continue
  }
  dict set clock_cells $inst 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && !([string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK")} {
      lappend pending $input
    }
  }
}
puts "POWER clock network: [dict size $clock_cells] cells, generated clock sources\
  [lmap inst [dict keys $clock_sources] {$inst getName}]"

# DEAD LOGIC
# Live are the registers, macros, hold buffers and output ports, and every
# cell that drives a live cell. A hold buffer stays whatever it drives, and
# so does its fan-in.
set live {}
set pending {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  if {[is_register $inst] || [[$inst getMaster] isBlock] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set live $inst 1
    lappend pending $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $live [$driver getInst]]} {
    dict set live [$driver getInst] 1
    lappend pending [$driver getInst]
  }
}
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $live [$driver getInst]]} {
      dict set live [$driver getInst] 1
      lappend pending [$driver getInst]
    }
  }
}

# Registers that only the next register of their scan chain reads stay, as
# their removal would cut the chain.
set scan_only {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set readers 0
  set scan_readers 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      incr readers
      if {[[$load getMTerm] getName] eq "SI"} {
        incr scan_readers
      }
    }
    incr readers [llength [[$iterm getNet] getBTerms]]
  }
  if {$readers == $scan_readers} {
    lappend scan_only [$inst getName]
  }
}

set dead {}
foreach inst [$block getInsts] {
  if {![is_physical $inst] && ![dict exists $live $inst]} {
    lappend dead $inst
  }
}
puts "POWER dead logic: [llength $dead] cells; [llength $scan_only] registers read only by their scan chain kept"

set changes [open $report_dir/changes.tsv w]
puts $changes "change\tinstance\tfrom\tto"
foreach name [lsort $scan_only] {
  puts $changes "kept_scan_only\t$name\t\t"
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
global_route -start_incremental

set touched {}
set removed_nets 0
foreach inst $dead {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [$iterm getNet] 1
    }
  }
  puts $changes "removed\t[$inst getName]\t[[$inst getMaster] getName]\t"
  odb::dbInst_destroy $inst
  foreach net [dict keys $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      incr removed_nets
    } else {
      dict set touched [$net getName] 1
    }
  }
}
puts "POWER removed: [llength $dead] cells, $removed_nets nets"

# LEAF BUFFERS OF THE BURST ECO'S REGISTERS
# The burst ECO hung its registers on existing leaves, up to 30 loads. Where
# a leaf's sinks now see more slew at the typical corner than the target,
# its buffer takes the smallest stronger size of its own threshold that fits
# the free sites beside it at the same origin, and the SLVT cell of that size
# where the slew is still over. A split of the leaf would hang registers on
# another net, which the frozen clock tree forbids.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set spef $report_dir/start.spef
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
timing_figures "start, extracted"
set start_setup [worst_slack -corner slow -max]

# Slews are the worst of the corners, the slow one's.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# Free sites to the right of a cell in its row, up to the next cell.
proc free_right {inst} {
  global block
  set box [$inst getBBox]
  set right [$box xMax]
  set limit [[$block getCoreArea] xMax]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin] || [$obox xMax] <= $right} continue
    set limit [expr {min($limit, [$obox xMin])}]
  }
  return [expr {$limit - $right}]
}

set leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set file [open $::env(REGISTERS_ADDED)]
set added [split [string trim [read $file]] \n]
close $file
set leaves {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added register $name is not in the database"
  }
  dict set leaves [[$inst findITerm CLK] getNet] 1
}

# The target is the worst slew at a register's clock pin on any other leaf,
# as the tree left it in release 1.1.
set leaf_slew_target 0.0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [dict exists $leaves [$iterm getNet]]} continue
  set leaf_slew_target [expr {max($leaf_slew_target, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
}
puts [format "POWER leaf slew target: %.1f ps at the slow corner" $leaf_slew_target]
set resized_leaves {}
foreach net [dict keys $leaves] {
  set buffer [[$net getFirstOutput] getInst]
  set master [[$buffer getMaster] getName]
  set slew [sink_slew $net]
  if {$slew <= $leaf_slew_target || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    puts [format "POWER leaf %s: %s, %d loads, %.1f ps kept" [$net getName] $master [expr {[llength [$net getITerms]] - 1}] $slew]
    continue
  }
  set room [expr {[free_right $buffer] + [[$buffer getMaster] getWidth]}]
  set chosen {}
  foreach larger [lrange $leaf_sizes [expr {[lsearch $leaf_sizes $size] + 1}] end] {
    set candidate [$db findMaster ${larger}_ASAP7_75t_$flavor]
    if {$candidate eq "NULL" || [$candidate getWidth] > $room} break
    $buffer swapMaster $candidate
    set chosen $candidate
    if {[sink_slew $net] <= $leaf_slew_target} break
  }
  # Where no larger size fits, or the largest that fits is still too weak,
  # the buffer takes the SLVT cell of its size, on the same footprint.
  if {[sink_slew $net] > $leaf_slew_target && $flavor ne "SL"} {
    set now [[$buffer getMaster] getName]
    set faster [$db findMaster [regsub {_ASAP7_75t_\w+$} $now _ASAP7_75t_SL]]
    if {$faster ne "NULL"} {
      $buffer swapMaster $faster
      set chosen $faster
    }
  }
  if {$chosen eq {}} {
    puts [format "POWER leaf %s: %s, %.1f ps, no room for a larger buffer and no faster threshold" [$net getName] $master $slew]
    continue
  }
  puts [format "POWER leaf %s: %s to %s, %d loads, %.1f to %.1f ps" [$net getName] $master [$chosen getName] \
    [expr {[llength [$net getITerms]] - 1}] $slew [sink_slew $net]]
  puts $changes "leaf_resized\t[$buffer getName]\t$master\t[$chosen getName]"
  lappend resized_leaves $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# ROUTING OF TOUCHED NETS
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
puts "POWER nets rerouted: [dict size $touched]"
set log [open $report_dir/touched_nets.txt w]
puts $log [join [lsort [dict keys $touched]] \n]
close $log

proc route_in_detail {report} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -verbose 0
    set violations [llength [regexp -all -inline {violation type} [read [set file [open $report]]]]]
    close $file
    puts "POWER detailed route, call $call: $violations violations"
    if {!$violations} return
  }
  error "detailed routing left $violations violations"
}

if {$judge} {
  estimate_parasitics -global_routing
  timing_figures "global route"
} else {
  route_in_detail $report_dir/route_drc.rpt
  extract_parasitics -ext_model_file $rules
  set spef $report_dir/routed.spef
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  timing_figures "routed"
}
set routed_setup [worst_slack -corner slow -max]

# THRESHOLDS
# After the dual-threshold method: each cell takes the highest threshold
# that keeps setup through it at the slow corner above the guard, cells in
# order of falling slack and in batches, a batch's cells that fall under the
# guard going back one step at a time. The guard is sign-off's floor less
# the smallest offset between sign-off's endpoint slack and the stage's on
# swapped cells, and a margin. Clock network cells, generated clock sources,
# macros and the cells that the tree step holds with dont_touch (port
# buffers) keep theirs, and so do the synchronizers' registers, since a
# higher threshold slows a metastable stage's resolution.
set signoff_offset [expr {$::env(SIGNOFF_SETUP_OFFSET)}]
set signoff_floor [expr {$::env(SIGNOFF_SETUP_FLOOR)}]
set guard_margin 3.0
set guard [expr {$signoff_floor - $signoff_offset + $guard_margin}]
puts [format "POWER setup guard: %.1f ps (floor %.1f ps, offset %.1f ps, margin %.1f ps; the stage read %.1f ps on the start)" \
  $guard $signoff_floor $signoff_offset $guard_margin $start_setup]

set order {SRAM R L SL}
proc flavor_of {master} {
  regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $master -> flavor
  return $flavor
}

# The worst setup slack through any of a cell's data pins. A register's
# own input counts, since a slower register needs more setup time.
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getMTerm] getName] eq "CLK"} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Returns the master one step below the cell's present threshold, towards
# its original one, or {} at its original threshold.
proc step_back {inst} {
  global db order original
  set master [[$inst getMaster] getName]
  set now [lsearch $order [flavor_of $master]]
  set first [lsearch $order [flavor_of [dict get $original $inst]]]
  if {$now >= $first} {
    return {}
  }
  return [$db findMaster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_[lindex $order [expr {$now + 1}]]]]
}

# PORT PATHS
# Port budgets count from the mean clock arrival that sign-off finds at one
# corner, while this session, with three corners loaded, takes another
# register as the reference. On the first routed run the stage read 33.6 ps
# from tx_ready to u_framer.ev_segment where sign-off read 24.6 ps, against
# 16 ps the other way on paths between registers. So the cells of paths from
# data inputs and to data outputs, with their registers, keep their
# threshold. Clock, reset, test and scan ports are left out: their paths end
# at synchronizers or are held by case analysis in functional mode.
set boundary {}
set pending {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|axi_clk|rst_n|axi_aresetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [list forward [$iterm getInst]]
      }
    }
  } elseif {[$net getFirstOutput] ne "NULL"} {
    lappend pending [list backward [[$net getFirstOutput] getInst]]
  }
}
while {[llength $pending]} {
  lassign [lindex $pending end] direction inst
  set pending [lrange $pending 0 end-1]
  if {[dict exists $boundary $inst] || [dict exists $clock_cells $inst]} continue
  dict set boundary $inst 1
  if {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "forward" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pending [list forward [$load getInst]]
        }
      }
    } elseif {$direction eq "backward" && [$iterm isInputSignal] && [$net getFirstOutput] ne "NULL"} {
      lappend pending [list backward [[$net getFirstOutput] getInst]]
    }
  }
}
puts "POWER port paths: [dict size $boundary] cells keep their threshold"

set original {}
set candidates {}
foreach inst [$block getInsts] {
  if {[is_physical $inst] || [[$inst getMaster] isBlock] || [dict exists $clock_cells $inst]
      || [dict exists $clock_sources $inst] || [$inst isDoNotTouch] || [string match *.u_sync.* [$inst getName]]
      || [dict exists $boundary $inst]} continue
  set master [[$inst getMaster] getName]
  if {[flavor_of $master] eq "" || [string match TIE* $master]} continue
  set base [regsub {_ASAP7_75t_\w+$} $master {}]
  if {[$db findMaster ${base}_ASAP7_75t_SRAM] eq "NULL"} continue
  dict set original $inst $master
  set slack [cell_slack $inst]
  if {$slack < $guard} continue
  lappend candidates [list $inst $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "POWER threshold candidates: [llength $candidates] of [dict size $original] cells"

set batch_size 2000
for {set start 0} {$start < [llength $candidates]} {incr start $batch_size} {
  set batch {}
  foreach entry [lrange $candidates $start [expr {$start + $batch_size - 1}]] {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_SRAM]]
    lappend batch $inst
  }
  for {set pass 1} {1} {incr pass} {
    set back 0
    foreach inst $batch {
      if {[cell_slack $inst] >= $guard} continue
      set master [step_back $inst]
      if {$master ne {}} {
        $inst swapMaster $master
        incr back
      }
    }
    if {!$back} break
  }
  puts [format "POWER thresholds, cells %d to %d (slack from %.1f ps): %d passes, worst setup %.1f ps" $start \
    [expr {$start + [llength $batch] - 1}] [lindex $candidates $start 1] $pass [worst_slack -corner slow -max]]
}

# A cell under the guard outside the last batch (through a changed load)
# goes back the same way.
for {set pass 1} {[worst_slack -corner slow -max] < $guard && $pass <= 10} {incr pass} {
  set back 0
  dict for {inst master} $original {
    if {[[$inst getMaster] getName] eq $master || [cell_slack $inst] >= $guard} continue
    set master [step_back $inst]
    if {$master ne {}} {
      $inst swapMaster $master
      incr back
    }
  }
  puts [format "POWER thresholds, clean-up pass %d: %d cells back, worst setup %.1f ps" $pass $back [worst_slack -corner slow -max]]
  if {!$back} break
}
# Paths already under the guard before the swaps keep their cells, so the
# floor is the guard or the routed figure, whichever is lower.
set setup_floor [expr {min($guard, $routed_setup)}]
if {!$judge && [worst_slack -corner slow -max] < $setup_floor} {
  error [format "setup at SS ends at %.1f ps, under %.1f ps" [worst_slack -corner slow -max] $setup_floor]
}

# A weaker driver can break a slew or capacitance limit. The driver of each
# pin in violation goes back a step, until none is left. Sign-off read
# 330 ps where this extraction read under 320 ps, the library's limit at SS,
# so slews are held here 30 ps under it.
set_max_transition 290 [current_design]
proc limit_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $file
  return [dict keys $pins]
}

for {set pass 1} {$pass <= 10} {incr pass} {
  set pins [limit_violators $report_dir/limits_$pass.txt]
  if {![llength $pins]} break
  set back 0
  foreach name $pins {
    set pin [get_pins $name]
    set net [$pin net]
    set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]]
    if {[dict exists $original $driver] && [set master [step_back $driver]] ne {}} {
      $driver swapMaster $master
      incr back
    }
  }
  puts "POWER limits, pass $pass: [llength $pins] pins in violation, $back drivers back"
  if {!$back} break
}

# HOLD AT EVERY CORNER
# A higher threshold slows data paths, which only helps hold, but a
# register's clock pin load and hold time change with its threshold. No hold
# buffer may be added here, so a miss stops the stage.
timing_figures "thresholds assigned"
foreach corner {slow typical fast} {
  if {[worst_slack -corner $corner -min] < 0} {
    error "hold misses at the $corner corner after the threshold swaps"
  }
}

set by_flavor {}
dict for {inst master} $original {
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    puts $changes "threshold\t[$inst getName]\t$master\t$now"
    dict incr by_flavor "[flavor_of $master] to [flavor_of $now]"
  }
}
dict for {step count} $by_flavor {
  puts "POWER threshold $step: $count cells"
}
close $changes

report_checks -path_delay max -group_path_count 10 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold.txt
if {$judge} {
  exit
}

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
  }
}
if {$moved} {
  error "$moved cells of the release moved"
}
write_db $::env(OUTPUT)
