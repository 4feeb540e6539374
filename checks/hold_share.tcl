source [file join [file dirname [info script]] cells.tcl]
set block [read_database]
set limit 10.0

# Hold repair names the buffers it inserts hold<N>. A cell under that name
# that is no buffer or delay cell would mean the naming has changed, so it
# stops the check rather than go uncounted.
set total_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [logic_cells $block] {
  set master [$inst getMaster]
  set area [master_area $master]
  set total_area [expr {$total_area + $area}]
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    puts "FAIL [$inst getName] is a [$master getName], not a buffer"
    exit 1
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  dict incr by_master [$master getName]
}
if {$total_area == 0.0} {
  puts "FAIL no standard cells in $::env(DATABASE)"
  exit 1
}

set share [expr {100.0 * $hold_area / $total_area}]
puts "Hold buffers in $::env(DATABASE)"
puts [format "  %-28s %8s" master count]
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-28s %8d" $master [dict get $by_master $master]]
}
puts [format "  %-28s %8d  %10.1f um2" "hold buffers" $hold_count $hold_area]
puts [format "  %-28s %8s  %10.1f um2" "standard cells" "" $total_area]
puts [format "  share of cell area %.2f%% (limit under %.0f%%)" $share $limit]
if {$share >= $limit} {
  puts [format "FAIL hold buffers are %.2f%% of cell area" $share]
  exit 1
}
puts "PASS hold buffer share"
