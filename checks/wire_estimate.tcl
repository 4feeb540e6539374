set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
set endpoint_count 20

# TABLES
# Run last, from the figures that the stage sessions wrote.
if {$stage eq "tables"} {
  proc read_figures {file} {
    if {![file exists $file]} {
      puts "FAIL no figures in $file"
      exit 1
    }
    set channel [open $file]
    set figures [read $channel]
    close $channel
    return $figures
  }
  set stages {place "placement" cts "after the tree" grt "global route" route_place "routed, placement estimate"
    route_grt "routed, global-route estimate"}
  set routed [read_figures $out_dir/route.txt]
  set report [open $out_dir/tables.txt w]

  puts $report "Hold buffers"
  puts $report [format "%-16s %8s %10s %8s %10s" stage count "area um2" added "added um2"]
  set previous {0 0.0}
  foreach name {place cts grt route eco} {
    lassign [dict get [read_figures $out_dir/$name.txt] hold_buffers] count area
    puts $report [format "%-16s %8d %10.1f %8d %10.1f" $name $count $area \
      [expr {$count - [lindex $previous 0]}] [expr {$area - [lindex $previous 1]}]]
    set previous [list $count $area]
  }

  puts $report "\nWire delay to every load of a signal net with 10 um of wire or more, estimate less extraction (ps)"
  puts $report [format "%-14s %7s %10s %12s %10s %12s %10s" "routed um" loads extraction "placement" "rms" "global route" "rms"]
  set lengths [dict get $routed load_lengths]
  set extracted [dict get $routed load_delays]
  set placed [dict get [read_figures $out_dir/route_place.txt] load_delays]
  set guided [dict get [read_figures $out_dir/route_grt.txt] load_delays]
  foreach {low high} {10 20 20 40 40 80 80 160 160 1e9 10 1e9} {
    set count 0
    set sums {0.0 0.0 0.0 0.0 0.0}
    foreach length $lengths delay $extracted place_delay $placed guide_delay $guided {
      if {$length < $low || $length >= $high || $place_delay eq "" || $guide_delay eq ""} continue
      incr count
      set place_step [expr {$place_delay - $delay}]
      set guide_step [expr {$guide_delay - $delay}]
      set sums [lmap sum $sums value [list $delay $place_step [expr {$place_step ** 2}] $guide_step [expr {$guide_step ** 2}]] \
        {expr {$sum + $value}}]
    }
    if {!$count} continue
    lassign [lmap sum $sums {expr {$sum / $count}}] delay place_step place_square guide_step guide_square
    puts $report [format "%-14s %7d %10.2f %+12.2f %10.2f %+12.2f %10.2f" \
      [expr {$high > 1e8 ? "$low and more" : "$low to $high"}] $count $delay $place_step [expr {sqrt($place_square)}] \
      $guide_step [expr {sqrt($guide_square)}]]
  }

  puts $report "\nClock arrival at [llength [dict get $routed clock_pins]] register and macro clock pins, estimate less extraction (ps)"
  puts $report [format "%-14s %8s %8s %8s %8s" estimate mean spread lowest highest]
  foreach {name label} {route_place placement route_grt "global route"} {
    set steps [lmap estimate [dict get [read_figures $out_dir/$name.txt] clock_arrivals] \
      arrival [dict get $routed clock_arrivals] {expr {$estimate - $arrival}}]
    set mean [expr {[::tcl::mathop::+ {*}$steps] / [llength $steps]}]
    set spread [expr {sqrt([::tcl::mathop::+ {*}[lmap step $steps {expr {($step - $mean) ** 2}}]] / [llength $steps])}]
    puts $report [format "%-14s %+8.1f %8.1f %+8.1f %+8.1f" $label $mean $spread \
      [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
  }

  # Loads named in PINS, one by one.
  if {[info exists ::env(PINS)] && $::env(PINS) ne ""} {
    puts $report "\nWire delay to chosen loads (ps)"
    puts $report [format "%-46s %10s %10s %12s" load extraction placement "global route"]
    set loads [lmap {load driver} [dict get $routed loads] {set load}]
    foreach pin $::env(PINS) {
      set index [lsearch -exact $loads $pin]
      if {$index < 0} {
        puts "FAIL $pin is no load of a net of 10 um or more"
        exit 1
      }
      puts $report [format "%-46s %10.1f %10.1f %12.1f" $pin [lindex $extracted $index] [lindex $placed $index] \
        [lindex $guided $index]]
    }
  }

  foreach check {hold setup} {
    set ends [dict get $routed $check]
    puts $report "\nThe $endpoint_count worst $check endpoints on extracted wires, estimate less extraction (ps)"
    puts $report [format "%-30s %9s %9s %9s %9s %9s %9s" stage "worst" "slack" "slack" "wire" "wire" "wire"]
    puts $report [format "%-30s %9s %9s %9s %9s %9s %9s" "" "slack" "mean" "largest" "mean" "mean" "largest"]
    set extracted_slacks [lmap end $ends {lindex [dict get $routed ${check}_ends $end] 0}]
    set extracted_wires [lmap end $ends {lindex [dict get $routed ${check}_ends $end] 1}]
    puts $report [format "%-30s %9.1f %9s %9s %9.1f %9s %9s" "extraction" [tcl::mathfunc::min {*}$extracted_slacks] "" "" \
      [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$extracted_wires]] / [llength $ends]}] "" ""]
    foreach {name label} $stages {
      set figures [read_figures $out_dir/$name.txt]
      set slacks {}
      set slack_steps {}
      set wire_steps {}
      set wires {}
      foreach end $ends slack $extracted_slacks wire $extracted_wires {
        if {![dict exists $figures ${check}_ends $end]} {
          puts "FAIL $end has no $check path at stage $name"
          exit 1
        }
        lassign [dict get $figures ${check}_ends $end] stage_slack stage_wire
        lappend slacks $stage_slack
        lappend wires $stage_wire
        lappend slack_steps [expr {$stage_slack - $slack}]
        lappend wire_steps [expr {$stage_wire - $wire}]
      }
      set worst_step [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? 1 : -1}}}} $slack_steps] 0]
      set largest_wire [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? 1 : -1}}}} $wire_steps] 0]
      puts $report [format "%-30s %9.1f %+9.1f %+9.1f %9.1f %+9.1f %+9.1f" $label [tcl::mathfunc::min {*}$slacks] \
        [expr {[::tcl::mathop::+ {*}$slack_steps] / [llength $ends]}] $worst_step \
        [expr {[::tcl::mathop::+ {*}$wires] / [llength $ends]}] \
        [expr {[::tcl::mathop::+ {*}$wire_steps] / [llength $ends]}] $largest_wire]
    }

    puts $report "\nEach $check endpoint: slack and data-path wire delay (ps)"
    puts -nonewline $report [format "%-58s %7s %6s" endpoint extr wire]
    foreach name {place cts grt route_place route_grt} {
      puts -nonewline $report [format " %7s %6s" $name wire]
    }
    puts $report ""
    foreach end $ends {
      puts -nonewline $report [format "%-58s %7.1f %6.1f" $end {*}[dict get $routed ${check}_ends $end]]
      foreach name {place cts grt route_place route_grt} {
        puts -nonewline $report [format " %7.1f %6.1f" {*}[dict get [read_figures $out_dir/$name.txt] ${check}_ends $end]]
      }
      puts $report ""
    }
  }
  close $report
  exit
}

