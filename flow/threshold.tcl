# Threshold stage of release 2.0 on its routed database: every cell takes the
# highest threshold (SRAM, then RVT, then LVT) that keeps setup at the slow
# corner above a guard, after the method of release 1.3's power ECO
# (flow/power_eco.tcl) with these changes:
# - functional mode and scan shift are both timed, each at SS, TT and FF, as
#   six scenes of one session, and a cell goes back where hold at any scene
#   falls under the flow's 10 ps margin (or under the start's figure for an
#   endpoint that began below it);
# - the guard is given by the make file, from the first routed run compared
#   with sign-off endpoint by endpoint (speed/fast.mk), and with MEASURE set
#   the stage only writes its own endpoint slacks for that comparison;
# - nothing is removed, resized or routed again: a threshold swap keeps each
#   cell's footprint and pins, so only the fillers are placed again.
# The clock network, the divider, the synchronizers, the cells of every path
# from a data input or to a data output with its registers, and the cells
# that the tree step holds with dont_touch (port buffers) keep their
# threshold.
set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set measure [expr {[info exists ::env(MEASURE)] && $::env(MEASURE)}]
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SRAM FILLER_ASAP7_75t_SRAM}
set hold_margin 10.0

# LIBRARIES BY CORNER
set corners {slow typical fast}
set libraries {}
foreach {corner tag} {slow SS typical TT fast FF} {
  set files {}
  foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  dict set libraries $corner $files
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $libraries $corner] {
    read_liberty -corner $corner $file
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# DESIGN AND BOTH MODES
# The functional constraints name the first three scenes (slow, typical,
# fast); scan shift gets three of its own on the same libraries and wires.
# Both are sign-off's constraints as they stand: scan_en is held at 0 in the
# functional mode and at 1 in shift.
read_db $::env(DATABASE)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SRAM_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
}
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set spef $report_dir/routed.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_spef -name routed $spef
set scenes $corners
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $libraries $corner] -spef routed
  lappend scenes shift_$corner
}

proc is_physical {inst} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc timing_figures {label} {
  global scenes
  foreach scene $scenes {
    lappend setup [format %.1f [worst_slack -scene $scene -max]]
    lappend hold [format %.1f [worst_slack -scene $scene -min]]
  }
  puts "THRESHOLD $label: setup [join $setup /] ps, hold [join $hold /] ps\
    (functional slow/typical/fast, shift slow/typical/fast),\
    [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"
}

