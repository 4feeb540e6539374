source [file join [file dirname [info script]] cells.tcl]
set block [read_database]
set limit 25.0

set by_flavor {SRAM 0 R 0 L 0 SL 0}
set other 0
foreach inst [logic_cells $block] {
  if {[regexp {_ASAP7_75t_(SRAM|SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr by_flavor $flavor
  } else {
    incr other
  }
}
set total [expr {[tcl::mathop::+ {*}[dict values $by_flavor]] + $other}]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(DATABASE)"
  exit 1
}

puts "Threshold voltages in $::env(DATABASE)"
puts [format "  %-10s %8s %8s" flavor cells share]
foreach {flavor name} {SRAM SRAM R RVT L LVT SL SLVT} {
  set count [dict get $by_flavor $flavor]
  puts [format "  %-10s %8d %7.2f%%" $name $count [expr {100.0 * $count / $total}]]
}
if {$other > 0} {
  puts [format "  %-10s %8d %7.2f%%" other $other [expr {100.0 * $other / $total}]]
}
puts [format "  %-10s %8d" total $total]

set share [expr {100.0 * [dict get $by_flavor SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL SLVT cells are %.2f%% of cells (limit %.0f%%)" $share $limit]
  exit 1
}
puts [format "PASS SLVT share %.2f%% (limit %.0f%%)" $share $limit]
