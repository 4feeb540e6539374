source [file join [file dirname [info script]] cells.tcl]

# DESIGN, LIBRARIES AND CONSTRAINTS
# Slow-corner views are read for the threshold voltages that the design uses.
set block [read_database]
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
    dict set flavors ${flavor}VT 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor [dict keys $flavors] {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
read_sdc $sdc
source $platform/setRC.tcl

# The figures are the tree's own, so the variation derates of the
# constraints are taken off. Sign-off timing applies them.
unset_timing_derate
set_propagated_clock [all_clocks]

set insertion_limit {clk 350.0 clk_ctl 420.0}
set skew_limit 80.0
set forward_limit 30.0
set failures {}

# CLOCK TREE PRESENT
# Before the tree is built, each clock's source net drives its sinks
# directly. A tree leaves a few buffers there at most.
set tree_built 1
foreach clock {clk clk_ctl} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set net [get_nets -of_objects $source]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > 32} {
    puts "NO CLOCK TREE: the source net of $clock drives $loads pins directly, so no tree is built in $::env(DATABASE)"
    set tree_built 0
  }
}
if {!$tree_built} {
  lappend failures "no clock tree is built"
}

# PARASITICS
# A SPEF is read when one is given, routed wires are extracted, and a
# database without wires gets estimates from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# SINKS
# Each flop and macro clock pin with its arrival at the slow corner and its
# Manhattan distance from the clk pin.
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set macro_groups {
  u_tcp_state "TCP state"
  u_sched "session state"
  u_task_in "tasks"
  u_rtx_store "retransmit descriptors"
  u_staging "payload staging"
}

set sinks {}
set unclocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set kind flop
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  if {[llength $pin] != 1} {
    puts "FAIL no clock pin $pin_name on [$inst getName]"
    exit 1
  }
  set name [file dirname [get_full_name $pin]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) * $to_um}]
  set quadrant [expr {$y < $middle_y ? "south" : "north"}][expr {$x < $middle_x ? "west" : "east"}]
  set group ""
  if {$kind eq "macro"} {
    set group "other macros"
    foreach {prefix label} $macro_groups {
      if {[string match $prefix.* $name]} { set group $label }
    }
  }
  lappend sinks [dict create name $name kind $kind clock [lindex $clocks 0] arrival $arrival \
    distance $distance quadrant $quadrant group $group]
}
if {![llength $sinks]} {
  puts "FAIL no clocked flops or macros in $::env(DATABASE)"
  exit 1
}

# AXI PORT REGISTERS
# The flops of the control port that drive an axi_ output or take an axi_
# input, found through the timing graph.
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set port_registers {}
foreach pin [concat [get_fanin -to $axi_outputs -startpoints_only] [get_fanout -from $axi_inputs -endpoints_only]] {
  set name [get_full_name $pin]
  if {[regexp {^(u_axi_ctl\..*)/(CLK|D)$} $name -> instance]} {
    dict set port_registers $instance 1
  }
}

# Minimum, mean and maximum arrival and skew of a list of sinks.
proc summary {selection} {
  set arrivals [lmap sink $selection {dict get $sink arrival}]
  set count [llength $arrivals]
  if {!$count} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  return [dict create count $count min $low mean $mean max $high skew [expr {$high - $low}]]
}

proc select {sinks args} {
  set selection {}
  foreach sink $sinks {
    set keep 1
    foreach {key pattern} $args {
      if {![string match $pattern [dict get $sink $key]]} { set keep 0 }
    }
    if {$keep} { lappend selection $sink }
  }
  return $selection
}

set rows {}
proc row {clock label selection} {
  global rows
  set figures [summary $selection]
  if {[llength $figures]} {
    lappend rows [list $clock $label $figures]
  }
  return $figures
}

# TABLE
set figures_by_clock {}
foreach clock {clk clk_ctl} {
  set clock_sinks [select $sinks clock $clock]
  dict set figures_by_clock $clock all [row $clock "all sinks" $clock_sinks]

  set flops [select $clock_sinks kind flop]
  # The divider launches only the divided clock and its own toggle, so it is
  # left out of the core flops' skew.
  set core_flops {}
  foreach sink $flops {
    if {![string match u_clk_rst.div_q* [dict get $sink name]]} { lappend core_flops $sink }
  }
  dict set figures_by_clock $clock flops [row $clock "flops" $core_flops]

  foreach {prefix label} [concat $macro_groups {other "other macros"}] {
    row $clock "macros: $label" [select $clock_sinks kind macro group $label]
  }

  set distances [lsort -real [lmap sink $core_flops {dict get $sink distance}]]
  if {[llength $distances]} {
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    set near {}
    set far {}
    foreach sink $core_flops {
      if {[dict get $sink distance] < $median} { lappend near $sink } else { lappend far $sink }
    }
    row $clock [format "flops within %.0f um of the clk pin" $median] $near
    row $clock [format "flops beyond %.0f um" $median] $far
  }
  foreach quadrant {southwest southeast northwest northeast} {
    row $clock "flops, $quadrant quadrant" [select $core_flops quadrant $quadrant]
  }

  if {$clock eq "clk_ctl"} {
    set axi_flops {}
    foreach sink $flops {
      if {[dict exists $port_registers [dict get $sink name]]} { lappend axi_flops $sink }
    }
    dict set figures_by_clock $clock axi [row $clock "AXI port registers" $axi_flops]
  }
}

puts ""
puts "Clock arrivals in $::env(DATABASE), slow corner, propagated clocks, parasitics $parasitics (ps)"
puts [format "  %-8s %-40s %6s %8s %8s %8s %8s" clock group sinks min mean max skew]
foreach row $rows {
  lassign $row clock label figures
  dict with figures {
    puts [format "  %-8s %-40s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label $count $min $mean $max $skew]
  }
}
puts "  flops of clk leave out the divider u_clk_rst.div_q"
if {$unclocked} {
  puts "  $unclocked flops or macros get no single clock and are left out"
}

# FORWARDED CLOCK
set axi_clk_arrival [get_property [get_ports axi_clk] arrival_max_rise]
set axi_figures [dict get $figures_by_clock clk_ctl axi]
if {![string is double -strict $axi_clk_arrival] || abs($axi_clk_arrival) > 1e6 || ![llength $axi_figures]} {
  lappend failures "axi_clk or the AXI port registers have no arrival"
} else {
  set offset [expr {$axi_clk_arrival - [dict get $axi_figures mean]}]
  puts [format "  axi_clk at its pin %.1f ps, %+.1f ps from the mean clk_ctl arrival at %d AXI port registers (limit %.0f)" \
    $axi_clk_arrival $offset [dict get $axi_figures count] $forward_limit]
  if {abs($offset) > $forward_limit} {
    lappend failures [format "axi_clk is %+.1f ps from the AXI port registers" $offset]
  }
}

# TARGETS
foreach clock {clk clk_ctl} {
  set figures [dict get $figures_by_clock $clock all]
  set limit [dict get $insertion_limit $clock]
  if {![llength $figures]} {
    lappend failures "$clock reaches no sink"
  } elseif {[dict get $figures max] > $limit} {
    lappend failures [format "$clock insertion delay %.1f ps is over %.0f ps" [dict get $figures max] $limit]
  }
}
set core_figures [dict get $figures_by_clock clk flops]
if {![llength $core_figures]} {
  lappend failures "clk reaches no flop"
} elseif {[dict get $core_figures skew] > $skew_limit} {
  lappend failures [format "skew at core flops %.1f ps is over %.0f ps" [dict get $core_figures skew] $skew_limit]
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS clock targets"
