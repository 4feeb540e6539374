# OUTLINE
# The core holds the synthesized cells, the growth of the scan swap and the
# macros at 54% utilization, 1.3 wide to 1 tall. A frozen outline is given as
# DIE_AREA and CORE_AREA instead, and is then taken as it stands.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Outline: frozen, die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set utilization 0.54
set aspect 1.3
set margin 2.16
set site_width 0.054
set row_height 0.27
# Heights step by 2.16 um, a whole number of rows and of M4 tracks, so that
# macros flush with the north edge keep their pins on track.
set height_step 2.16

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]
      && ![string match *meta_q* [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] * $to_um * $to_um}]
  }
}

set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set height [expr {ceil(sqrt($core_area / $aspect) / $height_step) * $height_step}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.0f um2) at %.0f%%" $width $height [expr {$width * $height}] [expr {100 * $utilization}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
