set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# The libraries set the units of set_layer_rc and set_wire_rc (kohm, fF, um).
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# NETS AND VIAS
# Vias are counted by the cut layer under their top metal (V6 joins M6 and
# M7), because the wire length report gives only their total.
set nets {}
set channel [open $out_dir/nets.txt w]
puts $channel "net kind pins V1 V2 V3 V4 V5 V6 V7"
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set vias {V1 0 V2 0 V3 0 V4 0 V5 0 V6 0 V7 0}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    regexp {^M([0-9]+)$} [[$via getBottomLayer] getName] -> level
    dict incr vias V$level
  }
  lappend nets [$net getName]
  puts $channel "[$net getName] [$net getSigType] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [dict values $vias]"
}
close $channel

# LENGTHS BY LAYER
report_wire_length -net [get_nets $nets] -detailed_route -verbose -file $out_dir/lengths_route.txt
report_wire_length -net [get_nets $nets] -global_route -verbose -file $out_dir/lengths_guide.txt

# ESTIMATES WITH THE VALUES IN USE
# Both before the extraction, whose rules would otherwise stand in for them.
source [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "flow/wire_rc.tcl"}]
estimate_parasitics -placement -spef_file $out_dir/placement.spef
estimate_parasitics -global_routing -spef_file $out_dir/guide.spef

# TREE LENGTHS
# Every layer and both kinds of wire at 1 fF/um, so that the capacitance of
# each net in the placement estimate is the length of its tree in um.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set_layer_rc -layer $layer -resistance 1.0 -capacitance 1.0
}
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out_dir/tree.spef

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/extracted.spef
