# Prints the [power] feed points of signoff/choiseul_pds.common.toml for the
# database given by DATABASE. The chip's grid is taken to cross the block on
# 16 um pads at four heights, 48.6 um apart, and to land on every M9 strap it
# crosses. Each landing is five points, 4 um apart along the strap.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set pad_heights {24.3 72.9 121.5 170.1}
set pad_points {-8 -4 0 4 8}

foreach net_name {VDD VSS} {
  set strap_x {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend strap_x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2 * $to_um}]]
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  if {[llength $strap_x] == 0} {
    error "feed_points.tcl: $net_name has no M9 strap"
  }

  set points {}
  foreach height $pad_heights {
    foreach x $strap_x {
      set row {}
      foreach offset $pad_points {
        lappend row [format {["M9", %s, %.1f]} $x [expr {$height + $offset}]]
      }
      lappend points "  [join $row {, }],"
    }
  }
  puts "sources.$net_name = \["
  puts [join $points "\n"]
  puts "\]"
}
