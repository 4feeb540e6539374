source [file join [file dirname [info script]] cells.tcl]
set block [read_database]
set lef_file $::env(LEF)
set power_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : "signoff/choiseul_pds.common.toml"}]
# Outline frozen at RTL freeze
set die_width 254.286
set die_height 196.560
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
# Free metal is allowed only this close to a pin shape of its layer.
set reach 0.5

set failures {}
proc fail {rule text} {
  global failures
  dict lappend failures $rule $text
}

# ABSTRACT
# Pins as {name {direction use shapes}}, shapes and obstructions as
# {layer xMin yMin xMax yMax} in um.
if {![file exists $lef_file]} {
  puts "FAIL no abstract: $lef_file"
  exit 1
}
set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in

set size {}
set pins {}
set obstructions {}
set section ""
set layer ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction "" use "" shapes {}}
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^END (\S+)$} $line -> name] && $section eq "pin" && $name eq $pin} {
    set section ""
  } elseif {$line eq "END" && $section eq "obs"} {
    set section ""
  } elseif {[regexp {^DIRECTION (\S+) ;$} $line -> value] && $section eq "pin"} {
    dict set pins $pin direction $value
  } elseif {[regexp {^USE (\S+) ;$} $line -> value] && $section eq "pin"} {
    dict set pins $pin use $value
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
    if {$section eq "pin"} {
      dict with pins $pin { lappend shapes $shape }
    } elseif {$section eq "obs"} {
      lappend obstructions $shape
    } else {
      puts "FAIL RECT outside a pin or OBS: $line"
      exit 1
    }
  } elseif {[regexp {^(RECT|POLYGON|PATH|VIA)\M} $line]} {
    puts "FAIL shape not read: $line"
    exit 1
  }
}
if {![llength $size] || ![dict size $pins] || ![llength $obstructions]} {
  puts "FAIL $lef_file lacks its SIZE, pins or obstructions"
  exit 1
}

# OUTLINE
lassign $size width height
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail outline "the abstract is $width x $height um, not the frozen $die_width x $die_height"
}
if {abs([$die dx] * $to_um - $width) > 0.0005 || abs([$die dy] * $to_um - $height) > 0.0005} {
  fail outline "the database's die differs from the abstract's $width x $height um"
}
puts "outline $width x $height um"

# PIN PLAN
# flow/pins.tcl is sourced against the database's ports with its placement
# commands recorded instead of run. The layers of the west and east edges and
# of the north and south edges are those of the flow settings.
set plan {}
set placed_count 0
proc set_io_pin_constraint {args} {
  global plan
  set region [lindex $args [expr {[lsearch $args -region] + 1}]]
  set names [lindex $args [expr {[lsearch $args -pin_names] + 1}]]
  if {![regexp {^(top|bottom|left|right):([0-9.]+)-([0-9.]+)$} $region -> edge from to]} {
    puts "FAIL pin region not read: $region"
    exit 1
  }
  lappend plan [dict create edge $edge from $from to $to names $names ordered [expr {"-order" in $args}]]
}
proc place_pin {args} {
  global placed_count
  incr placed_count
}
source flow/pins.tcl
set settings [open flow/config.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export IO_PLACER_H = (\S+)$} $text -> horizontal]
    || ![regexp -line {^export IO_PLACER_V = (\S+)$} $text -> vertical]} {
  puts "FAIL flow/config.mk names no pin layers"
  exit 1
}
set plan_layers [dict create horizontal $horizontal vertical $vertical]
if {![llength $plan] || !$placed_count} {
  puts "FAIL flow/pins.tcl placed no pin group or no pin"
  exit 1
}

# PIN NAMES
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] 1
}
set signal_pins [dict filter $pins script {name pin} {expr {[dict get $pin use] ni {POWER GROUND}}}]
set planned {}
foreach group $plan {
  foreach name [dict get $group names] {
    if {[dict exists $planned $name]} {
      fail names "$name stands in two pin groups"
    }
    dict set planned $name 1
  }
}
foreach name [dict keys $ports] {
  if {![dict exists $signal_pins $name]} { fail names "port $name has no pin in the abstract" }
  if {![dict exists $planned $name]} { fail names "port $name is in no group of flow/pins.tcl" }
}
foreach name [dict keys $signal_pins] {
  if {![dict exists $ports $name]} { fail names "pin $name of the abstract is no port of the database" }
}
puts "pins [dict size $signal_pins] signal, [dict size $ports] ports, [dict size $planned] in [llength $plan] groups"

