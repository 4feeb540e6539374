# Runs after the tree builder and its legalization, in the same session as
# cts.tcl. Arrivals are the latest of the loaded corners, so the slow one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc clock_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG|AO22)} [[$inst getMaster] getName]]
}

# Nets of a clock network from a net down, through buffers, clock gates and
# the control clock mux, or through buffers alone where ungated is set.
proc clock_network {net {ungated 0}} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![clock_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK A1 B1}} continue
    if {$ungated && ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_network [$output getNet] $ungated]
      }
    }
  }
  return [lsort -unique $nets]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Clock pins of the flops of a clock, the divider left out.
proc flop_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match *div_q* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[get_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc update_estimate {} {
  estimate_parasitics -placement
}

proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SLVT ABOVE THE LEAVES
# Every tree buffer that drives no register takes the SLVT cell of its size,
# as the trunk already has. The leaf buffers keep their threshold, which
# holds the SLVT cells to a few hundred.
set port_net [[$block findBTerm clk] getNet]
set slvt 0
foreach net [clock_network $port_net] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [drives_flops $net]} continue
  set name [[$driver getMaster] getName]
  if {![regsub {^(BUF.*_ASAP7_75t_)L$} $name {\1SL} name]} continue
  $driver swapMaster [[ord::get_db] findMaster $name]
  incr slvt
}
puts "Clock tree: $slvt buffers above the leaves made SLVT"

# DIVIDER
# The divider goes on the output of the first buffer after the clk pin.
set first_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$first_buffer getMaster] getName]]} {
  error "cts_finish.tcl: the clk pin does not drive a single buffer"
}
set root_net [[$first_buffer findITerm Y] getNet]
$::divider_clock_pin connect $root_net
puts "Clock tree: divider on [$root_net getName], after [$first_buffer getName]"

# The divider's output also feeds the next flop of its scan chain, which is
# clocked about 300 ps later. The timing repair does not pad a net that drives
# a clock, so that load gets a buffer of its own first, whose net it can pad.
set divider [$block findInst [get_full_name [get_cells -hierarchical *u_clk_rst*div_q*]]]
foreach output [$divider getITerms] {
  if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $divider} {
      set pin [get_full_name [get_pins [[$iterm getInst] getName]/SI]]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name divider_scan \
        -net_name divider_scan_net
      puts "Clock tree: $pin takes the divider's output through its own buffer"
    }
  }
}

# TEST BYPASS
# In scan shift the mux passes clk itself as the control clock. Its bypass
# input is fed from the root through a chain of buffers beside the mux that
# matches the divider's clock-to-output, so that the control clock's tree,
# padded below for the functional mode, also lands near the core's mean
# arrival in shift mode.
# insert_buffer appends a number to the name it is given, so each name ends
# in an underscore and set_dont_touch takes it as a pattern.
update_estimate
set control_mux [$::bypass_clock_pin getInst]
set bypass_pin [get_full_name [get_pins [$control_mux getName]/A1]]
lassign [$control_mux getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
$::bypass_clock_pin connect $root_net
set divided_arrival [get_property [get_pins [$control_mux getName]/B1] arrival_max_rise]
set stages 0
while {[get_property [get_pins $bypass_pin] arrival_max_rise] < $divided_arrival - 10.0 && $stages < 12} {
  incr stages
  insert_buffer -load_pins [get_pins $bypass_pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name clock_bypass${stages}_ \
    -net_name clock_bypass_net${stages}_ -location $mux_location
  set_dont_touch [get_cells clock_bypass${stages}_*]
  update_estimate
}
puts [format "Clock tree: test bypass %.1f ps after the divided clock at the mux, through %d buffers" \
  [expr {[get_property [get_pins $bypass_pin] arrival_max_rise] - $divided_arrival}] $stages]

# SRAM CLOCK PINS
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# two levels above the nearest ungated leaf buffer of clk. The macro's clock
# then comes about one buffer ahead of the registers there, and its 50 ps of
# hold is met mostly by arrival rather than by hold buffers. Gated branches
# are left out, since a macro must see every edge.
set leaf_buffers {}
foreach net [clock_network $root_net 1] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $driver
      break
    }
  }
}
set index 0
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance inf
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  set parent [driver_of [[$best findITerm A] getNet]]
  set source [[$parent findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clock_sram_[incr index]]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 3 : -3}]
  $buffer setLocation [expr {$x + $side * $dbu}] $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "Clock tree: %s from %s, ahead of leaf buffer %s" [[$iterm getInst] getName] [$source getName] [$best getName]]
}
detailed_placement
update_estimate

