# Three cells in ten of every other threshold (LVT, RVT and, after a
# threshold stage, the SRAM threshold) move to their SLVT twin, as an
# unbounded swap of threshold voltages for speed would leave them.
set db [ord::get_db]
# The clock tree's SLVT buffers bring the library in already.
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SRAM)$} $name -> base] || [string match TAPCELL* $base]} continue
  if {[$inst isDoNotTouch] || [incr index] % 10 >= 3} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"