# SIDES, LAYERS AND POSITIONS
set epsilon 0.0005
foreach group $plan {
  set edge [dict get $group edge]
  set expected_layer [dict get $plan_layers [expr {$edge in {left right} ? "horizontal" : "vertical"}]]
  set positions {}
  set placed_names {}
  foreach name [dict get $group names] {
    if {![dict exists $signal_pins $name]} continue
    set shapes [dict get $signal_pins $name shapes]
    if {[llength $shapes] != 1} {
      fail shapes "$name has [llength $shapes] shapes, not 1"
      continue
    }
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set sides {}
    if {abs($x1) < $epsilon} { lappend sides left }
    if {abs($x2 - $width) < $epsilon} { lappend sides right }
    if {abs($y1) < $epsilon} { lappend sides bottom }
    if {abs($y2 - $height) < $epsilon} { lappend sides top }
    if {$sides ne [list $edge]} {
      fail sides "$name is on the [expr {[llength $sides] ? [join $sides {, }] : {inside}}] edge, not $edge"
      continue
    }
    if {$layer ne $expected_layer} {
      fail layers "$name is on $layer, not $expected_layer"
    }
    set position [expr {$edge in {left right} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    if {$position < [dict get $group from] - $epsilon || $position > [dict get $group to] + $epsilon} {
      fail positions [format "%s at %.3f um lies outside %s %.3f to %.3f" $name $position $edge \
        [dict get $group from] [dict get $group to]]
    }
    lappend positions $position
    lappend placed_names $name
  }
  if {[dict get $group ordered] && [llength $positions] > 1} {
    set rising [expr {[lindex $positions end] > [lindex $positions 0]}]
    foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] name [lrange $placed_names 1 end] {
      if {($rising && $next <= $previous) || (!$rising && $next >= $previous)} {
        fail order "$name breaks the order of the group of [lindex $placed_names 0]"
      }
    }
  }
}

# PIN TABLE
# Every signal pin of the abstract has the layer and box of flow/pins.csv,
# the fixed placement that the floorplan step applies.
set table_pins {}
set table [open flow/pins.csv]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  set fields [split $line ","]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]} {
    puts "FAIL pin table line not read: $line"
    exit 1
  }
  dict set table_pins [lindex $fields 0] [lrange $fields 1 end]
}
close $table
set matched 0
dict for {name pin} $signal_pins {
  if {![dict exists $table_pins $name]} {
    fail table "$name is not in flow/pins.csv"
    continue
  }
  lassign [dict get $table_pins $name] layer x1 y1 x2 y2
  dict unset table_pins $name
  set shapes [dict get $pin shapes]
  if {[llength $shapes] != 1} continue
  lassign [lindex $shapes 0] shape_layer shape_x1 shape_y1 shape_x2 shape_y2
  if {$shape_layer ne $layer || abs($shape_x1 - $x1) > $epsilon || abs($shape_y1 - $y1) > $epsilon
      || abs($shape_x2 - $x2) > $epsilon || abs($shape_y2 - $y2) > $epsilon} {
    fail table "$name is on $shape_layer at ($shape_x1 $shape_y1 $shape_x2 $shape_y2), not on $layer at ($x1 $y1 $x2 $y2)"
    continue
  }
  incr matched
}
foreach name [dict keys $table_pins] {
  fail table "$name of flow/pins.csv is no pin of the abstract"
}
puts "table $matched of [dict size $signal_pins] signal pins as in flow/pins.csv"

# POWER PINS
# Each point where the chip grid lands, as listed for sign-off, lies on an
# M9 shape of its own supply's pin and on none of the other's.
set points {}
set in [open $power_file]
set rail ""
foreach line [split [read $in] "\n"] {
  if {[regexp {^sources\.(\S+) = \[} $line -> rail]} continue
  if {[regexp {^\]} $line]} {
    set rail ""
    continue
  }
  if {$rail eq ""} continue
  set found [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line]
  if {![llength $found] && [string trim $line] ne ""} {
    puts "FAIL feed point line not read: $line"
    exit 1
  }
  foreach {all layer x y} $found {
    dict lappend points $rail [list $layer $x $y]
  }
}
close $in
if {![dict exists $points VDD] || ![dict exists $points VSS]} {
  puts "FAIL no feed points of VDD and VSS in $power_file"
  exit 1
}

