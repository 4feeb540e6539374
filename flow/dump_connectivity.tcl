# The routed design's cells, pins and ports as tab-separated lines, for the
# functional patch. Fillers and taps are left out.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUTPUT) w]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  lassign [$inst getLocation] x y
  puts $out "I\t[$inst getName]\t$master\t$x\t$y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  puts $out "B\t[$bterm getName]\t[$net getName]\t[$bterm getIoType]"
}
close $out
