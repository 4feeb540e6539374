# Runs before the tree builder. The core clock is carried from the clk pin in
# the southwest corner toward the far northeast corner on a buffered trunk, and
# each register and clock gate is moved to the trunk node nearest to it. The
# tree builder then grows a tree under each node and balances them all from
# the pin, the trunk's own delay included.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set root_cell BUFx12f_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set tree_root_cell BUFx16f_ASAP7_75t_L
set tree_cells {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# Trunk nodes as fractions of the way from the pin to the northeast corner of
# the core, about 100 um of Manhattan wire apart.
set node_fractions {0.125 0.375 0.625 0.875}

# TRUNK RULE
# Double spacing at the least width. The kit's width tables go from the least
# width straight to five times it (0.032 and 0.16 um on M6 and M7), so a
# double-width rule is written at the least width and loses its spacing too.
create_ndr -name clock_trunk -spacing *2

# Free place for a cell near a point, in database units: outside every macro
# and its halo, moved east or west to the nearest channel.
proc free_spot {x y} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + $halo, min([$core xMax] - $halo, $x))}]
  set y [expr {max([$core yMin] + $halo, min([$core yMax] - $halo, $y))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set west [expr {[$box xMin] - $halo}]
      set east [expr {[$box xMax] + $halo}]
      set x [expr {($x - $west < $east - $x && $west > [$core xMin]) || $east > [$core xMax] ? $west : $east}]
      return [free_spot $x $y]
    }
  }
  return [list $x $y]
}

proc add_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lassign [free_spot $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set control_mux [get_cells -hierarchical *u_clk_rst*u_ctl_mux* -filter "ref_name !~ *INV*"]
set divider [get_cells -hierarchical *u_clk_rst*div_q*]
if {[llength $control_mux] != 1 || [llength $divider] != 1} {
  error "cts.tcl: found [llength $control_mux] control clock muxes and [llength $divider] dividers, not one each"
}
set control_mux [$block findInst [get_full_name $control_mux]]
set divider [$block findInst [get_full_name $divider]]

# SRAM CLOCK PINS
# The macros are taken off the clock before the tree is built and put back
# ahead of their registers afterwards (cts_finish.tcl), so that their clock
# comes earlier than that of the flops that drive them.
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk"

# ROOT
# The divider launches only the control clock and its own toggle, so it stays
# out of the core skew group. It and the core clock input of the control
# clock mux (the test bypass) are taken off while the tree is built, or the
# tree builder would balance them with the registers. cts_finish.tcl puts
# both back near the root.
set root [add_buffer clock_root $root_cell $clock_net $pin_x [expr {$pin_y + 2 * $dbu}]]
set root_net [[$root findITerm Y] getNet]
set ::divider_clock_pin [$divider findITerm CLK]
set ::bypass_clock_pin [$control_mux findITerm A1]
$::divider_clock_pin disconnect
$::bypass_clock_pin disconnect

# TRUNK
# Each trunk buffer drives the next one and the tree of the registers and
# clock gates nearest to it.
set core [$block getCoreArea]
set far_x [expr {[$core xMax] - 10 * $dbu}]
set far_y [expr {[$core yMax] - 10 * $dbu}]
set input $root_net
set nodes {}
set trunk_cells {}
foreach fraction $node_fractions {
  set name clock_trunk_[expr {[llength $nodes] + 1}]
  set x [expr {$pin_x + $fraction * ($far_x - $pin_x)}]
  set y [expr {$pin_y + $fraction * ($far_y - $pin_y)}]
  set trunk [add_buffer $name $trunk_cell $input $x $y]
  set input [[$trunk findITerm Y] getNet]
  lappend nodes [concat [$trunk getLocation] $input]
  lappend trunk_cells $name
}

set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  lassign [$inst getLocation] x y
  set best_distance inf
  foreach node $nodes {
    lassign $node node_x node_y node_net
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $node_net
    }
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
}
puts "Clock tree: $moved sinks moved to [llength $nodes] trunk nodes"

# The trunk, and later every level of the tree above the leaves, runs on M6
# and M7 under the trunk rule. Its buffers stay as placed, and the tree
# builder balances every tree from the pin through them.
set_routing_layers -clock M6-M7
foreach net [concat [list $root_net] [lmap node $nodes {lindex $node 2}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [concat clock_root $trunk_cells]]

# CLOCK GATES
# The gates come from the RTL at the smallest drive, some with over 200
# registers behind them. The latest registers of the tree sit behind such
# gates and set the insertion delay for all others, so a gate with more than
# 32 registers, the fanout limit of the constraints, is copied, one copy for
# each group of at most 32 neighbouring registers, placed amid its group.
# Every gate with more than 17 registers is made stronger. The copies share
# the enable and test enable of their gate.
set gate_cell [$db findMaster ICGx4_ASAP7_75t_L]
set group_limit 32

# Groups of at most limit clock pins, by halving along the longer side.
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [[$pin getInst] getLocation] $axis] $pin}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [split_pins $low $limit] [split_pins $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set resized 0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $pins] <= 17} continue
  $gate swapMaster $gate_cell
  incr resized
  set index 0
  foreach group [split_pins $pins $group_limit] {
    set x 0
    set y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[incr index] == 1} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block $gate_cell [$gate getName]_copy$index]
    foreach pin_name {CLK ENA SE} {
      [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set net [odb::dbNet_create $block [$output getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
detailed_placement
puts "Clock tree: $resized clock gates resized to [$gate_cell getName], $copies copies added"

# TREE BUILDER ARGUMENTS
# Options that only the router's own tree builder takes come from the tool
# settings.
set ::env(CTS_ARGS) [concat [list -buf_list $tree_cells -root_buf $tree_root_cell -apply_ndr none \
  -sink_clustering_enable -repair_clock_nets] $::env(CTS_TOOL_ARGS)]
