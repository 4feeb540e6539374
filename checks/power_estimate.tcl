# Workload power at the typical corner and leakage at the slow corner of
# the standard cells, on a start database and after each kind of change in
# a list of changes (removed cells, resized leaf buffers, threshold swaps),
# applied in that order. Activity is sign-off's per-pin activity of the
# start's workload, parasitics the start's extraction at the typical corner.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {DATABASE CHANGES SPEF ACTIVITY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or missing"
    exit 1
  }
}

define_corners typical slow
foreach {corner tag} {typical TT slow SS} {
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
read_db $::env(DATABASE)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SRAM_1x_220121a] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
}
set block [ord::get_db_block]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner typical $::env(SPEF)
read_spef -corner slow $::env(SPEF)

# ACTIVITY
# Lines of the form: set "::so::activity(PIN)" {DENSITY DUTY}, density in
# transitions a second. A line of another form that names an activity stops
# the estimate.
set activity {}
set file [open $::env(ACTIVITY)]
foreach line [split [read $file] \n] {
  if {[regexp {^set "::so::activity\((.*)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$} $line -> pin density duty]} {
    dict set activity [string map {\\ {}} $pin] [list $density $duty]
  } elseif {[string match {*::so::activity(*} $line] && ![string match {*info exists*} $line]} {
    if {[regexp {^set } $line]} {
      puts "FAIL unparsed activity line: $line"
      exit 1
    }
  }
}
close $file
if {![dict size $activity]} {
  puts "FAIL no activity in $::env(ACTIVITY)"
  exit 1
}

# Densities are per second, activities per period of clk.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]

# Every pin of a cell takes the activity under its name, a port's under its
# own; a pin without one is counted and reported.
proc apply_activity {} {
  global activity block period
  set missing 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set name "[$inst getName].[[$iterm getMTerm] getName]"
      if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins [sta::db_to_sta_pin $iterm] -activity [expr {$density * $period}] -duty $duty -clock clk
      } else {
        incr missing
      }
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty -clock clk
    }
  }
  return $missing
}

# Standard cell power as {cells internal switching leakage total SS-leakage}
# in mW: the design's power at the typical corner less its macros' and pads'
# (groups total, sequential, combinational, clock, macro, pad, four figures
# each), and its leakage at the slow corner the same way.
proc cell_power {} {
  global block
  set typical [sta::design_power [sta::find_scene typical]]
  set slow [sta::design_power [sta::find_scene slow]]
  if {[llength $typical] != 24 || [llength $slow] != 24} {
    puts "FAIL unparsed design power: $typical"
    exit 1
  }
  set sums {}
  foreach index {0 1 2 3} {
    lappend sums [expr {1e3 * ([lindex $typical $index] - [lindex $typical [expr {16 + $index}]] - [lindex $typical [expr {20 + $index}]])}]
  }
  lappend sums [expr {1e3 * ([lindex $slow 2] - [lindex $slow 18] - [lindex $slow 22])}]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      incr cells
    }
  }
  return [linsert $sums 0 $cells]
}

proc report_step {label figures} {
  lassign $figures cells internal switching leakage total slow_leakage
  puts [format "%-22s %6d %10.4f %10.4f %10.5f %10.4f %10.4f" $label $cells $internal $switching $leakage $total $slow_leakage]
}

puts "ESTIMATE activity: [dict size $activity] pins, [apply_activity] cell pins without one"
puts [format "%-22s %6s %10s %10s %10s %10s %10s" step cells internal switching leakage total "SS leakage"]
puts [format "%-22s %6s %10s %10s %10s %10s %10s" "" "" mW mW mW mW mW]
set before [cell_power]
report_step start $before

# CHANGES
set file [open $::env(CHANGES)]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
foreach kind {removed leaf_resized threshold} {
  set count 0
  foreach row $rows {
    lassign [split $row \t] change name from to
    if {$change ne $kind} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      puts "FAIL $change $name: not a $from in $::env(DATABASE)"
      exit 1
    }
    if {$kind eq "removed"} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [$iterm getNet] 1
        }
      }
      odb::dbInst_destroy $inst
      foreach net [dict keys $nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    } else {
      set master [$db findMaster $to]
      if {$master eq "NULL"} {
        puts "FAIL $change $name: no master $to"
        exit 1
      }
      $inst swapMaster $master
    }
    incr count
  }
  apply_activity
  set after [cell_power]
  report_step "$kind ($count)" $after
  lappend steps $kind $before $after
  set before $after
}
puts ""
puts [format "%-22s %10s %10s %10s %10s %10s" change internal switching leakage total "SS leakage"]
foreach {kind from to} $steps {
  puts [format "%-22s %10.4f %10.4f %10.5f %10.4f %10.4f" $kind {*}[lmap a [lrange $from 1 end] b [lrange $to 1 end] {expr {$b - $a}}]]
}
puts "ESTIMATE done"
