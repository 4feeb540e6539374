source [file join [file dirname [info script]] cells.tcl]
set block [read_database]
if {![info exists ::env(CELLS)]} {
  puts "FAIL CELLS is not set"
  exit 1
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^TAPCELL} $name]} { return tap }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} { return filler }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return register }
  return cell
}

# CLOCK TREE CELLS
# Every cell other than a gate or register that drives a net which the tree
# builder marked as clock.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [kind_of [$iterm getInst]] eq "cell"} {
      dict set tree_cells [plain_name [$iterm getInst]] 1
    }
  }
}
if {![dict size $tree_cells]} {
  puts "FAIL no clock tree cells in $::env(DATABASE)"
  exit 1
}

proc input_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FAIL [plain_name $inst] has no net on $pin_name"
    exit 1
  }
  return [$iterm getNet]
}

# CLOCK TRACE
# From a clock net back through buffers and inverters to the nearest gate
# and on to the root: a port, or the first cell with more than one input
# (the control clock's mux). Results are kept by net, since every leaf is
# reached many times.
set traced {}
proc trace {net} {
  global traced
  set key [plain_name $net]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend ports [plain_name $bterm] }
  }
  if {[llength $drivers] + [llength $ports] != 1} {
    puts "FAIL clock net $key has [llength $drivers] cell drivers and [llength $ports] input ports"
    exit 1
  }
  if {[llength $ports]} {
    set result [list - - [lindex $ports 0] 0]
  } else {
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[regexp {^ICG} $master]} {
      lassign [trace [input_net $inst CLK]] upper_gate upper_instance root depth
      set name [plain_name $inst]
      set result [list [regsub {_copy[0-9]+$} $name {}] $name $root [expr {$upper_gate eq "-" ? 1 : $depth + 1}]]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength $inputs] == 1} {
      set result [trace [input_net $inst [[[lindex $inputs 0] getMTerm] getName]]]
    } else {
      set result [list - - [plain_name $inst] 0]
    }
  }
  dict set traced $key $result
  return $result
}

# FAN-OUT BY UNIT
# For each combinational cell (kind cell), the places that its outputs reach
# forward through other combinational cells: the units of the registers,
# clock gates and macros at whose pins other than the clock they arrive
# (data, scan, enable, address), and the output ports. The unit of an
# endpoint is the first part of its instance name, as unit_of in
# checks/power_report.py takes it. The walk stops at those endpoints and
# does not pass through clock tree cells or clock pins, so a cell that only
# feeds the clock tree (the select of the control clock's mux, for example)
# reaches nothing; the log counts such pins.
set clock_pins {register CLK clock_gate CLK macro clk}
set kinds {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set kind [kind_of $inst]
  if {$kind eq "cell" && [dict exists $tree_cells $name]} {
    set kind clock_tree
  }
  dict set kinds $name $kind
}

proc endpoint_unit {name kind} {
  # Release 2.1's spare cells (their tie cells reach only spare flops) form
  # a row of their own, named by the prefix.
  if {[string match "spare_*" $name]} {
    return spare
  }
  if {![regexp {^(u_[^.]*)\.} $name -> unit]} {
    puts "FAIL the $kind $name has no unit name, so the fan-out of the cells that reach it has no unit"
    exit 1
  }
  return $unit
}

# A place set is a pair: the units reached ("" for none, a unit name, or
# "*" for more than one) and 1 if an output port is reached.
proc merge_places {first second} {
  lassign $first units ports
  lassign $second other_units other_ports
  if {$units eq ""} {
    set units $other_units
  } elseif {$other_units ne "" && $other_units ne $units} {
    set units *
  }
  return [list $units [expr {$ports || $other_ports}]]
}

# One pass over the cells' output nets gives each combinational cell the
# places its nets reach directly and the combinational cells they feed.
set direct {}
set successors {}
set clock_tree_feeds 0
set clock_pin_feeds 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict get $kinds $name] ne "cell"} continue
  set places {"" 0}
  set next {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_name [plain_name [$sink getInst]]
      set sink_kind [dict get $kinds $sink_name]
      switch -- $sink_kind {
        cell { dict set next $sink_name 1 }
        register - clock_gate - macro {
          if {[[$sink getMTerm] getName] ne [dict get $clock_pins $sink_kind]} {
            set places [merge_places $places [list [endpoint_unit $sink_name $sink_kind] 0]]
          } else {
            incr clock_pin_feeds
          }
        }
        clock_tree { incr clock_tree_feeds }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        set places [merge_places $places {"" 1}]
      }
    }
  }
  dict set direct $name $places
  dict set successors $name [dict keys $next]
}

# Depth-first walk without recursion, each cell finished once and its places
# kept, so the whole netlist costs one visit per cell and per connection.
# A cell met again while it is still open on the walk closes a loop.
set reached {}
proc walk {start} {
  global reached direct successors
  if {[dict exists $reached $start]} return
  set stack [list $start]
  set open [dict create $start 0]
  while {[llength $stack]} {
    set name [lindex $stack end]
    set next [dict get $successors $name]
    set index [dict get $open $name]
    if {$index < [llength $next]} {
      dict set open $name [expr {$index + 1}]
      set successor [lindex $next $index]
      if {[dict exists $reached $successor]} continue
      if {[dict exists $open $successor]} {
        puts "FAIL combinational loop through $successor, reached again from $name"
        exit 1
      }
      dict set open $successor 0
      lappend stack $successor
      continue
    }
    set places [dict get $direct $name]
    foreach successor $next {
      set places [merge_places $places [dict get $reached $successor]]
    }
    dict set reached $name $places
    dict unset open $name
    set stack [lrange $stack 0 end-1]
  }
}

# The column: the unit if every endpoint reached lies in it, "several" if
# the endpoints lie in more than one place (two units, or a unit and output
# ports), "ports" if only output ports are reached, "none" if nothing is.
proc fan_out_unit {name} {
  global reached
  walk $name
  lassign [dict get $reached $name] units ports
  if {$units eq "*" || ($units ne "" && $ports)} { return several }
  if {$units ne ""} { return $units }
  return [expr {$ports ? "ports" : "none"}]
}

# CELL TABLE
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(CELLS) w]
puts $out [join {instance cell area_um2 kind gate gate_instance clock_root gate_depth fan_out_unit} \t]
set counts {}
set fan_out_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set kind [dict get $kinds $name]
  set clock {- - - 0}
  if {$kind in {register clock_gate macro}} {
    # A gate's own trace starts above it, so its gate column names the gate
    # that feeds it, if any.
    set clock [trace [input_net $inst [dict get {register CLK clock_gate CLK macro clk} $kind]]]
  }
  set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
  set fan_out -
  if {$kind eq "cell"} {
    set fan_out [fan_out_unit $name]
    dict incr fan_out_counts [expr {$fan_out in {several ports none} ? $fan_out : "one unit"}]
  }
  puts $out [join [concat [list $name [$master getName] [format %.6f $area] $kind] $clock [list $fan_out]] \t]
  dict incr counts $kind
}
close $out

puts "Cells of $::env(DATABASE)"
foreach kind {register clock_gate clock_tree macro cell filler tap} {
  puts [format "  %-12s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts "Fan-out of the cells of kind cell"
foreach value {{one unit} several ports none} {
  puts [format "  %-22s %8d" $value [expr {[dict exists $fan_out_counts $value] ? [dict get $fan_out_counts $value] : 0}]]
}
puts [format "  %-22s %8d" "clock tree pins fed" $clock_tree_feeds]
puts [format "  %-22s %8d" "clock pins fed" $clock_pin_feeds]
puts "written to $::env(CELLS)"
