# Three faults that the floorplan check must report: a TCP state macro turned
# so that its pins face the west core edge, ack_valid moved to the north edge,
# and chain 0 stitched so that it begins at the clock divider.
set block [ord::get_db_block]
set macro [$block findInst u_tcp_state.u_ram_hi.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm ack_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box dx]}]
set height [expr {[$box dy]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

# DIVIDER AT THE HEAD OF CHAIN 0
# The divider is taken out of its place and put first, by moving SI pins
# only. Each flop keeps its QN net, so the function is unchanged and the
# chain keeps its length.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName]]} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_scan_input [$out getNet]]
          if {$found ne "NULL"} { return $found }
        }
      }
    }
  }
  return NULL
}

set divider NULL
foreach inst [$block getInsts] {
  if {[string match u_clk_rst.div_q* [$inst getName]]} { set divider $inst }
}
if {$divider eq "NULL"} {
  error "floorplan_faults.tcl: no divider flop in the design"
}
set head [next_scan_input [[$block findBTerm "scan_in\[0\]"] getNet]]
set after [next_scan_input [[$divider findITerm QN] getNet]]
set divider_input [$divider findITerm SI]
if {$head eq "NULL" || $after eq "NULL" || [$head getInst] eq $divider} {
  error "floorplan_faults.tcl: chain 0 cannot be stitched to begin at [$divider getName]"
}

set head_net [$head getNet]
set after_net [$after getNet]
set divider_net [$divider_input getNet]
foreach iterm [list $head $after $divider_input] {
  $iterm disconnect
}
$divider_input connect $head_net
$head connect $after_net
$after connect $divider_net