proc inside {shapes layer x y} {
  foreach shape $shapes {
    lassign $shape shape_layer x1 y1 x2 y2
    if {$shape_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

foreach {rail use other} {VDD POWER VSS VSS GROUND VDD} {
  if {![dict exists $pins $rail] || [dict get $pins $rail use] ne $use} {
    fail power "no $use pin $rail"
    continue
  }
  set own [dict get $pins $rail shapes]
  set others [expr {[dict exists $pins $other] ? [dict get $pins $other shapes] : {}}]
  set missed 0
  foreach point [dict get $points $rail] {
    lassign $point layer x y
    if {![inside $own $layer $x $y]} {
      fail power "feed point ($x, $y) of $rail is on no $layer shape of $rail"
      incr missed
    } elseif {[inside $others $layer $x $y]} {
      fail power "feed point ($x, $y) of $rail lies on $other"
    } elseif {[inside $obstructions $layer $x $y]} {
      fail power "feed point ($x, $y) of $rail is under an obstruction"
    }
  }
  puts "power $rail: [llength [dict get $points $rail]] feed points, [llength $own] shapes, $missed missed"
}

# OBSTRUCTIONS
# On M1 to M7 the obstructions cover the die but for a margin around the
# pin shapes of their layer, and cover no pin shape.
set to_dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  global to_dbu
  return [expr {round($value * $to_dbu)}]
}
foreach layer $blocked_layers {
  set covered {}
  foreach shape $obstructions {
    lassign $shape shape_layer x1 y1 x2 y2
    if {$shape_layer ne $layer} continue
    set rect [odb::newSetFromRect [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    set covered [expr {[llength $covered] ? [odb::orSet $covered $rect] : $rect}]
  }
  if {![llength $covered]} {
    fail obstructions "$layer has no obstruction"
    continue
  }
  set free [odb::subtractSet [odb::newSetFromRect 0 0 [dbu $width] [dbu $height]] $covered]
  set pin_count 0
  foreach name [dict keys $pins] {
    foreach shape [dict get $pins $name shapes] {
      lassign $shape shape_layer x1 y1 x2 y2
      if {$shape_layer ne $layer} continue
      incr pin_count
      set pin_rect [odb::newSetFromRect [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      if {[llength [odb::getRectangles [odb::andSet $covered $pin_rect]]]} {
        fail obstructions "the obstruction on $layer covers pin $name"
      }
      set free [odb::subtractSet $free [odb::newSetFromRect [dbu [expr {$x1 - $reach}]] [dbu [expr {$y1 - $reach}]] \
        [dbu [expr {$x2 + $reach}]] [dbu [expr {$y2 + $reach}]]]]
    }
  }
  set open_area 0.0
  set first ""
  foreach rect [odb::getRectangles $free] {
    set open_area [expr {$open_area + [$rect dx] * [$rect dy] / double($to_dbu * $to_dbu)}]
    if {$first eq ""} {
      set first [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {[$rect xMin] / double($to_dbu)}] \
        [expr {[$rect yMin] / double($to_dbu)}] [expr {[$rect xMax] / double($to_dbu)}] [expr {[$rect yMax] / double($to_dbu)}]]
    }
  }
  if {$open_area > 0} {
    fail obstructions [format "%s is open over %.3f um2 away from its pins, first at %s" $layer $open_area $first]
  }
  puts [format "obstructions %s: %d pin shapes, %.3f um2 open away from them" $layer $pin_count $open_area]
}

# RESULT
puts ""
set rules {outline names shapes sides layers positions order table power obstructions}
foreach rule $rules {
  if {![dict exists $failures $rule]} {
    puts "PASS $rule"
    continue
  }
  set messages [dict get $failures $rule]
  foreach message [lrange $messages 0 4] {
    puts "FAIL $rule: $message"
  }
  if {[llength $messages] > 5} {
    puts "FAIL $rule: [expr {[llength $messages] - 5}] more"
  }
}
if {[dict size $failures]} {
  exit 1
}
puts "PASS abstract"
