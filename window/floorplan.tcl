# Macro placement of release 3.0: release 2.x's regions, with the session
# stack one macro width further east and the command window macro back to
# back with task slot 1. Macros stand upright with their pins on the long
# west edge, so MY turns the pins east and R0 keeps them west. Positions are
# in um from the core origin; heights are whole M4 tracks (0.048 um).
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
set pair_channel 24.0
set tcp_channel 28.0
set descriptor_channel 36.0
set southwest_channel 40.0
set stack_gap 0.48
set pair_width [expr {2 * $macro_width + $pair_channel}]
# Rows narrower than this beside a macro get no well taps.
set least_channel 14.0

proc put_macro {pattern x y orientation} {
  upvar core_x core_x core_y core_y
  set insts [get_cells -hierarchical $pattern]
  if {[llength $insts] != 1} {
    error "window/floorplan.tcl: $pattern matches [llength $insts] instances"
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
set task_x [expr {$macro_width + $southwest_channel}]
set task_gap 14.0
put_macro *u_task_in*slot*2*u_macro $task_x 0 MY
put_macro *u_task_in*slot*3*u_macro [expr {$task_x + $macro_width + $task_gap}] 0 MY
put_macro *u_task_in*slot*0*u_macro [expr {$task_x + 2 * ($macro_width + $task_gap)}] 0 MY
put_macro *u_task_in*slot*1*u_macro [expr {$task_x + 2 * $pair_width - $macro_width}] 0 R0

# COMMAND WINDOW, BACK TO BACK WITH SLOT 1, PINS EAST
# The gap between slot 1 and the session stack of release 2.x is one pair
# channel, too narrow for a macro and a 14 um channel. The window macro
# takes its west side and the session stack moves one macro width east, so
# the window's pins face the session macros across a pair channel.
set window_x [expr {$task_x + 2 * $pair_width}]
put_macro *u_task_in*u_ram_window*u_macro $window_x 0 MY

# CENTRE: SESSION STATE, STACKED EAST OF THE WINDOW MACRO, PINS WEST
set session_x [expr {$window_x + $macro_width + $pair_channel}]
put_macro *u_sched*u_ram_b*u_macro $session_x 0 R0
put_macro *u_sched*u_ram_a*u_macro $session_x [expr {$short + $stack_gap}] R0

# LEGALITY
# Each macro lies in the core and overlaps no other. A macro is flush with a
# core edge or at least 14 um from it, and two macros side by side or one
# above the other are back to back, a stack gap apart, or at least 14 um
# apart.
set least [expr {round($least_channel / $to_um)}]
set abutting [expr {round($stack_gap / $to_um)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "window/floorplan.tcl: [$inst getName] lies outside the core"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && $gap < $least} {
      error [format "window/floorplan.tcl: %s stands %.3f um from a core edge" [$inst getName] [expr {$gap * $to_um}]]
    }
  }
  foreach other $macros {
    if {$other eq $inst} break
    set near [$other getBBox]
    set x_gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set y_gap [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {$x_gap < 0 && $y_gap < 0} {
      error "window/floorplan.tcl: [$inst getName] overlaps [$other getName]"
    }
    foreach gap [list $x_gap $y_gap] crossing [list $y_gap $x_gap] {
      if {$crossing < 0 && $gap > $abutting && $gap < $least} {
        error [format "window/floorplan.tcl: %s and %s leave a channel of %.3f um" \
          [$inst getName] [$other getName] [expr {$gap * $to_um}]]
      }
    }
  }
}

# MACRO TABLE
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts [format "Floorplan: %-36s %-3s x %8.3f to %8.3f, y %8.3f to %8.3f um" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMin] * $to_um}] [expr {[$box yMax] * $to_um}]]
}
