# Setup and hold at the port registers of each edge, at the slow corner, on
# placement estimates (STAGE place, with the half-perimeter wire length) or on
# global routes built again on the routing stage's database with the flow's
# settings (STAGE global_route).
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
if {$::env(STAGE) eq "global_route"} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] wire_rc.tcl]
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# WIRES
if {$::env(STAGE) eq "global_route"} {
  source [file join [file dirname [info script]] global_route.tcl]
  set_routing_layers -signal M2-M7 -clock M4-M7
  pin_access
  global_route -verbose
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    incr length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  puts [format "half-perimeter wire length: %.0f um" [expr {$length * $to_um}]]
}

# PORTS BY EDGE
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk axi_clk}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict lappend edges $edge [$bterm getName]
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "      -" }
  return [format "%7.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Registers at the far end of the paths from or to a set of ports.
proc port_registers {direction ports} {
  set cells {}
  if {![llength $ports]} { return {} }
  foreach path [find_timing_paths -path_delay max $direction $ports -group_path_count 100000 -endpoint_path_count 1] {
    set pin [expr {$direction eq "-from" ? [$path pin] : [$path startpoint]}]
    if {[get_property $pin is_port]} continue
    dict set cells [get_name [get_cells -of_objects $pin]] 1
  }
  return [get_cells [dict keys $cells]]
}

# The registers that the inputs load and the registers that drive the
# outputs, and the worst paths into, out of and between them.
puts "edge   inputs  outputs  setup in  setup out  setup from input regs  setup to output regs  hold in  hold out"
foreach edge {west north east south} {
  set ports [get_ports [dict get $edges $edge]]
  set inputs [get_ports -quiet [dict get $edges $edge] -filter "direction == input"]
  set outputs [get_ports -quiet [dict get $edges $edge] -filter "direction == output"]
  set in_regs [port_registers -from $inputs]
  set out_regs [port_registers -to $outputs]
  puts [format "%-5s %7d %8d %9s %10s %22s %21s %8s %9s" $edge [llength $inputs] [llength $outputs] \
    [worst max -from $inputs] [worst max -to $outputs] \
    [expr {[llength $in_regs] ? [worst max -from $in_regs] : "-"}] \
    [expr {[llength $out_regs] ? [worst max -to $out_regs] : "-"}] \
    [worst min -from $inputs] [worst min -to $outputs]]
}
