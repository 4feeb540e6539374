# Floorplan and scan rules held against the placed design and the flow's
# settings. EDIT names a script that changes the design first, to show that
# a fault is caught.
read_db $::env(DATABASE)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set die [$block getDieArea]

# A miss that stands in signoff/pending under check_floorplan/RULE/ITEM is
# printed as open and does not fail the check; any other miss fails.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^check_floorplan/(\S+)/(\S+)\s} $line -> rule item]} {
      lappend listed [list $rule $item]
    }
  }
  close $pending
}

set failures 0
proc fail {text} {
  global failures listed
  foreach entry $listed {
    lassign $entry rule item
    if {[string match "$rule:*" $text] && [string first $item $text] >= 0} {
      puts "OPEN $text (listed in signoff/pending)"
      return
    }
  }
  puts "FAIL $text"
  incr failures
}

# UTILIZATION
# Cells, taps and macros over the core: 54% at the outline, and placement,
# scan and repair may add up to 16 points before routing.
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.70} {
  fail [format "utilization %.1f%% lies outside 50%% to 70%%" [expr {100 * $utilization}]]
}

# MACROS AND KEEP-OUTS
# A macro is flush with a core edge or at least 14 um from it, since shorter
# rows beside it get no taps, and no cell lies within 1 um of it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    set gap [expr {$gap * $to_um}]
    if {$gap > 0.1 && $gap < 14.0} {
      fail [format "keep-out: [$inst getName] stands %.2f um from a core edge" $gap]
    }
  }
}
set keep_out [expr {round(1.0 / $to_um)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set near [$macro getBBox]
    if {[$box xMin] < [$near xMax] + $keep_out && [$near xMin] - $keep_out < [$box xMax]
        && [$box yMin] < [$near yMax] + $keep_out && [$near yMin] - $keep_out < [$box yMax]} {
      fail "keep-out: [$inst getName] lies within 1 um of [$macro getName]"
    }
  }
}

# MACRO ORIENTATION
# Macro pins sit on the long west edge of the master, so R0 faces them west
# and MY east. The 10 um in front of them must be free core, and of the cells
# that read the macro and lie beside it, no more than two thirds may lie
# behind it. Banks that are read together share their logic, so a lower share
# would depend on where placement puts the shared part.
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "orientation: $name is $orientation, which turns its pins off a vertical edge"
    continue
  }
  set facing_east [expr {$orientation eq "MY"}]
  set front [expr {round(10.0 / $to_um)}]
  if {$facing_east} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $front}] [$box yMax]]
  } else {
    set strip [list [expr {[$box xMin] - $front}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $strip x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    fail "orientation: the pins of $name face the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {$x1 < [$near xMax] && [$near xMin] < $x2 && $y1 < [$near yMax] && [$near yMin] < $y2} {
      fail "orientation: the pins of $name face [$other getName]"
    }
  }
  set ahead 0
  set behind 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach peer [$net getITerms] {
      set cell [$peer getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set x [lindex [$cell getLocation] 0]
      if {$x >= [$box xMax]} {
        if {$facing_east} { incr ahead } else { incr behind }
      } elseif {$x < [$box xMin]} {
        if {$facing_east} { incr behind } else { incr ahead }
      }
    }
  }
  if {$behind > 2 * $ahead} {
    fail "orientation: two thirds of the cells that read $name lie behind its pins ($behind against $ahead)"
  }
}

# PIN SIDES
set sides {
  west  {ack_* rtx_*}
  north {dmareq_* dmard_*}
  east  {tx_*}
  south {task_* axi_* clk rst_n scan_* test_mode}
}
# Clock, resets and test ports stand at the west end of the south edge.
set west_end {clk rst_n axi_aresetn axi_clk scan_en test_mode scan_in* scan_out*}
set west_end_limit [expr {[$die xMin] + 0.25 * [$die dx]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    fail "pin side: $name is not placed"
    continue
  }
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}] \
                      south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set expected ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} { set expected $edge }
    }
  }
  if {$expected eq ""} {
    fail "pin side: $name belongs to no edge"
  } elseif {$side ne $expected} {
    fail "pin side: $name is on the $side edge, not the $expected edge"
  }
  foreach pattern $west_end {
    if {[string match $pattern $name] && $cx > $west_end_limit} {
      fail "pin side: $name lies outside the west end of the south edge"
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > 7} {
    fail "routing layers: pin $name lies above M7"
  }
}

