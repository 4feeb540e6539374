# Two faults that the floorplan check must report: a TCP state macro turned so
# that its pins face the west core edge, and ack_valid moved to the north edge.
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