# Slack of every endpoint of one side in one scene, by pin name, in ps.
proc endpoint_slacks {side scene} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -scenes $scene] {
    set pin [sta::get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

timing_figures "start"
set start_setup [worst_slack -scene slow -max]
set start_ends [endpoint_slacks max slow]
set file [open $report_dir/start_endpoints.tsv w]
puts $file "endpoint\tsetup_ps"
dict for {pin slack} $start_ends {
  puts $file [format "%s\t%.3f" $pin $slack]
}
close $file
puts "THRESHOLD start endpoints: [dict size $start_ends] written to $report_dir/start_endpoints.tsv"
if {$measure} {
  exit
}

# The least hold slack of each endpoint over the six scenes at the start.
set start_hold {}
foreach scene $scenes {
  dict for {pin slack} [endpoint_slacks min $scene] {
    if {![dict exists $start_hold $pin] || $slack < [dict get $start_hold $pin]} {
      dict set start_hold $pin $slack
    }
  }
}

# CLOCK NETWORK
# Every cell between a clock port and a clock pin of a register, clock gate
# or macro, found by walking back from those pins. A register met on the way
# sources a generated clock (the control clock's divider).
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
puts "THRESHOLD clock network: [dict size $clock_cells] cells, generated clock sources\
  [lmap inst [dict keys $clock_sources] {$inst getName}]"

# PORT PATHS
# Port budgets count from the mean clock arrival at the interface registers,
# which sign-off finds at one corner and this session, with several loaded,
# at another register, so port paths read some ps apart from sign-off (9 ps
# optimistic in release 1.3). The cells of paths from data inputs and to
# data outputs, with their registers, keep their threshold. Clock, reset,
# test and scan ports are left out: their paths end at synchronizers or are
# held by case analysis in functional mode.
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
puts "THRESHOLD port paths: [dict size $boundary] cells keep their threshold"

# GUARD
# The floor is sign-off's setup slack at SS on the routed database less the
# 10 ps that may be given away, and never under 10 ps. The guard is the floor
# less the smallest amount by which sign-off read more slack than this stage,
# endpoint by endpoint, and a margin.
set signoff_setup [expr {$::env(SIGNOFF_SETUP)}]
set signoff_offset [expr {$::env(SIGNOFF_SETUP_OFFSET)}]
set floor [expr {max(10.0, $signoff_setup - 10.0)}]
set guard_margin 3.0
set guard [expr {$floor - $signoff_offset + $guard_margin}]
puts [format "THRESHOLD setup guard: %.1f ps (floor %.1f ps from sign-off's %.1f ps, offset %.1f ps, margin %.1f ps;\
  the stage read %.1f ps on the start)" $guard $floor $signoff_setup $signoff_offset $guard_margin $start_setup]

set order {SRAM R L SL}
proc flavor_of {master} {
  regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $master -> flavor
  return $flavor
}

# The worst setup slack through any of a cell's data pins over the scenes,
# which is functional mode's at the slow corner (shift has 10 ns). A
# register's own input counts, since a slower register needs more setup
# time.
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
puts "THRESHOLD candidates: [llength $candidates] of [dict size $original] cells"

remove_fillers

# SETUP
# Cells in order of falling slack and in batches: each goes to the SRAM
# threshold, and a batch's cells that fall under the guard go back one step
# at a time.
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
  puts [format "THRESHOLD cells %d to %d (slack from %.1f ps): %d passes, worst setup %.1f ps" $start \
    [expr {$start + [llength $batch] - 1}] [lindex $candidates $start 1] $pass [worst_slack -scene slow -max]]
}

# A cell under the guard outside the last batch (through a changed load)
# goes back the same way.
for {set pass 1} {[worst_slack -scene slow -max] < $guard && $pass <= 10} {incr pass} {
  set back 0
  dict for {inst master} $original {
    if {[[$inst getMaster] getName] eq $master || [cell_slack $inst] >= $guard} continue
    set master [step_back $inst]
    if {$master ne {}} {
      $inst swapMaster $master
      incr back
    }
  }
  puts [format "THRESHOLD setup clean-up pass %d: %d cells back, worst setup %.1f ps" $pass $back [worst_slack -scene slow -max]]
  if {!$back} break
}

# LIMITS
# A weaker driver can break a slew or capacitance limit. The driver of each
# pin in violation goes back a step, until none is left. Slews are held 30 ps
# under the library's 320 ps at SS, as in release 1.3, where sign-off read
# 330 ps on a pin that the stage's extraction read under 320.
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
  puts "THRESHOLD limits, pass $pass: [llength $pins] pins in violation, $back drivers back"
  if {!$back} break
}

# KEPT PATHS
# Sign-off reads at least the floor where the stage reads the floor less the
# smallest offset, that is the guard less its margin. Paths that start under
# the guard keep their cells, but the timer takes the worst slew at a pin
# over all its inputs, so a swapped cell that drives a side input of a kept
# path slows the path downstream: on release 2.0's layout of the mended RTL
# a path into u_sched's settings macro, none of whose cells had changed,
# lost 5.1 ps so (54.3 to 49.2 ps), and a TCP state path 1.9 ps.
# For each endpoint under its bar, the drivers of every input of the cells
# on its worst path go back to their own threshold, as do its cells, until
# none is under its bar or none is left to go back. The bar is the floor;
# an endpoint that starts under it, such as a kept port path on which
# sign-off reads several ps more than the stage, may end up to 1 ps under
# its start.
set setup_floor [expr {$guard - $guard_margin}]
proc setup_misses {} {
  global setup_floor start_ends
  set misses {}
  dict for {pin slack} [endpoint_slacks max slow] {
    set bar $setup_floor
    if {[dict exists $start_ends $pin]} {
      set bar [expr {min($setup_floor, [dict get $start_ends $pin] - 1.0)}]
    }
    if {$slack < $bar} {
      dict set misses $pin [list $slack $bar]
    }
  }
  return $misses
}