# LIBRARIES BY CORNER
# The flow's own files, as in the ECO stage.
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
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
read_db $::env(DATABASE)

# HOLD BUFFERS
# Hold repair names its buffers hold<N>.
set count 0
set area 0.0
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * $to_um * [$master getHeight] * $to_um}]
  }
}
set figures [dict create hold_buffers [list $count $area]]
if {$stage eq "eco"} {
  set channel [open $out_dir/eco.txt w]
  puts $channel $figures
  close $channel
  exit
}

# CONSTRAINTS
# Placement is timed with ideal clocks, as its repair saw them; every later
# stage with the built tree.
source $::env(WIRE_RC)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
source flow/scan_enable.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Slack and the wire delay of the data path, from the worst path to a pin.
proc path_figures {path} {
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set port [expr {[string first / $name] < 0}]
    set direction [get_property $pin direction]
    if {$previous ne "" && (($port && $direction eq "output") || (!$port && $direction eq "input"))} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [get_property $path slack] $wire]
}

proc end_figures {delay ends} {
  set figures {}
  foreach end $ends {
    set path [find_timing_paths -path_delay $delay -to [get_pins $end] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] != 1} {
      puts "FAIL no $delay path to $end"
      exit 1
    }
    dict set figures $end [path_figures $path]
  }
  return $figures
}