# PIN TABLE
# Every signal pin has one shape, on the layer and at the box of the pin
# table, and the table names no pin that the design lacks.
set dbu [$block getDbUnitsPerMicron]
set table_pins {}
set table [open flow/pins.csv]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set fields [split $line ","]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
    fail "pin table: line not read: $line"
    continue
  }
  lassign $fields name layer x_min y_min x_max y_max
  dict set table_pins $name [list $layer {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]]
}
close $table
if {![dict size $table_pins]} {
  fail "pin table: flow/pins.csv holds no pin"
}
set matched 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $table_pins $name]} {
    fail "pin table: $name is not in the table"
    continue
  }
  set expected [dict get $table_pins $name]
  dict unset table_pins $name
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    fail "pin table: $name has [llength $boxes] shapes, not 1"
    continue
  }
  set box [lindex $boxes 0]
  set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$found ne $expected} {
    fail [format "pin table: %s is on %s at (%.3f %.3f %.3f %.3f), not on %s at (%.3f %.3f %.3f %.3f)" $name \
      [lindex $found 0] {*}[lmap value [lrange $found 1 end] {expr {double($value) / $dbu}}] \
      [lindex $expected 0] {*}[lmap value [lrange $expected 1 end] {expr {double($value) / $dbu}}]]
    continue
  }
  incr matched
}
foreach name [dict keys $table_pins] {
  fail "pin table: $name of the table is no port of the design"
}
puts "pin table: $matched pins in place"

# SCAN CHAINS
# Sixteen chains from scan_in[i] through SI and QN to scan_out[i], with every
# scan flop on exactly one, lengths within one flop, no synchronizer first
# stage on any, and none beginning at the clock divider.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# The scan load of a net, or the scan output port, found through the buffers
# and inverters that repair put on the way.
proc scan_successor {net chain} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach port [$net getBTerms] {
    if {[$port getName] eq "scan_out\[$chain\]"} { return [list end {}] }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [scan_successor [$out getNet] $chain]
          if {[lindex $found 0] ne "none"} { return $found }
        }
      }
    }
  }
  return [list none {}]
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [scan_successor $net $chain] kind next
    if {$kind ne "flop"} break
    set name [$next getName]
    if {[string match *meta_q* $name]} {
      fail "scan: chain $chain runs through the synchronizer stage $name"
    }
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "scan: chain $chain meets $name twice or meets a flop of no chain"
      set kind none
      break
    }
    dict set scan_flops $name 1
    if {$length == 0 && [string match u_clk_rst.div_q* $name]} {
      fail "scan: chain $chain begins at the divider $name, which is clocked near the root"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$kind ne "end"} {
    fail "scan: chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missed} {
  fail "scan: $missed scan flops are on no chain"
}
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan chains: [llength $lengths], $shortest to $longest flops"
  if {$longest - $shortest > 1} {
    fail "scan: chains from $shortest to $longest flops are not balanced"
  }
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match *meta_q* [$inst getName]]} {
    fail "scan: [$inst getName] is a [[$inst getMaster] getName], with no scan"
  }
}

# ROUTING LAYERS
# Signals route on M1 to M7, and M8 and M9 carry only the supply grid.
set settings [open flow/config.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $text -> top_layer] || $top_layer ne "M7"} {
  fail "routing layers: the flow does not stop signals at M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "routing layers: [$net getName] has a wire above M7"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach level [lsort -unique [lmap shape [odb::getWireShapes $wire] {[[$shape getTechLayer] getRoutingLevel]}]] {
      if {$level > 7} { fail "routing layers: [$net getName] is routed above M7" }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