# TREE RULE
# Every clock net above the leaves, the trunk's included, gets the trunk
# rule. Nets that reach register clock pins keep the default rule.
set ruled 0
foreach net [clock_network $port_net] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "Clock tree: $ruled clock nets above the leaves on rule clock_trunk"

# CONTROL CLOCK
# The clk_ctl tree starts about a divider and a mux after the root, well
# ahead of the core registers. Buffers after the mux bring its mean arrival to
# within 10 ps of the core's, so that paths between the two clocks see no more
# skew than paths inside one.
set core_pins [flop_clock_pins clk]
set control_pins [flop_clock_pins clk_ctl]
set core_mean [mean_arrival $core_pins]
set control_mean [mean_arrival $control_pins]
puts [format "Clock tree: mean arrival clk %.1f ps, clk_ctl %.1f ps before padding" $core_mean $control_mean]
set pad 0
while {$core_mean - $control_mean > 10.0 && $pad < 12} {
  incr pad
  set net [[$control_mux findITerm Y] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clock_ctl_delay${pad}_ \
    -net_name clock_ctl_delay_net${pad}_ -location $mux_location
  set_dont_touch [get_cells clock_ctl_delay${pad}_*]
  update_estimate
  set control_mean [mean_arrival $control_pins]
}
puts [format "Clock tree: mean arrival clk_ctl %.1f ps after %d buffers" $control_mean $pad]

# FORWARDED CONTROL CLOCK
# axi_clk leaves through its port buffer. Of the nets of the clk_ctl tree, the
# buffer's input goes on the one that brings the pin nearest to the mean
# arrival at the AXI port registers.
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set port_register_pins {}
foreach pin [concat [get_fanin -to $axi_outputs -startpoints_only] [get_fanout -from $axi_inputs -endpoints_only]] {
  if {[regexp {^(u_axi_ctl\..*)/(CLK|D)$} [get_full_name $pin] -> instance]} {
    dict set port_register_pins $instance/CLK 1
  }
}
set port_register_pins [get_pins [dict keys $port_register_pins]]
set port_buffer_input "NULL"
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer_input [[$iterm getInst] findITerm A]
  }
}
if {$port_buffer_input eq "NULL"} {
  error "cts_finish.tcl: axi_clk has no port buffer"
}
set best_offset inf
foreach net [clock_network [[$control_mux findITerm Y] getNet]] {
  if {$net eq [[$block findBTerm axi_clk] getNet]} continue
  $port_buffer_input connect $net
  update_estimate
  set offset [expr {[get_property [get_ports axi_clk] arrival_max_rise] - [mean_arrival $port_register_pins]}]
  if {abs($offset) < abs($best_offset)} {
    set best_offset $offset
    set best_net $net
  }
}
$port_buffer_input connect $best_net
set_dont_touch [get_cells [[$port_buffer_input getInst] getName]]
update_estimate
puts [format "Clock tree: axi_clk buffer on %s, %+.1f ps from the mean of %d AXI port registers" \
  [$best_net getName] $best_offset [llength $port_register_pins]]

# TIMING REPAIR
# Port delays follow the mean arrival of the built tree, so the constraints
# are read again. Layout leaves scan_en free, as after synthesis.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(FLOW_DIR)/scan_enable.tcl
set_propagated_clock [all_clocks]

# PORT BUFFERS
# Placement's repair can take out the buffer behind an input port where it
# does not pay for itself, which sign-off's electrical check refuses. Such a
# port gets a buffer again here, and every port's buffer, a hold buffer
# included, is kept from later repairs, which would remove it as well.
set restored 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$name eq "clk" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
    continue
  }
  if {![llength $loads]} continue
  incr restored
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer${restored}_ \
    -net_name port_buffer_net${restored}_
  set buffer [get_cells port_buffer${restored}_*]
  set_dont_touch $buffer
  puts "Clock tree: input $name drove [llength $loads] pins without a buffer, now [get_full_name $buffer]"
}

update_estimate
repair_timing_helper
detailed_placement
check_placement -verbose
update_estimate

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
