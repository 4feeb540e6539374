# Spare cell islands on the routed database of release 2.0. Each spare takes
# the sites of the island table, the fill under it is removed, every input is
# tied low and only the tie nets are routed. No other cell or wire changes.
set report_dir $::env(REPORT_DIR)
# The fill placer matches each gap's threshold implant, so it is given fill of
# every threshold: the SRAM one of release 2.0 and the LVT one of the spares.
set fill_cells {FILLERxp5_ASAP7_75t_SRAM FILLER_ASAP7_75t_SRAM FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set to_dbu [$block getDbUnitsPerMicron]

# ISLAND TABLE
set spares {}
set file [open $::env(TABLE)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "island,*" $line] || $line eq ""} continue
  lassign [split $line ,] island role name master x y width orient
  lappend spares [list $island $name $master [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}] \
    [expr {round($width * $to_dbu)}] $orient]
}
close $file
if {![llength $spares]} {
  error "no spare in $::env(TABLE)"
}

# Cells before the stage, whose places are compared at the end.
set start_places {}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } else {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

# FILL UNDER EACH SPARE
# A fill cell that reaches past the spare goes too; the fill at the end
# closes the gap.
set removed 0
foreach spare $spares {
  lassign $spare island name master x y width orient
  if {![dict exists $fill_by_row $y]} {
    error "$name: no fill in the row at y [expr {$y / double($to_dbu)}]"
  }
  set covered 0
  set kept {}
  foreach piece [dict get $fill_by_row $y] {
    lassign $piece x0 x1 inst
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend kept $piece
      continue
    }
    incr covered [expr {min($x1, $x + $width) - max($x0, $x)}]
    if {$inst ne "removed"} {
      odb::dbInst_destroy $inst
      incr removed
    }
    # The rest of a removed fill cell stays free for a neighbouring spare.
    if {$x0 < $x} {
      lappend kept [list $x0 $x removed]
    }
    if {$x1 > $x + $width} {
      lappend kept [list [expr {$x + $width}] $x1 removed]
    }
  }
  if {$covered != $width} {
    error "$name: only [expr {$covered / double($to_dbu)}] um of its [expr {$width / double($to_dbu)}] um are fill"
  }
  dict set fill_by_row $y $kept
}

# SPARES
set by_island {}
foreach spare $spares {
  lassign $spare island name master x y width orient
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend by_island $island $inst
}

# TIE NETS
# Each island's inputs are taken in order of place and shared among its
# tie-low cells, at most 32 a net.
set tie_nets {}
dict for {island insts} $by_island {
  set ties {}
  set inputs {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts] {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      lappend ties $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set per_tie [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
  if {$per_tie > 32} {
    error "$island: $per_tie inputs a tie cell"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "spare_${island}_tie_$index"]
    $net setSigType SIGNAL
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$index * $per_tie}] [expr {($index + 1) * $per_tie - 1}]] {
      $iterm connect $net
    }
    lappend tie_nets $net
    incr index
  }
}
global_connect
puts "SPARE cells: [llength $spares] in [dict size $by_island] islands, fill removed: $removed, tie nets: [llength $tie_nets]"

# ROUTING OF THE TIE NETS
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 0
set violations [llength [regexp -all -inline {violation type} [read [set file [open $report_dir/route_drc.rpt]]]]]
close $file
puts "SPARE detailed route: $violations violations"
if {$violations} {
  error "detailed routing left $violations violations"
}

# FILL AND SUPPLIES
filler_placement $fill_cells
global_connect

# NO CELL MOVED
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $place} {
    incr moved
  }
}
if {$moved} {
  error "$moved cells of release 2.0 moved or went"
}
write_db $::env(OUTPUT)
