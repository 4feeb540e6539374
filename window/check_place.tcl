# Checks of the placed design that stop the flow in one mode: every endpoint
# constrained, every query of the constraints matched, legal macros and
# connected supplies.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# CONSTRAINTS
# Queries that find nothing are recorded while the constraints are read. A
# query with -quiet is left out: the timer's own commands make such queries
# to resolve a name, as set_max_fanout does for the design's name.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list QUERY $command] {
    set found [unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
# Functional mode reads the release's own constraints; scan shift is 10 ns in
# every release.
if {$mode eq "func" && [info exists ::env(DESIGN_SDC)]} {
  read_sdc $::env(DESIGN_SDC)
} else {
  read_sdc constraints/$mode.sdc
}
foreach query $empty_queries {
  fail "$mode: constraint matches nothing: $query"
}

# The forwarded clock's port is a clock source, not a data endpoint, so it is
# the one item that check_setup may list here.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks > $report_dir/check_setup_$mode.txt
set report [open $report_dir/check_setup_$mode.txt]
set heading ""
while {[gets $report line] >= 0} {
  if {[string match Warning* $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_sources} {
    fail "$mode: [string trim $line]: $heading"
  }
}
close $report

report_checks -unconstrained -format end -group_path_count 20 > $report_dir/unconstrained_$mode.txt
set report [open $report_dir/unconstrained_$mode.txt]
set text [read $report]
close $report
if {[regexp {\(unconstrained\)|unconstrained path} $text]} {
  fail "$mode: report_checks -unconstrained lists unconstrained paths (see $report_dir/unconstrained_$mode.txt)"
}

# MACROS
# Each macro is placed and fixed, on the manufacturing grid, inside the core,
# and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 17} {
  fail "[llength $macros] macros, not 17"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin is on the net of its kind, and each supply net is one grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures in mode $mode"
  exit 1
}
puts "check_place: mode $mode passed"
