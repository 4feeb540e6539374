# SCAN STITCH
# Scan flops are ordered along rows of 5.4 um, west to east in one row and east
# to west in the next, and the order is cut into 16 chains of equal length.
# Each chain runs from scan_in[i] through SI and QN to scan_out[i].
set block [ord::get_db_block]
set chain_count 16
set strip_height [expr {5.4 * [$block getDbUnitsPerMicron]}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch.tcl: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set strip [expr {int($y / $strip_height)}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend flops [list $strip $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# The divider flop is clocked near the root of the tree, about 250 ps before
# the other registers, so it must not take a scan port's path. It sits by the
# clock pin, where the first chain begins, and goes second in that chain.
set divider [lsearch -regexp $flops {u_clk_rst\.div_q}]
if {$divider >= 0} {
  set entry [lindex $flops $divider]
  set flops [linsert [lreplace $flops $divider $divider] 1 $entry]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan_stitch.tcl: only $total scan flops"
}

# Net on a flop's QN, made if synthesis left it open.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan output port is driven from the chain's last QN through a buffer: the
# port buffer of the flow where there is one, else a new one by the port.
proc drive_scan_out {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isCore]
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input connect $net
  } else {
    set old_net $port_net
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  # Tie cells left without loads go with their nets.
  if {$old_net ne "NULL" && $old_net ne $port_net} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$in_bterm eq "NULL"} {
    error "scan_stitch.tcl: no port scan_in\[$chain\]"
  }
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    $in_bterm connect $net
  }
  foreach entry $members {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_scan_out $chain $net
  puts "Scan chain $chain: [llength $members] flops"
}
global_connect