for {set pass 1} {$pass <= 10} {incr pass} {
  set misses [setup_misses]
  if {![dict size $misses]} break
  set back 0
  dict for {name entry} $misses {
    set end [lindex [sta::find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1 \
      -endpoint_path_count 1 -scenes slow] 0]
    set insts {}
    foreach point [get_property $end points] {
      set cell [[get_property $point pin] instance]
      if {$cell eq "NULL"} continue
      dict set insts [sta::sta_to_db_inst $cell] 1
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [$input net]
        if {$net eq "NULL"} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
          if {[$driver instance] ne "NULL"} {
            dict set insts [sta::sta_to_db_inst [$driver instance]] 1
          }
        }
      }
    }
    foreach inst [dict keys $insts] {
      if {[dict exists $original $inst] && [[$inst getMaster] getName] ne [dict get $original $inst]} {
        $inst swapMaster [$db findMaster [dict get $original $inst]]
        incr back
      }
    }
  }
  puts [format "THRESHOLD kept paths, pass %d: %d endpoints under their bar, %d cells back" $pass [dict size $misses] $back]
  if {!$back} break
}

# HOLD IN BOTH MODES AT EVERY CORNER
# A higher threshold slows data paths, which helps hold, but a register's
# hold time and clock pin load change with its threshold (an SRAM-threshold
# scan flop needs about 10 ps more hold at its scan input). Each endpoint
# that falls under the bar in any of the six scenes has its register go
# back a step, or, where it keeps its own, the registers on the clock leaf of
# the register that launches its worst hold path, until none is left; a
# faster cell on the data path would only take hold further down. The bar is the flow's hold margin, or an endpoint's start figure
# where that was lower. No hold buffer may be added here, so an endpoint
# still under the bar stops the stage.
proc hold_misses {} {
  global scenes start_hold hold_margin
  set misses {}
  foreach scene $scenes {
    dict for {pin slack} [endpoint_slacks min $scene] {
      set bar [expr {[dict exists $start_hold $pin] ? min($hold_margin, [dict get $start_hold $pin]) : $hold_margin}]
      if {$slack < $bar - 0.05} {
        dict set misses $pin [list $scene $slack $bar]
      }
    }
  }
  return $misses
}

for {set pass 1} {$pass <= 10} {incr pass} {
  set misses [hold_misses]
  if {![dict size $misses]} break
  set back 0
  dict for {name entry} $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $original $inst] && [set master [step_back $inst]] ne {}} {
      $inst swapMaster $master
      incr back
      continue
    }
    # A register that keeps its threshold can still lose hold where the
    # registers beside its launching register, on that register's clock
    # leaf, took a higher threshold: an SRAM threshold flop's clock pin loads
    # the leaf less (0.489 fF against 0.520 fF for SDFHx1 at FF), so the
    # launching edge comes earlier. Those registers go back a step.
    lassign $entry scene
    set path [lindex [sta::find_timing_paths -path_delay min -to $pin -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} continue
    set start [sta::get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set launch [sta::sta_to_db_inst [$start instance]]
    set clock_pin [$launch findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach sink [[$clock_pin getNet] getITerms] {
      set other [$sink getInst]
      if {[dict exists $original $other] && [set master [step_back $other]] ne {}} {
        $other swapMaster $master
        incr back
      }
    }
  }
  puts "THRESHOLD hold, pass $pass: [dict size $misses] endpoints under the bar, $back cells back"
  if {!$back} break
}

timing_figures "thresholds assigned"
set misses [hold_misses]
dict for {name entry} $misses {
  lassign $entry scene slack bar
  puts [format "THRESHOLD hold miss: %s %.1f ps in scene %s (bar %.1f ps)" $name $slack $scene $bar]
}
if {[dict size $misses]} {
  write_db $report_dir/failed.odb
  error "[dict size $misses] endpoints under the hold bar after the threshold swaps (database as left: $report_dir/failed.odb)"
}
# The end check on setup, with the bar of the kept paths above.
set setup_miss_count 0
dict for {pin entry} [setup_misses] {
  lassign $entry slack bar
  puts [format "THRESHOLD setup miss: %s %.1f ps (bar %.1f ps)" $pin $slack $bar]
  incr setup_miss_count
}
if {$setup_miss_count} {
  error [format "%d endpoints end under the setup bar of %.1f ps or their start less 1 ps (worst %.1f ps)" \
    $setup_miss_count $setup_floor [worst_slack -scene slow -max]]
}

set changes [open $report_dir/changes.tsv w]
puts $changes "change\tinstance\tfrom\tto"
set by_flavor {}
dict for {inst master} $original {
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    puts $changes "threshold\t[$inst getName]\t$master\t$now"
    dict incr by_flavor "[flavor_of $master] to [flavor_of $now]"
  }
}
close $changes
dict for {step count} $by_flavor {
  puts "THRESHOLD $step: $count cells"
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/hold.txt

# FILL
filler_placement $fill_cells
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
write_db $::env(OUTPUT)
