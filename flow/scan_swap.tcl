# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of the same drive and threshold; both store
# D and drive QN, so no logic changes. Synchronizer first stages stay plain,
# because no scan path may end on them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match DFFHQx4* $name]} {
    error "scan_swap.tcl: [$inst getName] is a $name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} continue
  if {[string match *meta_q* [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  # The scan flop has two more pins, so it replaces the flop under its name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${inst_name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer first stages kept"
