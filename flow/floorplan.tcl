# Macro placement by region. Macros stand upright with their pins on the long
# west edge, so MY turns the pins east and R0 keeps them west. Positions are in
# um from the core origin; heights are whole M4 tracks (0.048 um).
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] * $to_um}]
set core_y [expr {[$core yMin] * $to_um}]
set core_width [expr {[$core dx] * $to_um}]
set core_height [expr {[$core dy] * $to_um}]

set macro_width 16.72
set tall 84.0
set short 42.0
# Width of the logic between two macros whose pins face each other: the
# registers and hold buffers of two 128-bit read and write buses.
set pair_channel 24.0
# The TCP state pipeline and the west port registers lie between the TCP state
# macros and the first descriptor stack.
set tcp_channel 28.0
# The retransmit store's logic, about 1,100 um2 of cells, lies between the two
# descriptor stacks. At the placement density of 0.47, with a site of padding
# on each side of a cell, it fills 33 um across the stacks' 84.5 um height, and
# the row halos take another 2.2 um.
set descriptor_channel 36.0
# The control port, the clock and reset block and part of the eligibility
# logic lie between the TCP state macros and the first task pair.
set southwest_channel 40.0
# Gap between the two macros of a stack: ten M4 tracks. With the macros
# abutting, the router cannot end its wire on the pin at the foot of the upper
# macro (rd_out[0], 0.048 um above its lower edge) without touching the lower
# macro's obstruction or the upper one's VSS bar.
set stack_gap 0.48
set pair_width [expr {2 * $macro_width + $pair_channel}]

proc put_macro {pattern x y orientation} {
  upvar core_x core_x core_y core_y
  set insts [get_cells -hierarchical $pattern]
  if {[llength $insts] != 1} {
    error "floorplan.tcl: $pattern matches [llength $insts] instances"
  }
  set name [get_full_name $insts]
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# WEST: TCP STATE, STACKED, PINS EAST
put_macro *u_tcp_state*u_ram_hi*u_macro 0 [expr {$core_height - $tall}] MY
put_macro *u_tcp_state*u_ram_lo*u_macro 0 [expr {$core_height - 2 * $tall - $stack_gap}] MY

# NORTHWEST: RETRANSMIT DESCRIPTORS, TWO STACKS FACING EACH OTHER
set rtx_x [expr {$macro_width + $tcp_channel}]
set rtx_second_x [expr {$rtx_x + $macro_width + $descriptor_channel}]
put_macro *u_rtx_store*u_ram0*u_macro $rtx_x [expr {$core_height - $short}] MY
put_macro *u_rtx_store*u_ram1*u_macro $rtx_x [expr {$core_height - 2 * $short - $stack_gap}] MY
put_macro *u_rtx_store*u_ram2*u_macro $rtx_second_x [expr {$core_height - $short}] R0
put_macro *u_rtx_store*u_ram3*u_macro $rtx_second_x [expr {$core_height - 2 * $short - $stack_gap}] R0

# NORTHEAST: PAYLOAD STAGING, TWO PAIRS FLUSH WITH THE NORTH AND EAST EDGES
set staging_x [expr {$core_width - 2 * $pair_width}]
set staging_y [expr {$core_height - $tall}]
put_macro *u_staging*u_ram0*u_macro $staging_x $staging_y MY
put_macro *u_staging*u_ram1*u_macro [expr {$staging_x + $macro_width + $pair_channel}] $staging_y R0
put_macro *u_staging*u_ram2*u_macro [expr {$staging_x + $pair_width}] $staging_y MY
put_macro *u_staging*u_ram3*u_macro [expr {$core_width - $macro_width}] $staging_y R0

# SOUTH: TASK SLOTS, FLUSH WITH THE SOUTH EDGE
# Synthesis joins the words of all four slots in one read multiplexer, which
# is placed in the channel before slot 1. Slots 2, 3 and 0 therefore face
# east across 14 um gaps, wide enough for tap cells and their write drivers,
# and slot 1 faces west into the multiplexer's channel.
set task_x [expr {$macro_width + $southwest_channel}]
set task_gap 14.0
put_macro *u_task_in*slot*2*u_macro $task_x 0 MY
put_macro *u_task_in*slot*3*u_macro [expr {$task_x + $macro_width + $task_gap}] 0 MY
put_macro *u_task_in*slot*0*u_macro [expr {$task_x + 2 * ($macro_width + $task_gap)}] 0 MY
put_macro *u_task_in*slot*1*u_macro [expr {$task_x + 2 * $pair_width - $macro_width}] 0 R0

# CENTRE: SESSION STATE, STACKED EAST OF THE TASK SLOTS, PINS WEST
# Their scheduler logic and its configuration path from the control port both
# lie to the west.
set session_x [expr {$task_x + 2 * $pair_width + $pair_channel}]
put_macro *u_sched*u_ram_b*u_macro $session_x 0 R0
put_macro *u_sched*u_ram_a*u_macro $session_x [expr {$short + $stack_gap}] R0

# LEGALITY
# Each macro lies in the core and overlaps no other, so the flow stops here
# rather than in placement.
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "floorplan.tcl: [$inst getName] overlaps $name"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan.tcl: [$inst getName] lies outside the core"
  }
  lappend boxes [$inst getName] $box
}