# Wire delay from the driver to each load, the later of rise and fall at the
# late arrival. Loads that no path reaches are left out.
proc wire_delays {loads} {
  set delays {}
  foreach {load driver} $loads {
    set delay ""
    foreach edge {rise fall} {
      set at_load [get_property [get_pins $load] arrival_max_$edge]
      set at_driver [get_property [get_pins $driver] arrival_max_$edge]
      if {$at_load eq "" || $at_driver eq "" || abs($at_load) > 1e6 || abs($at_driver) > 1e6} continue
      set delay [expr {$delay eq "" ? $at_load - $at_driver : max($delay, $at_load - $at_driver)}]
    }
    lappend delays $delay
  }
  return $delays
}

# Late rising arrival at each register and macro clock pin.
proc clock_arrivals {pins} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

proc write_figures {file figures} {
  set channel [open $file w]
  puts $channel $figures
  close $channel
}

# ESTIMATED STAGES
# The worst endpoints come from the routed design's session, which runs
# first. The routed netlist is also timed with each estimate, in sessions of
# its own, which leaves only the estimate between them and the extraction.
if {$stage in {place cts grt route_place route_grt}} {
  set routed [open $out_dir/route.txt]
  set ends [read $routed]
  close $routed
  estimate_parasitics [expr {$stage in {grt route_grt} ? "-global_routing" : "-placement"}]
  dict set figures hold_ends [end_figures min [dict get $ends hold]]
  dict set figures setup_ends [end_figures max [dict get $ends setup]]
  if {$stage in {route_place route_grt}} {
    dict set figures load_delays [wire_delays [dict get $ends loads]]
    dict set figures clock_arrivals [clock_arrivals [dict get $ends clock_pins]]
  }
  write_figures $out_dir/$stage.txt $figures
  exit
}
if {$stage ne "route"} {
  puts "FAIL unknown stage $stage"
  exit 1
}

# ROUTED DESIGN
# The endpoints are picked on extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/routed.spef
}
foreach {check delay} {hold min setup max} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $endpoint_count -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set ends [lmap end [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {lindex $end 0}]
  if {[llength $ends] != $endpoint_count} {
    puts "FAIL only [llength $ends] $check endpoints"
    exit 1
  }
  dict set figures $check $ends
  dict set figures ${check}_ends [end_figures $delay $ends]
}

# LOADS OF LONG NETS
# Every load of a signal net with 10 um of routed wire or more, for the
# wire delays of each estimate against the extraction.
set loads {}
set lengths {}
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [expr {[[$net getWire] getLength] * $to_um}]
  if {$length < 10.0} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [$iterm getName /]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $name
    }
  }
  if {$driver eq ""} continue
  foreach sink $sinks {
    lappend loads $sink $driver
    lappend lengths $length
  }
}
set delays [wire_delays $loads]
set kept_loads {}
set kept_lengths {}
set kept_delays {}
foreach {load driver} $loads length $lengths delay $delays {
  if {$delay eq ""} continue
  lappend kept_loads $load $driver
  lappend kept_lengths $length
  lappend kept_delays $delay
}

# CLOCK PINS
set clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend clock_pins [$inst getName]/CLK
  } elseif {[string match fakeram* $master]} {
    lappend clock_pins [$inst getName]/clk
  }
}
dict set figures clock_pins $clock_pins
dict set figures clock_arrivals [clock_arrivals $clock_pins]
dict set figures loads $kept_loads
dict set figures load_lengths $kept_lengths
dict set figures load_delays $kept_delays
write_figures $out_dir/route.txt $figures
