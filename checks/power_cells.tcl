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

# CELL TABLE
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(CELLS) w]
puts $out [join {instance cell area_um2 kind gate gate_instance clock_root gate_depth} \t]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set kind [kind_of $inst]
  if {$kind eq "cell" && [dict exists $tree_cells $name]} {
    set kind clock_tree
  }
  set clock {- - - 0}
  if {$kind in {register clock_gate macro}} {
    # A gate's own trace starts above it, so its gate column names the gate
    # that feeds it, if any.
    set clock [trace [input_net $inst [dict get {register CLK clock_gate CLK macro clk} $kind]]]
  }
  set area [expr {[$master getWidth] * $to_um * [$master getHeight] * $to_um}]
  puts $out [join [concat [list $name [$master getName] [format %.6f $area] $kind] $clock] \t]
  dict incr counts $kind
}
close $out

puts "Cells of $::env(DATABASE)"
foreach kind {register clock_gate clock_tree macro cell filler tap} {
  puts [format "  %-12s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts "written to $::env(CELLS)"
