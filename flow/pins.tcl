# Ports of a group in bus order: scalars first, then each bus from bit 0 up.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        lappend found [list $base $index $name]
      } else {
        lappend found [list $name -1 $name]
      }
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# One group of pins kept together and in order on a stretch of an edge.
proc pin_group {edge from to patterns} {
  set_io_pin_constraint -region $edge:[format "%.3f-%.3f" $from $to] -group -order \
    -pin_names [ports_in_order $patterns]
}

set die [[ord::get_db_block] getDieArea]
set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set width [expr {[$die dx] * $to_um}]
set height [expr {[$die dy] * $to_um}]

# SOUTH, WEST END: CLOCK, RESETS, TEST AND CONTROL PORT
pin_group bottom [expr {0.01 * $width}] [expr {0.08 * $width}] \
  {clk rst_n axi_aresetn axi_clk test_mode scan_en scan_in* scan_out*}
pin_group bottom [expr {0.09 * $width}] [expr {0.22 * $width}] \
  {axi_awvalid axi_awaddr* axi_awready axi_wvalid axi_wdata* axi_wstrb* axi_wready axi_bvalid axi_bresp* axi_bready
   axi_arvalid axi_araddr* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rready}

# SOUTH: TASKS
pin_group bottom [expr {0.26 * $width}] [expr {0.85 * $width}] \
  {task_valid task_data* task_ready task_done_valid task_done_data*}

# WEST: ACKNOWLEDGMENTS AND RETRANSMIT REQUESTS
pin_group left [expr {0.30 * $height}] [expr {0.72 * $height}] {ack_valid ack_data* ack_ready}
pin_group left [expr {0.76 * $height}] [expr {0.96 * $height}] {rtx_valid rtx_data* rtx_ready}

# NORTH: DMA REQUESTS AND READ DATA
pin_group top [expr {0.22 * $width}] [expr {0.52 * $width}] {dmareq_valid dmareq_data* dmareq_ready}
pin_group top [expr {0.56 * $width}] [expr {0.97 * $width}] {dmard_valid dmard_data* dmard_credit}

# EAST: SEGMENTS
pin_group right [expr {0.04 * $height}] [expr {0.96 * $height}] \
  {tx_valid tx_first tx_last tx_data* tx_keep* tx_desc* tx_ready}

# FIXED PLACEMENT
# Every pin stands exactly where the abstract of release 1.0 has it, from the
# table in pins.csv, so that the top's routing to the block holds from one
# release to the next. The groups above are the plan that placed them, and
# the pins are fixed, so no later pin placement moves them.
set table [open [file join [file dirname [info script]] pins.csv]]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line ","] name layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}
close $table
