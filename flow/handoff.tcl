# One view of the final layout for the integrator: VIEW is abstract, spef,
# liberty (the timing model of MODE at CORNER), clocks (the forwarded clocks
# of MODE at CORNER for the top's constraints) or sdc (the constraints of
# MODE as the final layout reads them).
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(OUT_DIR)
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_db $::env(DATABASE)
  set lef $out_dir/choiseul_pds.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # OBSTRUCTIONS
  # The abstract blocks each layer in use over the whole die, the pins'
  # own shapes included, so that the top could reach no pin. The block on
  # each routing layer is cut back to two tracks around the pin shapes on
  # that layer, the signal pins at the edges and the M9 power straps.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_shapes [[$box getTechLayer] getName] $box
      }
    }
  }

  set in [open $lef]
  set text [read $in]
  close $in
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    error "handoff.tcl: no OBS section in $lef"
  }
  set obstructions {}
  set layer ""
  foreach line [split [string range $text {*}$body] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if {[$tech_layer getType] ne "ROUTING"} {
      dict lappend obstructions $layer $line
      continue
    }
    if {[dict exists $obstructions $layer]} continue
    set clearance [expr {2 * [$tech_layer getPitch]}]
    set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $pin_shapes $layer]} {
      foreach box [dict get $pin_shapes $layer] {
        set free [odb::subtractSet $free [odb::newSetFromRect [expr {[$box xMin] - $clearance}] \
          [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]]
      }
    }
    foreach rect [odb::getRectangles $free] {
      dict lappend obstructions $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] * $to_um}] \
        [expr {[$rect yMin] * $to_um}] [expr {[$rect xMax] * $to_um}] [expr {[$rect yMax] * $to_um}]]
    }
  }
  set lines {}
  dict for {layer rects} $obstructions {
    lappend lines "    LAYER $layer ;" {*}$rects
  }
  set out [open $lef w]
  puts -nonewline $out [string replace $text {*}$body [join $lines "\n"]]
  close $out
  exit
}

# The kit has one set of extraction rules, so one SPEF serves both corners.
if {$view eq "spef"} {
  read_db $::env(DATABASE)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  exit
}

# LIBRARIES OF ONE CORNER
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
# The same releases as the flow's lists. The kit also holds a later copy of
# the fast SIMPLE library, which would define its cells twice.
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT,SRAM}_${tag}_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The parasitics come before the constraints, whose port delays follow the
# mean clock arrival of the built tree.
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A script named by EDIT changes the session before the view is written,
# to show what a check of the views catches.
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

if {$view eq "liberty"} {
  # The model holds the tree's own latency, not the latency of the clocks'
  # sources outside the block.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name choiseul_pds_${mode}_$corner $out_dir/choiseul_pds_${mode}_$corner.lib
} elseif {$view eq "clocks"} {
  # FORWARDED CLOCKS
  # The timing model gives a clock on an output pin no arc, so the top gets
  # each one as an SDC fragment instead: a clock generated from the block's
  # clk pin, with the latency from that pin measured here. An absolute
  # source latency replaces the master's own in the top's timing, so the
  # fragment adds the top's latency at the clk pin, which the integrator
  # gives in block_clk_latency.
  proc edge_arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set name [get_name $clock]
    # Every clock here has its falling edge at half its period.
    set fall [expr {[get_property $clock period] / 2.0}]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> rise_early rise_late]
        || ![regexp "\\($name v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> fall_early fall_late]} {
      error "handoff.tcl: no arrival of $name at [get_full_name $pin]"
    }
    list $rise_early $rise_late [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]
  }

  # The arrival at the clk pin is read at the buffer that the pin drives,
  # since the port itself shows the clock before the input driving cell.
  set master [get_clocks clk]
  set clock_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  if {[llength $clock_loads] != 1} {
    error "handoff.tcl: the clk pin drives [llength $clock_loads] pins, not one buffer"
  }
  set pin_arrivals [edge_arrivals $clock_loads $master]
  set lines {}
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    if {[get_ports -quiet [get_full_name $port]] eq "" || [get_property $port direction] ne "output"} continue
    set name [get_name $clock]
    set arrivals [edge_arrivals $port $clock]
    puts "$name at [get_full_name $port], rise and fall early and late: [lmap time $arrivals {format %.2f $time}],\
      clk at its pin: [lmap time $pin_arrivals {format %.2f $time}]"

    # Both edges of a divided clock follow rising edges of clk. In the shift
    # mode the clock follows clk undivided, and the model carries it as an
    # arc from clk, so no fragment is written there.
    set ratio [expr {round([get_property $clock period] / [get_property $master period])}]
    if {$ratio < 2} {
      error "handoff.tcl: $name is not divided from clk"
    }
    lappend lines "create_generated_clock -name $name -source \[get_pins \$block_instance/clk\] -divide_by $ratio \\" \
      "  \[get_pins \$block_instance/[get_full_name $port]\]"
    foreach edge {rise rise fall fall} delay {early late early late} index {0 1 2 3} {
      set latency [expr {[lindex $arrivals $index] - [lindex $pin_arrivals [expr {$index % 2}]]}]
      lappend lines [format "set_clock_latency -source -%s -%s \[expr {\[lindex \$block_clk_latency %d\] + %.2f}\] \[get_clocks %s\]" \
        $edge $delay [expr {$index % 2}] $latency $name]
    }
  }
  if {![llength $lines]} {
    error "handoff.tcl: no clock on an output pin"
  }
  set out [open $out_dir/choiseul_pds_clocks_${mode}_$corner.sdc w]
  puts $out "# Forwarded clocks of choiseul_pds at $tag in $mode mode, for the top's constraints"
  puts $out "# Set block_instance to the block's instance and block_clk_latency to the early and late"
  puts $out "# latency of the top's clock at its clk pin, in ps, before this file is read. The latencies"
  puts $out "# already hold the block's own derates."
  puts $out [join $lines "\n"]
  close $out
} else {
  write_sdc -no_timestamp $out_dir/choiseul_pds_$mode.sdc
}
