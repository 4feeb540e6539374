source [file join [file dirname [info script]] cells.tcl]
set block [read_database]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# The outline is sized at 54% from the synthesized cells, the scan flops'
# growth and the macros, with about 7,500 um2 of cells in a 48,000 um2 core.
# Repair, the clock tree and hold buffers only add to the cells, so under 52%
# the netlist no longer matches the outline it was sized for. Cell area on
# this kit grows by up to a quarter from the scan netlist to routing, about
# 58% here. Above 62% the cells have grown by half, which points at repair
# out of hand rather than at a block that will route.
set utilization_low 52.0
set utilization_high 62.0
set aspect_target 1.3
set aspect_tolerance 0.01

set cell_area 0.0
set cell_count 0
foreach inst [logic_cells $block] {
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  incr cell_count
}
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    incr macro_count
  }
}

set failures 0
puts "Outline of $::env(DATABASE)"
puts [format "  %-6s %10s %10s %12s %8s" "" "width um" "height um" "area um2" "aspect"]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {[$box dx] * $to_um}]
  set height [expr {[$box dy] * $to_um}]
  if {$height <= 0.0} {
    puts "FAIL the $name has no area"
    exit 1
  }
  set aspect [expr {$width / $height}]
  set area($name) [expr {$width * $height}]
  puts [format "  %-6s %10.3f %10.3f %12.1f %8.4f" $name $width $height $area($name) $aspect]
  if {abs($aspect / $aspect_target - 1.0) > $aspect_tolerance} {
    puts [format "FAIL the $name is %.4f:1, not %.1f:1 within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
    incr failures
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $area(core)}]
set free_share [expr {100.0 * $cell_area / ($area(core) - $macro_area)}]
puts [format "  standard cells %d, %.1f um2" $cell_count $cell_area]
puts [format "  macros %d, %.1f um2" $macro_count $macro_area]
puts [format "  utilization %.2f%% (band %.0f%% to %.0f%%), cells over the core beside the macros %.2f%%" \
  $utilization $utilization_low $utilization_high $free_share]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  puts [format "FAIL utilization %.2f%% lies outside %.0f%% to %.0f%%" $utilization $utilization_low $utilization_high]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "PASS outline and utilization"
