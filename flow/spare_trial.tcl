set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(REPORT_DIR)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES BY CORNER
set corners {slow fast}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT SRAM} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]

# Every cell before the change, fill and taps included, compared at the end.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point insts} {
  set best {}
  foreach inst $insts {
    set reach [distance $point [centre $inst]]
    if {$best eq {} || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  return $best
}

proc microns {dbu} {
  return [format %.2f [expr {$dbu / double($::to_dbu)}]]
}

# REGISTER AND ISLAND
set register_name $::env(REGISTER)
set register [$block findInst $register_name]
if {$register eq "NULL"} {
  error "no register $register_name"
}
set register_point [centre $register]

set islands {}
set file [open $::env(TABLE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "island,*" $line] || $line eq ""} continue
  lassign [split $line ,] island role name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the table is not in the database"
  }
  dict lappend islands $island $inst
}
close $file

# The island whose centre is nearest the register.
set island {}
dict for {name members} $islands {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set reach [distance $register_point [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
  if {$island eq {} || $reach < $island_reach} {
    set island $name
    set island_reach $reach
  }
}
proc spares_of_kind {members kind} {
  return [lmap inst $members {expr {[string match spare_*_${kind}_* [$inst getName]] ? $inst : [continue]}}]
}

# The NAND2 and the flop of that island nearest the register.
set members [dict get $islands $island]
set nand [nearest $register_point [spares_of_kind $members nand2]]
set flop [nearest $register_point [spares_of_kind $members flop]]
if {$nand eq {} || $flop eq {}} {
  error "island $island has no spare NAND2 or no spare flop"
}

# CLOCK LEAF
# The spare flop takes the leaf net of the ungated clk leaf buffer nearest it.
set leaves {}
set file [open $::env(TARGETS)]
while {[gets $file line] >= 0} {
  lassign [split $line ,] kind name unit class
  if {$kind ne "leaf" || $class ne "clk"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "leaf buffer $name of the targets is not in the database"
  }
  lappend leaves $inst
}
close $file
set leaf [nearest [centre $flop] $leaves]
set clock_net {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_net [$iterm getNet]
  }
}
if {$clock_net eq {} || $clock_net eq "NULL"} {
  error "leaf buffer [$leaf getName] drives no net"
}

puts "TRIAL register $register_name, island $island [microns $island_reach] um away:\
  [$nand getName], [$flop getName], leaf [$clock_net getName] ([microns [distance [centre $flop] [centre $leaf]]] um from the flop)"

# REWIRING
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

set touched {}
proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# A spare's output has no load. It takes a net of its own, named after it.
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      error "[$inst getName] $pin already drives [$net getName]"
    }
    return $net
  }
  set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
  $net setSigType SIGNAL
  $iterm connect $net
  return $net
}

# NAND2 A takes the register's old D and B the spare flop's QN, and the
# NAND2 drives D. The spare flop samples the old D on the leaf net.
set data_net [[$register findITerm D] getNet]
set gate_net [output_net $nand Y]
set hold_net [output_net $flop QN]
rewire $nand A $data_net
rewire $nand B $hold_net
rewire $register D $gate_net
rewire $flop D $data_net
rewire $flop CLK $clock_net

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set touched_names [lsort [dict keys $touched]]
puts "TRIAL nets rerouted: [llength $touched_names] ([join $touched_names {, }])"
set file [open $report_dir/touched_nets.txt w]
puts $file [join $touched_names \n]
close $file

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
set file [open $report_dir/route_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
puts "TRIAL detailed route: $violations violations"
if {$violations} {
  error "detailed routing left $violations violations"
}

# NO CELL CHANGED
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed cells added, moved or resized, [expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed"
}

# DATABASE, DEF AND NETLIST
# Written before extraction. Fill and taps stay out of the netlist.
write_db $::env(OUTPUT)
write_def $::env(DEF)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# TIMING ON EXTRACTED WIRES
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/routed.spef
}

proc slack_to {pin side corner} {
  set slack {}
  foreach path [sta::find_timing_paths -path_delay $side -to [get_pins $pin] -group_path_count 1 -scenes $corner] {
    set slack [format %.1f [expr {[$path slack] * 1e12}]]
  }
  return $slack
}

set register_d [$register getName]/D
set flop_d [$flop getName]/D
puts [format "TRIAL setup at SS: %.1f ps worst, %s ps to %s/D, %s ps to %s" [worst_slack -max -scene slow] \
  [slack_to $register_d max slow] $register_name [slack_to $flop_d max slow] $flop_d]
puts [format "TRIAL hold at FF: %.1f ps worst, %s ps to %s/D, %s ps to %s" [worst_slack -min -scene fast] \
  [slack_to $register_d min fast] $register_name [slack_to $flop_d min fast] $flop_d]
report_checks -path_delay max -scenes slow -to [get_pins $register_d] -fields {slew cap input_pins} \
  > $report_dir/register_setup.txt
report_checks -path_delay max -scenes slow -to [get_pins $flop_d] -fields {slew cap input_pins} > $report_dir/flop_setup.txt
report_checks -path_delay min -scenes fast -to [get_pins $register_d] > $report_dir/register_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $report_dir/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
puts "TRIAL [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
  [sta::max_fanout_violation_count] fanout violations"
foreach corner $corners {
  sta::redirect_string_begin
  report_slews -scenes $corner [$flop getName]/CLK
  set slews [string trim [sta::redirect_string_end]]
  puts "TRIAL clock slew on [$clock_net getName] at $corner (rise and fall, least:greatest, ps): $slews"
}
